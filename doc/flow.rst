Flow
====

Barbacena-MCS is built from its RTL to GDS by OpenROAD-flow-scripts (ORFS), driven by the project's
Makefile. The Makefile holds no recipes of its own beyond ``clean``. It includes one make file for
each part of the work, and these call the ORFS Makefile with ``flow/config.mk`` as the design
configuration. The ORFS stages read the project's Tcl files through the hooks that the
configuration names, so every step that is special to this block is a project file in flow/ and
the rest is stock ORFS. Build results go to build/, one folder for each flow or check.

Configuration
-------------

``flow/config.mk`` is read by every ORFS call. It takes the source list and the defines from the
level's design file (``DESIGN_FILE``: design.json for ``mcs``, design_l4.json for ``mcs_l4``), sets
the functional constraints (constraints/func.sdc), the three Vt libraries with LVT
first, both corners (SS and FF, with the macros' typical views at each) and the three macro types.
It then sets, stage by stage, the hooks listed below, the placement density and margins, the
clock tree's leaf and level settings and the routing layers (M2 to M7). ``flow/synth.mk`` defines
``ORFS``, the call of the ORFS Makefile that every other make file uses, with the cells that the
flow must not use and the thread count (``FLOW_CORES``).

The lane count has one source for each level, the ``MCS_LANES`` define of its design file, which
reaches synthesis as a Verilog define and is part of the synthesis digest. rtl/mcs_defines.sv sets
it to 3 where no build gives it, for the bench and the RTL alike. After synthesis
scripts/check_lanes.py counts the lanes of the netlist (the ``g_lane[N]`` blocks of the top) and
fails when they differ from the design file's, and CI runs it once on the three-lane netlist against
design_l4.json, where it must fail.

Stages
------

Every stage writes into build/flow/results/asap7/mcs/base. ``flow/synth.mk`` keeps each stage by
the content of its inputs rather than by file dates: the first result of a stage stores a digest
of the project files that it reads, and a stage whose digest differs is removed and redone.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Target
     - Files
     - Work
   * - ``make synth``
     - ``synth.mk``
     - Yosys synthesis with the slang front end, hierarchical, without ABC, and the lane check.
       ``make synth-count`` also synthesizes the four-lane derivative and compares the two.
   * - ``make floorplan``
     - ``pnr.mk``, ``floorplan.tcl``, ``pins.tcl``, ``scan_swap.tcl``, ``pdn.tcl``
     - scripts/die_size.py sizes the die from the synthesis report. ``floorplan.tcl`` places the
       18 macros in the table rows and the residue column, adds their halos, blocks the channel
       mouths and cuts the rows under them. ``pins.tcl`` places every pin by edge and order.
       ``scan_swap.tcl`` replaces each plain flop by its scan twin, and ``pdn.tcl`` builds the
       M1 and M2 rails, the M8 and M9 straps and the macro grids.
   * - ``make place``
     - ``pnr.mk``, ``scan_stitch.tcl``, ``place_report.tcl``
     - Global and detailed placement. After global placement ``scan_stitch.tcl`` stitches the
       chains in stripes from west to east and writes the chain map. ``place_report.tcl``
       reports timing, congestion, utilization and supply connection, and draws the picture.
   * - ``make cts``
     - ``clock_tree.tcl``, ``post_cts.tcl``, ``scan_restitch.tcl``, ``shift_mode.tcl``
     - ``clock_tree.tcl`` builds the tree over leaf drivers and balances it, and the flow's tree
       builder then sees only the two port nets. ``post_cts.tcl`` reads the constraints again
       with the tree, restitches the chains by leaf group (``scan_restitch.tcl``) and repairs
       setup and hold, then hold in the shift mode (``shift_mode.tcl``).
   * - ``make route``
     - ``post_grt.tcl``
     - Global and detailed routing, with a shift-mode hold repair on global-route parasitics.
   * - ``make final``
     - ``final_rc.tcl``, ``via_rc.tcl``
     - Fill, the final database, netlist, extraction and GDS. ``via_rc.tcl`` gives the vias, M8
       and M9 the resistance that the technology LEF leaves out.
   * - ``make closure``
     - ``closure.tcl``, ``wire_slew.tcl``, ``pdn.tcl``
     - One repair round on the routed database, in the flow variant ``closure``, with the
       extracted parasitics of the base run. It builds the grid again from ``pdn.tcl`` (the
       shapes below M8 come back as they were, so a change above M7 needs no new route), changes
       the latest clock groups, repairs slew and capacitance with a 25% margin, buffers the long
       wires that are over that margin on the extraction (``wire_slew.tcl``, since
       ``repair_design`` sees no wire on a net read from SPEF), then hold with 5 ps and setup
       with 15 ps of margin in ``func`` and hold in ``shift``. It legalizes the changed cells
       only, destroys the wires of their nets and of every scan enable net, and routes them (or
       every signal net after a large round); the flow then writes the final views of the
       variant. ``make closure-again`` runs a further round on it, which sign-off does not read.
   * - ``make vt-round`` (run by ``make hold-eco``)
     - ``vt_round.tcl``, ``vt_swap.tcl``
     - A timing ECO by threshold voltage alone on the closure round's database and its
       extraction, in the flow variant ``vt``, as at the derivative (below): setup paths under
       10 ps have cells swapped one threshold step faster, with no cell moved and no wire
       changed. It was added for a closure round whose incremental route stopped on a pin without
       an access point, routed every signal net again and left -17.95 ps in the ingress unit,
       where seven swaps gave +11.42 ps (run r13c_mcs); in run r14_mcs the round left +21.50 ps
       and the stage made no swap.
   * - ``make hold-eco``
     - ``hold_eco.tcl``, ``hold_eco.mk``, ``shift_mode.tcl``
     - The last stage of ``mcs``, in the flow variant ``hold``, on the timing ECO's database
       and its extraction: hold repair only, with 10 ps of margin, in ``func`` at both corners and
       in ``shift``, then the changed cells legalized, the wires of their nets and of every scan
       enable net destroyed and routed again, and the final views written. The round's own route
       moves hold by more than its 5 ps margin (run r12b: -1.3 ps in ``func`` at FF and -2.2 ps
       in ``shift`` at SS were left, and the stage added 6 buffers). Sign-off of ``mcs``, the own
       checks and the kit update's ECO read this variant.

``make cts-trial`` (``cts.mk``) builds a trial tree on a copy of the placed database in a folder
of its own, and ``make cts-trial-check`` measures it. ``make clock-report`` (``clock_report.tcl``)
prints the latest clock path of the closure round at SS, stage by stage, with cell and wire delay,
for the clock tree's run record. ``make synth-count`` runs ``scripts/synth_count.py`` over both lane
counts' synthesis reports.

Checks and sign-off
-------------------

``flow/checks.mk`` holds the placed design and the settings to the floorplan and scan targets
(``make check-floorplan``, ``scripts/check_floorplan.py``), checks that the sign-off configuration's supply sources follow the bump
model on that design, and shows each script failing on a bad case
(``make check-floorplan-selftest`` for the floorplan). ``flow/ci.mk`` is what CI runs: the function groups of sign-off, that self-test, the ECO's self-tests and swap case (``make eco-selftest eco-swap``),
the lane check's bad case, and sign-off's early run on the placed database with the floorplan
check, for the released levels and for the four-lane derivative. ``flow/own_checks.mk``
runs the project's own checks on the final database (four-state simulation, SLVT share, clock
tree, scan flush) and their self-tests. ``flow/signoff.mk`` gives ``make signoff``: the closure
round, then the whole sign-off run of ``mcs`` with its own checks (``make signoff-mcs``) side by side
with the ECO and the hand-off views, then the whole sign-off run of ``mcs_eco`` with the ECO's own
checks (``make signoff-eco``). Thread counts are fixed (``FLOW_CORES`` 11, ``CLOSURE_CORES`` 14, ``ECO_CORES`` 8), since the
placer and the router give the same result again only at the same count.

