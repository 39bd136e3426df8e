Run place_l4: the four-lane floorplan, grid and placement
==========================================================

This record takes the four-lane derivative ``mcs_l4`` from its synthesis through placement on a
floorplan of its own, on the kit update (banned masters on the dont_use list, 10% more M1 to M7
capacitance in the placement RC), with ``make place-l4`` at 7 threads and the settings that
flow/l4.mk gives in ``L4_FLOW_ARGS``::

  FLOORPLAN_RESIDUE_WIDTH=26.0 FLOORPLAN_TABLE_CHANNEL=16.0 PDN_M8_WIDTH=0.40

Three placements of the same floorplan decided it. ``place_l4`` (at f17c328, the RTL before the
four-lane hold and arbiter) fixed the bands and the grid. ``place_l4_age4`` placed the first form
of the age-order arbiter, with four rounds of logic, and missed by 206 ps. ``place_l4_b`` places the
RTL as it now stands, with the two-round arbiter, and its figures are the derivative's figures at
placement. The picture is of ``place_l4_b``.

The released topology is kept: residue store in the west column, group table in north and south
rows of four macros, lanes, allocator and tracker in the centre band, egress queues in the east
band, pins on the released edges in the released order, the same halos and channel-mouth
blockages, and 32 scan chains.

.. image:: place_l4.png

Die
---

The synthesis of ``place_l4`` gave 75,425 standard cells and 9,931 um² of cell area with 11,201
flops, whose scan twins add 817 um². With 14,233 um² of macros at 48%, scripts/die_size.py gives a
die of 204.39 x 265.68 um (54,302 um², ratio 1.2999) and a core of 200.07 x 261.36 um, 47.8%
utilized. The synthesis of ``place_l4_b`` gives 74,701 cells, 9,860 um² and 11,248 flops (scan
twins 820 um²), and the same die at 47.6%. The released die is 197.748 x 257.040 um (50,830 um²).

Bands
-----

The area of each unit was taken from the hierarchical synthesis report, with the scan twins
added (0.073 um² a flop), and set against the free area of the band that the unit sits in. The
centre band is the table rows' width by the height between the two rows' halos (261.36 - 168 -
2.16 = 91.2 um), the residue logic sits in the channels of the residue column, and the east band
takes what is left of the core width. The bands are those of the four-lane core, under the
released settings and under the chosen ones.

============================= ============ ============ ============== ==============
band                          units,       units,       band, released band, chosen
                              released     four lanes   settings       settings
============================= ============ ============ ============== ==============
centre                        3,686 um²    4,710 um²    8,288 um²      9,018 um²
east                          4,061 um²    4,539 um²    16,212 um²     13,860 um²
residue channels              482 um²      558 um²      1,032 um²      1,208 um²
west, under the ingress pins  526 um²      557 um²      2,525 um²      2,525 um²
============================= ============ ============ ============== ==============

The centre units are the lanes, the allocator, the tracker, the crossbar and the group table's
logic, the east units the egress queues, the residue units the residue store's logic and the west
unit the intake.

At the placer's target density of 0.60, the centre units need 7,850 um². The released settings
would leave the centre band 6% over that need, against 22% in the released block, while the east
band would have twice what its queues need. The table channels are therefore widened from 12 to
16 um, which shares the core width so that the centre band and the east band both grow 6% denser
than in the released block: the centre band has 15% to spare at 0.60 (52% dense against 49%), and
the east band is 53.03 um wide (33% dense against 31%). The residue column is widened from 25 to 26 um, which
brings the residue channels back to the released block's 46% density (7.12 um channels between
the bitmap macros, 5.98 um between the context macros). The west band stays at 20 um, since the
intake grew by 6% and the band under the ingress pins is 22% dense. The context gap (12 um) and
the mouth blockages (6 um) are as released.

Grid
----

Sign-off's ``power`` and ``ir`` checks do not run on a placed database::

  ERROR power        0 of 1 items passed, 437 s
          error run: extraction found no routed net; see build/signoff/l4_power/parasitics/SS.log

