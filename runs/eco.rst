Run eco_grid2: the kit update by ECO on the signed-off block
=============================================================

Start: the closure round ``route_grid2_closure`` of run ``route_grid2`` (``6_1_fill.odb`` of the
``closure`` variant), which ``signoff run signoff/mcs.toml`` passed (run ``signoff_grid2``).
Commands, at commit bd4c074: ``make eco ECO_CORES=8``, ``make -k eco-checks``, ``make eco-table
ECO_CORES=4``, ``make -j 4 handoff``, then ``signoff run signoff/mcs_eco.toml -j 8 --record``
(run ``signoff_eco_grid2``). The whole ECO took 56 minutes, 32 of them in detailed routing.

Changes by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - detail
   * - banned master swapped
     - 0
     - the frozen block has no SLVT flip-flop, latch or clock gate and no xp33 cell
   * - xp33-only gate rebuilt
     - 0
     - none to rebuild, so ``[frozen] except`` is empty
   * - slew and capacitance
     - 73
     - 69 buffers on 57 nets from ``repair_design`` (25% margin) and 4 long-wire buffers from
       ``flow/wire_slew.tcl`` (drivers at 243.5 to 284.6 ps on the extraction, over 240 ps)
   * - setup
     - 9
     - 11 resizes on 9 cells: 3 to a larger drive, 8 to another Vt (15 ps margin)
   * - hold
     - 0
     - no violation within 5 ps in ``func`` or in ``shift``

Every changed cell, with its slack before and after by mode and corner, is in
``runs/eco_changes.rst`` (``make eco-table``).

The extraction with the updated rules gave the flow's session setup -15.1 ps and hold +8.0 ps
before any change, and +17.1 ps and +5.8 ps after the repair (global-route estimates on the placed
changes). The incremental route of the 81 changed net pins and the 310 scan enable nets started
from 8,279 violations and ended with 0 after seven passes, so no full reroute was needed.

Worst paths before and after
----------------------------

Both databases timed by OpenSTA, one session for each mode and corner, on the kit update's Liberty
and each database's extraction with the updated rules (the parasitics of ``make eco-table``), with
the block's functional or shift constraints:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - setup, ``func``, SS
     - +6.2 ps, ``u_control/group_request`` to ``u_intake/placed[0]``
     - +22.1 ps, ``g_lane[0].u_lane/work_has_pair`` to the enable of ``g_lane[1].u_lane/u_issue_gate.u_cell_184``
   * - hold, ``func``, SS
     - +31.0 ps, ``g_lane[2].u_lane/s3_bitmap_q[103]`` to ``g_lane[0].u_lane/r5_bitmap_q[48]``
     - +31.5 ps, the same path
   * - hold, ``shift``, FF
     - +11.1 ps, ``scan_in[1]`` to ``u_intake/ready_q[3]``
     - +11.2 ps, the same path

Sign-off's run on the ECO database read setup +6.5 ps (``func``, SS, from
``u_residue_store/g_context[0].ready_q`` to the same clock gate enable) and hold +5.9 ps
(``shift``, FF, ``scan_in[16]`` to a scan input in ``g_egress[13]``), both met. Sign-off's figures
are 12 to 16 ps below this session's on the same endpoints; the session credits 12 ps of clock
reconvergence pessimism on the clock gate path, and the rest of the difference was not traced.
There is no sign-off run of the frozen database under the kit update, so the "before" column is
this session's only.

Sign-off of mcs_eco
-------------------

``signoff_eco_grid2``: SIGNOFF PASS, 30 checks passed; antenna (no rules in the kit), levels, faults
and record not applicable. Slew worst 254.2 ps at SS, IR drop 2.43% VDD and 2.90% VSS, drc 0
markers beyond 81,847 in the 19 rules that stock blocks break too, power 138.7 mW, frozen 0 changes
of ports, pins, pin order, outline and logic, rebuilt 5 of 5 views equal.

Own checks (``make eco-checks``): no banned instance, the 18 macros and 1,157 pins as frozen,
``clk`` insertion 322.8 ps and skew 54.5 ps over 10,335 sinks (313.4 ps and 52.2 ps before the
ECO), port registers at a mean of 296.6 ps (-28.2/+19.1 ps), SLVT share 25.7% of 62,342 cells,
scan flush through all 32 chains, and the four-state check of RTL and netlist.

Not run or not checked
----------------------

- The swap and the rebuild of banned instances did not run on this block, since it has none. The
  ECO's own swap and rebuild code runs in ``make eco-swap`` on a case of one instance of each of
  the 132 banned masters (run ``eco_swap_1``: 36 xp33 masters swapped, 54 rebuilt into 123 cells,
  42 SLVT sequential masters swapped, none left, the xp33 case proved equal by SAT, the sequential
  replacements equal in Liberty), and ``scripts/kit_update.py`` proves each recipe against the
  truth table of the original cell at every ``make kit``. No placed block with a rebuilt gate has
  been through the ECO's repair and routing, the ``[frozen]`` check or sign-off's equivalence.
- Sign-off's drc ran the deck on 104 of the die's 520 windows, as it chose them. Three further
  draws (``make drc-seeds``, runs ``drc_eco_seed1`` to ``drc_eco_seed3``) passed and brought the
  windows checked to 220 of 520 (42.3%); the rest are unchecked.
- The difference between sign-off's slack and the project's own session, above, was not traced
  beyond the reconvergence credit.