ECO
---

``flow/eco.mk`` takes the kit update on the frozen block. ``make kit`` writes the updated Liberty,
RC and extraction rules and the list of banned cells into build/kit. ``make eco`` copies the
closure variant's routed database into build/eco and runs the scripts in eco/ in the flow variant
``eco``, with the updated kit in place of the stock one: ``eco_extract.tcl`` extracts the copy,
``eco.tcl`` swaps, repairs, legalizes and routes the changed nets, ``eco_finish.tcl`` fails an
incremental route that left violations (make then routes every signal net again with
``eco_reroute.tcl``) and writes the filled database, and the flow then writes the final views.
``make eco-checks``, ``make eco-table`` and ``make eco-selftest`` run the ECO's own checks, its
table of changed cells and their self-tests, as Kit update by ECO describes. ``make eco-swap`` runs
the swap and rebuild sections of ``eco.tcl``, cut out unchanged by ``scripts/eco_swap_check.py``, on
a case of every banned master built by ``scripts/eco_swap_case.tcl``, and checks the result.

Hand-off
--------

``make handoff`` (``flow/handoff.mk``) writes the integration views of one routed database into
build/handoff. The database is ``HANDOFF_ODB``, by default the ECO level's
``build/eco/results/asap7/mcs/eco/6_final.odb``, the delivered block, and the GDS and the
parasitics at each corner (``HANDOFF_GDS``, ``HANDOFF_SPEF_SS``, ``HANDOFF_SPEF_TT``,
``HANDOFF_SPEF_FF``) default to the ECO's files beside it. The kit has one set of extraction rules
for every corner, so the three parasitics files are one extraction. Each view is written in an
OpenROAD session of its own, in the flow's environment with the kit update's Liberty files. Every
session first reads ``flow/handoff_load.tcl``, which loads the libraries of the session's corners
and the database, and reads the parasitics of each corner where the session times the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Work
   * - ``handoff_abstract.tcl``
     - The LEF abstract (``write_abstract_lef``, every occupied layer obstructed) with the supply
       pins on the M9 straps and on the M8 straps, and the Verilog netlist without fill and tap
       cells.
   * - ``handoff_sdc.tcl``
     - Reads the functional constraints on the extracted block at SS, TT and FF, as sign-off
       does, and writes the integration constraints, in which the register that stands for each
       clock's mean arrival is named, so that they need no file of the sign-off installation. It also writes the
       same constraints without the driving cell, for the timing models.
   * - ``handoff_sdc_check.tcl``
     - Reads the integration constraints alone and fails unless they resolve to exactly the
       functional constraints.
   * - ``handoff_model.tcl``
     - The Liberty timing model of one corner, in a session with that corner alone.