Before it stops, that run has simulated the workload on the placed netlist and written its
activity (the bench read 7,059 copies per 1000 cycles there, against the 7,600 that the
specification asks at four lanes). The drop at placement is therefore an own analysis,
``make drop-l4`` (flow/drop_place.tcl): OpenROAD's ``analyze_power_grid`` on the placed
database at TT, each cell's power from the timer with that workload activity, each macro at the
power of the limits (4, 2 and 1.5 mW), M8 and M9 at sign-off's 0.01 kohm/um and the vias at the
platform's values, and each net fed only at the points of the ``[power]`` sources of
signoff/mcs_l4.toml, which scripts/power_sources.py wrote from this grid. The bump model is the
Integration document's, unchanged. The cells draw about 18 mW at placement and the macros 51 mW.

The first placement (``place_l4_a``) was used to compare grids, each built again on a copy of
its database with ``pdngen`` and analysed the same way:

============================================================ ========= =========
grid                                                         VDD       VSS
============================================================ ========= =========
released: M9 1.16 um at 4.32 um, M8 0.24 um (4 VSS, 3 VDD)   2.91%     6.04%
M8 0.40 um                                                   2.75%     3.85%
M8 0.22 um over every rail                                   open      not run
M9 1.97 um at 5.94 um, M8 0.40 um (5 VSS, 5 VDD)             3.03%     4.91%
M9 0.98 um at 3.24 um, M8 0.40 um (3 VSS, 2 VDD)             3.46%     not run
============================================================ ========= =========

The excess on VSS lay over the residue column and the table rows. Of the 96 VSS source points,
40 land over macros (12 of the 75 VDD points), because the VSS bumps at x = 50, 100 and 150 um
fall on the table macros while the VDD bumps at x = 75 and 125 um fall in the table channels.
Over a macro there are no rows, so that current reaches the rows along the M8 straps. Widening
them to 0.40 um, which leaves 0.05 um to the other net's via stacks between them, took VSS from
6.04% to 3.85%. A wider M9 pitch or a narrower M9 gives fewer or weaker straps under each bump,
and both were worse. M8 over every rail left the macros' M4 VDD pins unconnected (PSM-0069).

On the databases of ``place_l4`` and ``place_l4_b``, with the M8 straps at 0.40 um, the drop
reads as follows (``make drop-l4``, each on the activity of its own RTL's workload):

========================= ================= =================
figure                    place_l4          place_l4_b
========================= ================= =================
cell power, macro power   18.0 mW, 51 mW    19.2 mW, 51 mW
worst drop, VDD           2.60% (18.2 mV)   3.87% (27.1 mV)
worst drop, VSS           3.74% (26.2 mV)   3.77% (26.4 mV)
========================= ================= =================

The aim of 2.5% is not met on either rail. In ``place_l4_b`` the worst rail is VDD, in the centre
band midway between the VDD bumps at (75, 75), (125, 75), (75, 125) and (125, 125) um, where the
lanes are densest, and the worst VSS lies in the west half of the centre band and over the residue
column, as in ``place_l4``. The four-lane workload runs faster on the final RTL (7,710 copies per
1000 cycles, against 7,059 on f17c328), so the lanes draw more.

.. image:: place_l4_b_drop_vdd.png

The map shows the worst drop on VDD of ``place_l4_b`` in each 4 um square (pale under 0.5%, then
steps of 0.5%, darkest over 2.5%), the macros in grey and the VDD source points in blue.
``place_l4_drop_vss.png`` is the VSS map of ``place_l4``.

The analysis is not sign-off's, so it was calibrated on the released block. ``make drop-place``
on the released block's placement (run ``released_check``, the same placement as release 1.0,
with its sources from signoff/mcs.toml) read 3.05% on VDD and 5.67% on VSS, with 15.2 mW of cells,
where sign-off read 2.43% and 2.90% on the routed and closed block. Scaled by those ratios, the
derivative's figures come to about 3.1% on VDD and 1.9% on VSS, which puts VDD over the 3% limit.
The grid therefore needs more rework on VDD over the centre band before the first routing, such as
M9 straps of each net closer together there or more M8 to M9 connection, for which flow/pdn.tcl has
no setting yet. The placement power leaves out the clock tree and the hold buffers.

