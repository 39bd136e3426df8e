Runs route_ndr_wide, route_spaced and route_closure: the first routed design
==========================================================================

These runs take the frozen RTL (``place_frozen``) through the clock tree,
global and detailed routing, the final views and a whole sign-off run. The
flow is ``make final`` and then ``make closure``; ``make signoff`` adds the
sign-off command and the project's own checks.

route_ndr_wide
--------------

The clock tree of ``runs/clock_tree.rst`` gave its nets above the two lowest
levels a rule of double width and double spacing. Global routing had no
overflow (22.0% of the M2 to M7 resources), but detailed routing stopped
improving at 36 violations, every one on such a net::

  [INFO DRT-0199]   Number of violations = 36.
  violation type: Rect Only
    srcs: net:clock_clk_3_4_clock
    bbox = (64.6560, 173.9040) - (64.6800, 173.9310) on Layer M5

A wide wire leaves a notch at each jog and via, which the kit's rules forbid.
The run was stopped at iteration 17, and the upper clock nets now keep double
spacing at the default width.

route_spaced
------------

The flow of commit 101e9fa, with leaf groups of at most 16 flops and 40 um.
Repair after the tree added 4,621 hold buffers, nearly all on scan-in pins,
and 381 more after global routing, which left setup 2.1 ps short at one
endpoint (``u_order_tracker/reserve_hold``). Detailed routing ended clean::

  [INFO DRT-0199]   Number of violations = 0.

Global routing usage by layer, no overflow on any::

  M2   25.40%    M3   36.87%    M4   19.77%
  M5   26.48%    M6    8.97%    M7    7.78%    total 21.93%

The whole sign-off run on this database (``signoff run signoff/mcs.toml``,
the first with ``--record``) passed every check of function, logic,
crossings, placement, routing, antennas, LVS, clocks and constraints. It
found five faults:

========================== =========================================================
check                      finding
========================== =========================================================
slack                      hold -5.1 ps at FF, 16 scan-in endpoints
electrical                 12 pins over 320 ps of slew at SS
ir                         34.2% on VDD and 62.0% on VSS, at the residue-store macros
drc                        35 markers of M6.W.2 at the macro grid's via stacks
goals                      5,279 copies per 1000 cycles against the four-lane 7,600
========================== =========================================================

Setup passed at every corner with +24.6 ps at SS. The worst hold path runs
between two flops of one egress slot, behind two leaf gates 4 ps apart::

  g_egress[4].u_queue/slot[3].payload[28]$_DFF_P_/QN to
  g_egress[4].u_queue/slot[2].payload[29]$_DFF_P_/SI   -5.1 ps (FF)

The flow repaired hold to a margin of 10 ps with global-route parasitics,
and the extracted wires came out up to 15 ps faster on such short paths. The
project's own checks measured the clock on the extracted database:

=================================== ================= ==========
figure                              route_spaced      limit
=================================== ================= ==========
clk insertion delay, SS             354.4 ps          350 ps
clk skew over 10,335 sinks          62.4 ps           80 ps
port registers about their mean     -29.0 to +26.1 ps
reg_clk insertion and skew          115.9, 23.5 ps
SLVT share                          24.2%             28%
scan flush                          32 of 32 chains
four-state netlist check            0 of 54 unknown
=================================== ================= ==========

The drop comes from the grid. M9 straps run in one direction, and M8 exists
only over the macros, so an M9 strap that no bump of its net covers is fed
through the M2 rails alone. The M6 markers sit at the via stacks from the
macro grid's 0.12 um M5 straps up to its 1.6 um M8 straps, whose M6 pads
take the full height of the M8 strap (at most 640 nm is allowed). Both need
a new grid and so a new floorplan, and are listed as open.

route_closure_1
---------------

``flow/closure.tcl`` (commit 7611e1e) runs on the routed database with the
flow's extraction of ``route_spaced`` at both corners. It upsized the
buffers above the 30 clock groups whose latest flop was later than 340 ps,
repaired one slew violation and 31 hold endpoints (34 buffers), legalized
only the 65 changed cells and rerouted the 74 net pins that they touch.
Detailed routing of the round ended clean.

The whole sign-off run on its views ended ``SIGNOFF OPEN``: 23 checks pass,
and ir, drc, slack, electrical and goals fail as listed in
signoff/pending.

=============================== ================ ================
figure                          route_spaced     route_closure_1
=============================== ================ ================
setup, worst of modes, corners  +24.6 ps         +24.7 ps
hold                            -5.1 ps FF       -1.7 ps shift SS
hold endpoints missing          16               3
pins over 320 ps of slew, SS    12               11
cells (no fill or taps)         65,418           65,453
cell area                       9,562.6 um2      9,568.6 um2
clk insertion, SS               354.4 ps         353.7 ps
clk skew, SS                    62.4 ps          61.6 ps
IR drop VDD / VSS               34.2% / 62.0%    34.2% / 62.0%
M6.W.2 markers                  35               35
=============================== ================ ================

The hold misses left are on scan inputs in the shift mode, whose input
delays only the shift constraints set, and the slew misses are on nets that
the closure's extraction saw as faster, since it gives the vias no
resistance. The worst setup path at SS runs from the group index register
through the group table's bank decode into the intake's entry select::

  u_control/group_index[2]$_SDFFE_PP0P_/CLK   0.3187
  u_group_table/_1204_/Y (INVx2, 14 loads)    0.6454
  u_intake/_4473_/Y (OA211x2, 17 loads)       1.1562
  u_intake/desc_entry_q[0][46]$_DFF_P_/D      1.3222
  slack (MET)                                 0.0247

route_closure_2
---------------

A second round gave the vias the platform's resistance before extracting,
upsized the late leaves as well, and added a hold pass with the shift
constraints. It changed 553 cells and destroyed the wires of 699 net pins.
The incremental global route then left two pins of one output net without
guides, and detailed routing stopped::

  Error: egr13_copy[39] 2 pin not visited #guides = 25
  Error: checkConnectivity break, net egr13_copy[39]

The round had put a buffer on that port net, so a third attempt held every
port net from repair. It changed 549 cells, and the incremental global route
then left 12,000 pins without guides, with broken nets such as
``return_event`` and ``scan_in[17]`` in detailed routing. The incremental
route copes with the 74 pins of round 1 but not with some 700, so a larger
round needs the changed nets routed from scratch. Round 1 was kept, and its
figures are the ones above.

Grid
----

The drop and the M6 markers both come from the grid, and a grid change
needs a new floorplan. A candidate has M8 straps across the core, 0.24 um
wide on rails of their own net, four VSS and three VDD in each 4.32 um, M9
straps 1.16 um wide, and the macro straps stacked straight up to those M8
straps. With the sign-off run's power and sources on the routed database of
``route_spaced``, OpenROAD's static analysis gave 2.1% on VDD and 2.4% on VSS
for it, against 34.2% and 62.0% for the current grid (which it reproduced
exactly), and no M6 pad taller than 0.17 um. It has been run through
placement only; routing, DRC and sign-off on it are still to come.
