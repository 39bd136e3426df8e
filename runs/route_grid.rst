Run route_grid: a new grid, chains by leaf group and an SLVT tree, floorplan to GDS
===================================================================================

The run starts from the frozen RTL and floorplan (outline, pins and macro places unchanged) and
takes every fix of the first full pass (``route_closure_1``) into one flow run at commit 8452262,
followed by two closure rounds on the routed database. Six classes were open after
``route_closure_1``; this record takes them in turn.

Power grid
----------

``route_closure_1`` dropped 34.2% on VDD and 62.0% on VSS. M8 existed only over the macros, so an
M9 strap of a net with no bump above it was fed only through the M2 rails, and the macro grid's
stacks from M5 to its 1.6 um M8 straps gave M6 pads taller than the width rule (35 M6.W.2
markers). The new grid (``flow/pdn.tcl``) widens the M9 straps to 1.16 um and adds M8 straps of
0.24 um across the whole core, three of VDD and four of VSS in every 4.32 um, each over an M2 rail
of its own net, so that the other net's M2 to M9 stacks never cross them. They are a grid of their
own, since within one grid pdngen stops a stack at any strap of the other net in its way::

  [WARNING PDN-0178] Remaining channel (48.2760, 87.2010) - (65.9880, 92.3310) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

A check of the floorplan database found all 174 VDD and 236 VSS M8 straps over rails of their own
net. The macro grid's M5 straps now join the core's M8 straps with two cuts a stack. Sign-off's
power sources are written by ``scripts/power_sources.py`` from the grid and the bump model (VDD
pads at (25 + 50i, 25 + 50j) um, VSS at (50i, 50j) um, a source on each M9 strap of the pad's net
under a 16 um pad): 75 VDD and 78 VSS points. The floorplan check compares them with the placed
grid, and fails on ``tests/cases/power_sources_bad.toml``.

Clock tree
----------

The levels above the leaves (pin buffer, root, levels of 2, 8, 32 and 128) are SLVT. The leaf
clock gates and leaf buffers stay LVT, so that gated and ungated groups stay matched and no clock
gate is SLVT. The placed-estimate balance rounds ended at 312.2 to 339.6 ps per group (the LVT tree
of ``route_closure_1`` at the same point: 299 to 377 ps with M5 estimates). On the extracted first
closure round, ``make own-checks`` (scripts/clock_tree.py, SS) measured:

====================================== ================== ==================
figure                                 route_closure_1    route_grid
====================================== ================== ==================
clk insertion delay, SS                353.7 ps           311.2 ps
clk skew, 10,335 sinks                 61.6 ps            49.7 ps
SLVT share of the cells                24.2%              25.7%
====================================== ================== ==================

The latest clock path at SS (``make clock-report``, flow extraction of the first round, late
derate) runs through seven stages. Each line is the wire delay into the stage and the stage's own
delay, ps::

  clk pin to clock_clk_port (BUFx24 SL)      7.6   24.7
  trunk to clock_clk_root (BUFx24 SL)       26.5   35.7
  clock_clk_4_0 (BUFx24 SL)                  4.2   27.5
  clock_clk_3_1 (BUFx24 SL)                 11.5   32.7
  clock_clk_2_5 (BUFx16f SL)                 9.3   25.1
  clock_clk_1_25 (BUFx4 SL, 7 loads)         1.7   46.9
  clock_leaf_82 (BUFx12f L, 16 flops)        2.8   31.8
  flop CLK                                   2.0           290.0

The stage delays fell by about a fifth against the LVT tree (the third-level buffer took 61 to
71 ps in ``route_closure_1``, here 32.7 ps). The first-level buffers that the balancing downsized
to BUFx4 are now the slowest stage.

Scan chains and hold
--------------------