At sign-off the released block's cells drew 22.1 mW, the 138.7 mW of ``mcs_eco`` less 116.6 mW in
the macros' typical views (run ``clean_build_5``, the same in ``released_check``). The grid
comparison also ran the analysis with the power of every cell multiplied by 5, on ``place_l4_a``
with the M8 straps at 0.40 um (run ``drop_l4_m8_wide``). With 91.8 mW of cells and the macros at
51 mW it read 5.51% on VDD and 8.10% on VSS, against 2.75% and 3.85% unscaled. Its total of
142.8 mW is near sign-off's, but it puts about four times the released cells' power on the rows and
less than half of sign-off's macro power on the macros. The scaled figures show only that the drop
of this grid about doubles when its current doubles (69.4 to 142.8 mW). They are not a prediction
of the sign-off drop, which counts on the routed database.

Placement
---------

Timing is read at SS on the raised wire capacitance, with ideal clocks, the scan flops and the
RTL's clock gates in place, 5% derates (10% on the macros) and 35 ps of setup uncertainty, first
on placement parasitics and then on a global route (``place_report.tcl``). Only the resizer's
slew and capacitance repair has run. The first placement is the grid comparison run, whose
netlist took an uncommitted order tracker change that arrived while it ran.

=================================== ===================== ===================== =====================
figure                              place_l4_a            place_l4              place_l4_b
=================================== ===================== ===================== =====================
RTL                                 f17c328 and the       f17c328               the four-lane hold and
                                    tracker change                              the two-round arbiter
grid                                released              M8 0.40 um            M8 0.40 um
cells at synthesis                  73,584                75,425                74,701
cells after placement               69,521                70,702                70,695
cell area                           10,327 um²            10,431 um²            10,435 um²
scan flops, chains                  11,028                11,029, 32 of 87      11,076, 32 of 87
                                                          to 354                to 356
utilization (cells and macros)      47.0%                 47.2%                 47.2%
SLVT share                          24.7%                 25.1%                 24.4%
WNS / TNS, placement parasitics     +62.6 ps / 0          +50.2 ps / 0          -9.5 ps / -50 ps
WNS / TNS, global-route parasitics  +6.7 ps / 0           -54.0 ps / -3,007 ps  -59.6 ps / -5,008 ps
global-route overflow               0 (23.05%)            0 (23.74%)            0 (23.50%)
=================================== ===================== ===================== =====================

The worst paths of ``place_l4_b`` start at the staged group index of a register group write in
``u_control`` and end at lane 0's descriptor entry in the intake, as in ``place_l4``. They run
through the group table's check of the bank that the pending write holds, into the arbiter's two
rounds and the lane select::

  Startpoint: u_control/group_index[1]$_SDFFE_PP0P_
  Endpoint: u_intake/desc_entry_q[0][92]$_DFF_P_
     8    7.5   89.1   70.2  152.9 v u_control/_1986_/Y (INVx1_ASAP7_75t_R)
    40   35.4   63.2   34.7  955.2 v u_intake/place11533/Y (BUFx6f_ASAP7_75t_L)
     1    0.9   23.5  126.7 1081.9 v u_intake/_6414_/Y (AO222x2_ASAP7_75t_R)
                             -59.6   slack (VIOLATED)

It reads -9.5 ps on placement parasitics, within the -55 ps (5% of the period) that was set for
placement, and -59.6 ps on the global route, 4.6 ps beyond it. An INVx1 drives eight loads out of
``u_control``, and one BUFx6f drives the 40 select pins of the lane entry, 126.7 ps into the
first of them, which timing repair after the clock tree is expected to size and split. The first
form of the arbiter, with a round of logic for each head (``place_l4_age4``), placed at -206.1 ps
on placement parasitics and -252.8 ps on the global route on the same path, 261 endpoints, which
is why the arbiter settles the heads in two rounds.