scripts/pin_order.py writes the pin order from the database. ``make handoff-update`` copies the
LEF, the three Liberty files and the pin order into handoff/, where they are committed, and
``make handoff-selftest`` shows the constraint comparison failing against a changed copy of the
functional constraints (tests/cases/handoff_func_changed.sdc). ``make layout-picture`` draws the
README's picture of the hand-off database: ``layout_picture.tcl`` writes the macros, pin faces,
cell density, signal pins and M9 straps to a table, and ``scripts/place_picture.py`` draws it.

Four-lane derivative
--------------------

``flow/l4.mk`` builds ``mcs_l4`` with the same make files, in folders of its own: the flow in
build/flow_l4 from design_l4.json, on the kit update from synthesis on (``FLOW_KIT``: its Liberty
files, its RC and extraction rules, and its banned masters on the dont_use list), at a thread count
of its own (``L4_CORES``, 14), since the router repeats its result only at the same count.
``L4_FLOW_ARGS`` holds the settings in which the derivative differs from the released block: the
floorplan bands, the M8 strap width, the M9 straps' start (0.9 um, so that the VDD pad nearest the
centre band covers four straps) and the placer's density (0.55). The floorplan's digest covers
them. ``make sim-l4``, ``make synth-l4``, ``make floorplan-l4``, ``make place-l4``, ``make
cts-l4``, ``make route-l4`` and ``make closure-l4`` run the bench and the flow stages, and
``make place-report-l4`` the placement report. The derivative's closure round also moves each macro
clock buffer beside a supply stack on a rail of its own (``closure_clock_rails.tcl``, set by
``CLOSURE_CLOCK_RAILS``), since in the residue column's channels two buffers shared a rail that one
stack fed, and ahead of ``repair_design`` it splits the loads of each net whose wire alone takes its
far loads within the slew margin of the limit, on the extraction, into clusters with a buffer each
(``load_slew.tcl``, set by ``CLOSURE_LOAD_SLEW``), since a buffer at such a net's driver leaves its
wire as it was. ``make vt-l4`` then runs a timing ECO on the closure round's database
(``vt_round.tcl`` and ``vt_swap.tcl``, flow variant ``vt``): the worst setup paths under 10 ps on the
flow's extraction have cells swapped one threshold step faster, a swap that lowers hold below 5 ps
is undone, and no cell moves, so no wire changes. ``make gate-l4`` then runs a clock leaf ECO on
the timing ECO's database (``gate_eco.tcl`` and ``gate_eco.mk``, variant ``gate``): each leaf
driver of the tree (a clock gate or a buffer beside its sinks) whose sinks are later than
``GATE_ECO_TARGET`` (345 ps, 5 ps under the insertion limit) on the input's extraction gets the
master of its leaf list (``CLOCK_LEAF_GATE_SIZES`` or ``CLOCK_LEAF_BUFFER_SIZES``) that leaves the
latest sink of its group, the leaves on the same tree net, the earliest, if that gains at least
``GATE_ECO_GAIN`` (1 ps), in up to three passes; the changed cells are legalized with the others
locked and their nets routed again. The closure round's upsizing acts on the tree buffer above a
late group and cannot act once that is the largest, as at the group table's capture gate, 40 um
from its BUFx24 (run r12c_l4: that gate and one of lane 3 became ICGx6p67DC, and the own check's
insertion fell from 352.9 to 338.5 ps). The same stage then moves far sinks: a register whose
clock slew at TT, estimated from the slow corner as the wire's part on ``GATE_ECO_SLEW_SCALE``
(0.65) of the driver's slow slew, is over ``GATE_ECO_SLEW_TARGET`` (55 ps, 5 ps under the limit)
and whose data pins have ``GATE_ECO_MOVE_SLACK`` (100 ps) of setup slack is moved beside its
leaf driver and legalized and routed with the other changed cells, since such a slew comes from
the wire and a stronger driver barely lowers it (run r13c_l4: a flop 19.5 um from its clock gate
was at 89.7 ps at TT, its seven neighbours at 50 ps). ``make hold-l4`` then runs the hold ECO (``hold_eco.tcl``, variant ``hold``) on the
clock leaf ECO's database, as for ``mcs``; sign-off, the views and the own checks of the derivative
read that variant. These three stages are off for the released levels. ``make loop-report-l4`` reports the reserve loop at each lane (``loop_report.tcl``,
``LOOP_STAGE=4_cts`` on the built tree over every clone of the issue gates), ``make
check-floorplan-l4`` holds the placement to the floorplan and scan targets with the derivative's
settings, and ``make drop-l4`` runs the static drop analysis before routing (``make drop-place`` of
``flow/checks.mk``, with ``drop_place.tcl`` and scripts/drop_map.py; ``DROP_STAGE=4_cts`` after the
tree, with the tree's power in). ``make handoff-l4`` writes the derivative's views under
build/handoff_l4 from its hold ECO, and ``make handoff-update-l4`` copies the committed ones to
handoff/l4. ``make l4-checks`` runs the own checks on its final database with its design file and
the kit update's Liberty, and the banned-master check of the ECO, and ``make drc-seeds-l4`` the
further drc draws on its GDS. ``make signoff-l4`` builds the derivative from a clean checkout in one
invocation: the flow to GDS, the closure round, the timing ECO, the clock leaf ECO and the hold ECO, the hand-off views, the whole sign-off run with
``--record``, the own checks and the drc draws.

``make ci`` runs five parts side by side, each with its own log: the flow of each size through
placement, then that placement's early run and floorplan check side by side (the released part
also runs the ECO level's early run and the lane check's bad case), the function groups of each
size, and the self-tests of the own checks. The flows run at 7 threads and the sign-off runs at 4.
The placement reports are left out of CI, since they judge nothing.

Review runs
-----------

Sign-off's drc runs the deck on a draw of the die's 10 um windows (104 of 520 here), and
``--seed`` draws others. ``make drc-seeds`` runs the draws ``DRC_SEEDS`` (1 2 3) of drc alone on the
ECO block's GDS and ``scripts/drc_windows.py`` counts the distinct windows that they and the whole
sign-off run of ``mcs_eco`` covered, knowing a window by the boxes of its layers in the window
files that sign-off writes; ``make eco-selftest`` shows it failing on a run folder with no window
(tests/cases/drc_windows_bad).

