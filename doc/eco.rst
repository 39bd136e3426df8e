Kit update by ECO
=================

Barbacena-MCS is frozen at its routed database, and the late kit update is taken on a copy of that database by an ECO. The RTL, the constraints and the flow scripts of the frozen block stay as they are, so that make rebuilds the frozen database unchanged. The ECO level is ``mcs_eco``, signed off by ``signoff/mcs_eco.toml`` at the same limits as ``mcs``.

Kit update
----------

``scripts/kit_update.py`` makes the update at build time from the installed ASAP7 platform, into ``build/kit`` only. No file of the kit is committed. It reads the standard libraries of the three flavours that the flow loads (LVT, RVT and SLVT), finds the banned masters, and writes the following files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``lib/*.lib*``
     - the kit's Liberty files for SS, TT and FF, under their own names, with ``dont_use : true`` on every banned master
   * - ``setRC.tcl``
     - the platform's layer and wire RC, with the capacitance of M1 to M7 and of both wire estimates 10% higher
   * - ``rcx_patterns.rules``
     - the platform's extraction rules, with the coupling and fringe capacitance of every M1 to M7 table 10% higher
   * - ``banned.tsv``
     - every banned master, its class and its replacement
   * - ``rebuild.tsv``
     - the cells that replace each gate which exists only at xp33
   * - ``dont_use.txt``
     - the banned masters as one list, for the flow's dont_use

Resistance, vias, M8, M9 and the cell LEFs are not changed.

.. list-table:: Banned masters
   :header-rows: 1

   * - class
     - found by
     - masters
   * - SLVT sequential
     - a ``ff``, ``latch``, ``statetable`` or ``clock_gating_integrated_cell`` group in an SLVT standard library (DFF, SDF, DHL, DLL and ICG)
     - 33
   * - SLVT multi-bit
     - a ``ff_bank`` group in an SLVT multi-bit library of the platform (DFFHQNH2V2X, DFFHQNV2X, DFFHQNV4X)
     - 9
   * - xp33
     - the xp33 drive in the name, 30 functions in each of the three flavours
     - 90

The script prints the list with the count of each class and fails when the SLVT sequential count is not 33 or the xp33 count is not 90. A different count means that the installed kit is not the one that the update was written for. The SRAM flavour also has 30 xp33 masters, but the flow cannot load it, so it is left out.

Each SLVT sequential master is replaced by its LVT twin, which has the same pins and outline. Twelve xp33 functions (INV, NAND2, NAND3, NOR2, NOR3, AOI21, AOI22, AOI31, OAI21, OAI22, OAI31 and O2A1O1I) are replaced by the smallest larger drive of the same function and flavour, taken outside the flow's own dont_use list where the kit offers one. AOI31, OAI31 and O2A1O1I have only xp67 or xp5 above xp33, so those are used. The eighteen functions that exist only at xp33 are rebuilt from allowed cells of the same flavour: an AO or OA twin and an inverter where the kit has the twin (AOI222, AOI32, AOI33, AOI331, AOI332, AOI333, OAI222, OAI33, OAI331, OAI332, OAI333), and otherwise AND or OR terms into a NOR or NAND (AOI311, AOI321, OAI311, OAI32, OAI321, OAI322), or an AO21 into a NAND2 for A2O1A1I. The script proves each rebuild against the truth table of the original cell before it writes ``rebuild.tsv``.

ECO stage
---------

``make eco`` copies the frozen routed database (``6_1_fill.odb`` of the hold ECO's variant after the closure round, with its SDC and chain map) into ``build/eco``, extracts it with the updated rules in a session of its own (``eco/eco_extract.tcl``), and runs ``eco/eco.tcl`` in the flow variant ``eco``. The extraction has its own session because a detailed route in a session that had run the extractor showed 1,392,415 violations at 30% of its first pass (run ``eco_trial_1``), where the same ECO reading the SPEF from a file showed 1,524 there and routed to 0 violations in 67 minutes at four threads (run ``eco_trial_2``, on the first closure round of run ``route_grid``). The ECO session reads the kit update's Liberty, RC and extraction rules and runs these steps:

#. the SPEF of the frozen database with the updated rules, read at both corners
#. every banned instance swapped to its replacement, and every xp33-only gate rebuilt where it stood
#. slew and capacitance repair (25% margin), setup repair (15 ps margin) and hold repair (5 ps margin), the closure round's margins, with the functional constraints (``scan_en`` free, as in the flow), then hold repair with the shift constraints
#. detailed placement of the changed cells only, the others locked (where that finds no room, the whole design is legalized and every moved cell counts as changed)
#. incremental global route of the nets that touch a changed cell, then detailed route

The rebuilt gate's output cell keeps the old instance name, and its other cells and nets are named ``<instance>_eco_<n>``. Every step writes the cells that it changed to ``eco_changes.tsv``, with the step as the reason, and the names of the rebuilt gates and their new cells go to ``eco_rebuilt.txt``.

The incremental router broke in this design once a round changed some hundreds of cells. The ECO therefore stops after placement when more than 400 cells changed. Since every incremental detailed route of this design stopped on a pin without an access point (DRT-1231, on scan enable pins of untouched cells) until the scan enable nets were routed again, their wires are destroyed before it, and the ECO fails when the route still stops or leaves violations. In both cases make runs ``eco/eco_reroute.tcl``, which routes every signal net again on the ECO's placement. The flow then writes the final database, netlist, parasitics and GDS (``do-6_report do-gds``) into ``build/eco/results/asap7/mcs/eco``.

Sign-off and own checks
-----------------------

``signoff/mcs_eco.toml`` includes the locked limits, reads the ECO's database and GDS with the frozen synthesized netlist, and times SS, TT and FF on the updated Liberty and extraction rules. Its ``[frozen]`` table starts from the frozen ``6_final.odb`` and keeps ports, pins, pin order, outline and logic. A rebuilt xp33-only gate is not a size change, so each one, and its ``_eco_`` cells, must be listed under ``except`` with the reason that the equivalence check proves the rebuild.

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make kit``
     - the banned list and its counts
   * - ``make eco-checks``
     - no banned instance remains (``scripts/check_banned.py``), the 18 macros keep origin and orientation and the pins keep shapes and edges (``scripts/check_frozen_layout.py``), and the clock tree, SLVT share, scan flush and four-state checks on the ECO's views
   * - ``make eco-table``
     - ``runs/eco_changes.rst``: each changed cell with its old and new master, the reason, and the worst setup and hold slack through it before and after the ECO, by mode and corner (``scripts/eco_table.py``)
   * - ``make eco-swap``
     - the ECO's swap and rebuild code (the sections of ``eco/eco.tcl`` between its first lines and its repair), cut out unchanged and run in OpenROAD on two cases of one instance of every banned master, each signal pin on a port of its own (``scripts/eco_swap_case.tcl``): no banned master left, each instance changed as ``banned.tsv`` and ``rebuild.tsv`` say and listed for ``[frozen] except``, the xp33 case proved equal before and after by Yosys's SAT solver over the Liberty functions of every cell, and each SLVT sequential master compared with its replacement group by group in Liberty (ff, latch, statetable, and the functions, directions and clock-gate roles of the pins) (``scripts/eco_swap_check.py``; in CI)
   * - ``make eco-selftest``
     - each of the four scripts above, and ``scripts/drc_windows.py`` of ``make drc-seeds``, fails on its bad case in ``tests/cases`` (for ``eco-swap``, ``tests/cases/eco_swap_bad``: an AOI333 rebuilt with a buffer in place of the inverter, and a rising-edge flop replaced by a falling-edge one; in CI)

The table times both databases with the updated Liberty and extraction rules, so that it shows what the ECO did against the kit update rather than the update itself.

Status
------

The ECO of the signed-off frozen block is run ``eco_grid2`` (``runs/eco.rst``), on the closure
round ``route_grid2_closure`` of run ``route_grid2``: no banned instance was found (the flow uses
no SLVT sequential cell and no xp33 cell), and 82 cells changed for slew, capacitance and setup.
``make eco-checks`` passed on it, and its whole sign-off run (``signoff_eco_grid2``) gave SIGNOFF
PASS for ``mcs_eco``. Since no gate was rebuilt, ``[frozen] except`` is empty, and the swap and
rebuild path of the ECO has not run on this block. It runs in ``make eco-swap`` on a case of all
132 banned masters: 36 xp33 masters swapped and 54 rebuilt, 42 SLVT sequential masters swapped,
none left, the xp33 case equal before and after by SAT (546 ports), and each sequential
replacement equal in Liberty; the kit script's truth-table proof of each recipe runs at every
``make kit`` as well. What that case does not show is the repair, legalization and routing of
rebuilt gates on a placed block.

Three trials came first (``runs/runs.csv``):

- ``eco_trial_1``, on the first closure round of run ``route_grid``: the incremental detailed
  route reported 1,392,415 violations at 30% of its first pass, in a session that had run the
  extractor; stopped.
- ``eco_trial_2``, the same start with the extraction in a session of its own: 13 cells changed,
  0 violations after the last pass (67 minutes at four threads).
- ``eco_trial_3``, on the first closure round of run ``route_grid2``, a database whose grid
  failed the drop limit: 77 cells changed, 0 routing violations in 35 minutes at eight threads,
  to GDS, without the long-wire buffers.