The reserve loop, from the context ready flags of the residue store through the allocator's
take count to each lane's issue gate, has slack to spare. In ``place_l4_b`` the worst path into an
issue gate starts at the return lane's stage-5 valid flag and runs through the order tracker's
four-lane hold, the count of the copies at stage 5 against the free slots of each queue::

  Startpoint: g_lane[3].u_lane/r5_valid_q$_SDFFE_PP0P_
  Endpoint: g_lane[2].u_lane/u_issue_gate.u_cell
                             147.5   slack (MET)

====== ============== ============== ============== ============== ============== ==============
lane   place_l4,      place_l4,      place_l4,      place_l4,      place_l4_b,    place_l4_b,
       worst into     from the       worst into     from the       worst into     from the
       the gate,      ready flag,    the gate,      ready flag,    the gate,      ready flag,
       placement      placement      global route   global route   placement      placement
====== ============== ============== ============== ============== ============== ==============
0      +419.2 ps      +497.1 ps      +384.4 ps      +471.5 ps      +172.4 ps      +422.9 ps
1      +362.5 ps      +459.4 ps      +331.0 ps      +436.1 ps      +159.5 ps      +410.0 ps
2      +390.0 ps      +485.1 ps      +355.5 ps      +458.9 ps      +147.5 ps      +398.0 ps
3      +363.1 ps      +469.0 ps      +331.1 ps      +446.7 ps      +198.7 ps      +421.8 ps
====== ============== ============== ============== ============== ============== ==============

The loop from the ready flag keeps about 400 ps, and the hold's count and compare take about
200 ps from the worst path into the gate. These checks take an ideal clock at the gate. After the
tree the gate's clock arrives before that of the flops that launch into it, which takes from this
slack, but no lane is near a miss, so the take count stays a ripple count and no parallel prefix
is added at this step. ``make loop-report-l4`` writes them (flow/loop_report.tcl).

Checks
------

``signoff run signoff/mcs_l4.toml --early`` on the placed database ended ``SIGNOFF PARTIAL`` with
lock, placement (taps), exceptions, constrained and sdc passing and nothing failing, for
``place_l4`` (``-j 4``) and for ``place_l4_b`` (``-j 2``, run ``l4_early_b``, 49,660 timed endpoints,
18 exceptions). ``make check-floorplan-l4`` (here on ``place_l4_b``) holds the placed database to the floorplan and scan targets
with the derivative's settings (build/flow_l4/settings.mk, flow/config.mk with ``L4_FLOW_ARGS``
after it) and the sources of signoff/mcs_l4.toml to the bump model::

  PASS aspect: die 204.39 x 265.68 um, height over width 1.2999
  PASS utilization: cells and macros cover 47.5% of the core at the floorplan
  PASS keep-outs: 18 macros, 0 without a 1.08 um halo [], 10 channel blockages, cells inside 0 halos [] and 0 channels []
  PASS pin-sides: 1155 ports, 0 misplaced []
  PASS macro-orientation: 18 macros in 9 MY/R0 pairs facing across channels, 0 problems []
  PASS scan-chains: 32 chains of 87 to 356 flops, 11076 of 11076 scan flops stitched []
  PASS routing-layers: signals up to M7, supplies ['VDD', 'VSS'] on M8/M9, 0 problems []
  PASS power sources in signoff/mcs_l4.toml match the bump model on the grid: VDD 75, VSS 96 points

Not checked
-----------

- Sign-off's drop. It needs a routed database. The own analysis misses the 2.5% aim on both rails,
  and calibrated on the released block it puts VDD at about 3.1%, over the limit.
- Hold, which is not meaningful before the clock tree, and the clock tree itself.
- Routing, and DRC of the wider M8 straps (M8.S.6 to M8.S.8 are rules that stock blocks break too;
  no other M8 or V8 rule is expected to change, but the deck has not run).
- Placement timing repair: the flow repairs setup only after the tree, so the -59.6 ps on the
  global route is before any sizing of the intake's select drivers.