After the tree, ``flow/scan_restitch.tcl`` rebuilds the 31 core chains from whole leaf groups, in
stripes from west to east by the group's middle, north through the western half of each stripe
and back south through the eastern half, each chain ending on a flop that the placement stitch
found known after reset::

  [INFO FLW-0947] scan_restitch: 31 core chains over 842 leaf groups, leaf crossings 7973 before and 832 after, 29 buffers removed

Chains hold 320 to 347 flops (the register port chain 87). Hold repair after the tree, now with a
margin of 15 ps and a second pass under the shift constraints, inserted 1,547 + 3 buffers
(``route_closure_1``: 4,621 at a margin of 10 ps). After global route it added 120 + 4.

Routing
-------

Global route: 0 overflow, 22.91% of the M2 to M7 resources. Setup after the shift-mode pass read
-17.1 ps on global-route parasitics, hold +10.8 ps. Detailed route took 1 h 13 min at 12 threads
(36,933 violations after the first pass, 0 after the last).

Closure rounds
--------------

The first round (flow extraction, no margins) changed 7 cells. Its incremental detailed route
stopped on two cells that it had not touched::

  [ERROR DRT-1231] Pin u_handle_alloc/pending0_q\[113\]$_SDFF_PP0_/SE does not have access point
  [ERROR DRT-1231] Pin g_egress\[4\].u_queue/slot\[4\].payload\[24\]$_DFF_P_/SE does not have access point

The round fell back to routing every signal net again, which was stopped (``route_grid_closure_a``
in runs.csv). ``flow/closure.tcl`` now destroys the wires of the 300 scan enable nets as well and
routes again, which finished with 0 violations in 40 minutes. The whole sign-off run on that round
(``route_grid_closure_1``, figures in runs/signoff.csv) passed 24 checks. The static drop is now
1.97% on VDD and 1.67% on VSS at the workload's window (``route_closure_1``: 34.2% and 62.0%), and
the 35 M6.W.2 markers are gone. Three checks stay open:

- drc: the new M8 to M9 via arrays break a rule that the old grid never met::

    fail rule/V8.S.1-2: 14202 of 'Min. spacing between V8 : 57.nm' at (98.14, 153.93) ...
    fail rule/V8.W.1: 12 of 'Exact width of a V8 instance' at (20.36, 2.18) ...

  The arrays at 0.114 um pitch leave less than 57 nm between cuts, and the VSS M8 strap on the
  core's lower edge (y = 2.16 um) takes clipped cuts. A wider ``-cut_pitch`` on the M8 to M9
  connection and the edge strap moved into the core are the fix. Both change the floorplan
  stage, so every stage after it runs again.

- slack: setup -7.8 ps at SS in ``func``, 6 of 23,270 endpoints, the worst into the enable of a lane
  clock gate. The flow read +1.1 ps before the scan enable nets were routed again, and -7.85 ps on
  its own extraction after.
- electrical: three pins of ``u_residue_store`` at 351 to 357 ps of slew at SS against 320 ps.

The second round (``route_grid_closure_2``) starts from the first round's database and extraction
with a setup margin of 15 ps and slew and capacitance margins of 25%. Its own extraction read
-7.85 ps of setup at the start, the sign-off figure within 0.01 ps. It changed 92 cells (79 slew
buffers, 12 resized for setup, one hold buffer) and reached +19.7 ps. Its incremental detailed
route stopped once more, in the second pass::

  [ERROR DRT-1231] Pin g_lane\[1\].u_lane/left_slot_q\[0\]\[4\]$_DFF_P_/SE does not have access point

and it was routing the 288 scan enable nets again when the session ended. It has no sign-off
run. Pins without access points on flops that no round touched point at the pin access of the
incremental router rather than at the changes, so the next step is to leave every scan enable
net unrouted before the incremental route starts.

Not done in this run
--------------------

- The ECO level. A trial of ``make eco`` on the first round's database changed 13 cells (5 for
  slew, 8 for setup against -41.1 ps with 10% more capacitance); its incremental detailed route
  then reported 1,392,415 violations at 30% of its first pass and was stopped. The cause was not
  found.
