Run route_l4: the four-lane derivative from its grid to sign-off
================================================================

This record takes ``mcs_l4`` from the placement of run ``place_l4_b`` (runs/place_l4.rst) through
its grid rework, placement again, clock tree, routing, closure round and sign-off, with the flow
of flow/l4.mk at 14 threads (``L4_CORES``). The RTL is that of 59635d9 throughout.

The sections up to "Own checks on the signed-off database" are the working build's runs. Release
1.1's figures were those of its fresh-clone builds, in "Fresh clone" and "Release 1.1", which gave
the same routed result twice but not a third time. Why, and the fix, are in "Release 1.1 did not
repeat"; release 1.1.1's figures are in its "Sign-off with the fix" subsection.

Grid
----

The own drop analysis at placement (``make drop-l4``) read its worst VDD pin at 3.87% on
``place_l4_b``, but that pin and the other worst ones are the lanes' stage gates. Before the tree a
clock gate drives every flop that it gates, so its power sits in one cell, which the tree later
spreads over its clones. The drop that 0.1% of the supply pins exceed (p99.9) follows the grid
rather than those cells, and on the released block it came out close to sign-off's on VDD:

========================================= =============== =============== ===============
analysis (own, TT, workload activity)     VDD worst       VDD p99.9       VSS p99.9
========================================= =============== =============== ===============
released placement (run released_check)   3.05%           2.39%           5.12%
released sign-off on the routed block     2.43%                           2.90%
========================================= =============== =============== ===============

Every grid below was built again with pdngen on a copy of the ``place_l4_b`` database and analysed
on the same activity, with power sources written for it by scripts/power_sources.py where the M9
straps moved:

=============================================================== ========= ========= =========
grid                                                            VDD worst VDD p99.9 VSS p99.9
=============================================================== ========= ========= =========
as placed: M9 1.16 um at 4.32 um from 1.0 um, M8 0.40 um,       3.87%     2.90%     3.50%
four VSS and three VDD straps a pitch
M8 three VSS and four VDD straps                                3.84%     2.87%     5.26%
M8 two VSS and five VDD straps                                  3.82%     2.85%     6.28%
M9 1.46 um at 0.70 um spacing (breaks the 1.0 um spacing of      3.65%     2.68%     2.04%
M9 straps wider than 1 um, a bound only)
M9 from 0.9 um                                                  3.50%     2.51%     4.33%
=============================================================== ========= ========= =========

More M8 on VDD does almost nothing for VDD and a great deal of harm to VSS, whose bumps over the
table macros reach the rows only through M8. M9 is already at its widest for a pitch of 4.32 um
(two straps of 1.16 um with 1.0 um between them), and even the illegal wider strap gains only 7%.
What limits VDD is the feed from the bumps: each source point is a strap under a 16 um pad, and
with the straps from 1.0 um the VDD pad at x = 75 um, nearest the centre band, covers three straps
where the others cover four. Starting the M9 straps at 0.9 um puts a fourth VDD strap under that
pad (VDD 75 to 80 source points) and takes one from the VSS pads at x = 50 um (VSS 96 to 90).
Scaled by the released block's ratios of sign-off to own p99.9 (1.02 on VDD, 0.57 on VSS), the
derivative comes to about 2.6% on VDD and 2.5% on VSS, against 3.0% and 2.0% with the straps
from 1.0 um. ``PDN_M9_OFFSET=0.9`` is in ``L4_FLOW_ARGS``, and the sources of signoff/mcs_l4.toml
were written from that grid (the floorplan check compares them with it).

.. image:: place_l4_b_drop_vdd.png

The map above is VDD on ``place_l4_b`` with the straps from 1.0 um (runs/place_l4.rst). The map
below is VDD after the clock tree of this run, with the tree's power in.

.. image:: route_l4_drop_vdd_cts.png

Placement
---------

The floorplan, bands, macros, pins and chains are those of ``place_l4_b``. The grid from 0.9 um
and a placer density of 0.55 change the floorplan's digest, so the derivative was placed again
(``make cts-l4``, which places and builds the tree). The placer raises any target below the
utilization to it, here 0.563 (19,158 um² of cells on 34,036 um² of free area), so the target
came down from 0.60 to 0.563. That spread the centre band: of its 2 um bins, 324 are over 60%
dense, against 471 in ``place_l4_b``, and the densest holds 89% against 94%. It also lengthened
the wires, and timing at placement before any setup repair is worse:

=================================== ====================== ======================
figure                              ``place_l4_b`` (0.60)  this run (0.563)
=================================== ====================== ======================
cells after placement               70,695                 71,115
WNS at SS, placement parasitics     -9.5 ps                -59.7 ps
WNS at SS, global route             -59.6 ps               -109.5 ps
hold at FF before repair            -0.6 ps                -5.9 ps
utilization, SLVT                   47.2%, 24.4%           47.2%, 24.3%
=================================== ====================== ======================

The repair after the tree takes this back (below), so the density stays.

The empty area in the centre band south of the east channel's mouth under the north row
(review point 3) is still there: no standard cell lies in x = 104 to 132 um, y = 160 to 178 um.
It has rows and tap cells, no blockage (the mouth's blockage stops at y = 173.5 um), no region and
no halo beyond the macros' 1.08 um, and the placer's routability mode inflated only 0.3% of the
cell area, so it is not kept empty by a rule. It is the pull of the pins. The cells on the nets of
every table bank sit where the lanes merge the read data, at a median of x = 92 um and y = 155 um
for each of the north banks 4 to 7, the east pair (banks 6 and 7, pins in the channel at x = 116 to
132 um) included. The nets of the east pair run from the channel's mouth to that point, and every
cell on them has its other pins further west, so the placer's filler cells take the area between.
Lowering the target density does not move cells into it, as this run shows. Nothing on the chip
needs it empty, but the lanes are not drawn there either; filling it would take a change of the
floorplan (the east pair's pins facing the lanes), which this step did not make.

Clock tree
----------

The tree is built as released (flow/clock_tree.tcl): 192 clock gates of ``clk`` and 582 clones,
each driving at most 16 flops within 40 um, 1,438 ungated flops on 124 leaf buffers, 26 macro clock
pins on buffers of their own, and four levels of 128, 32, 8 and 2 SLVT buffers above the 924 leaf
drivers. After ten balance rounds the latest flop of each group lies between 317.9 and 353.9 ps
on the tree builder's M5 wire estimate, against 312.2 to 339.6 ps on the released block.

The repair after the tree took setup from -673.1 ps (the stage gates' enables, clocked at the gates'
own, earlier, arrival) to +0.1 ps on placement parasitics, resizing 214 cells and adding 20
buffers, with hold at +10.7 ps. On the global route, before the router, it read -196.3 ps and
ended at -6.4 ps with one endpoint left (a lane 3 stage gate's enable), with 0 overflow (25.9% of
M2 to M7 used).

The reserve loop (finding 17) with propagated clocks after the tree, over every clone of each
lane's issue gate (``make loop-report-l4 LOOP_STAGE=4_cts``, placement parasitics at SS):

========= ============================== ===================================
lane      worst path into the issue gate from the context ready flag
========= ============================== ===================================
0         +35.3 ps                       +111.5 ps
1         +26.5 ps                       +102.7 ps
2         +54.4 ps                       +130.5 ps
3         +1.8 ps                        +78.0 ps
========= ============================== ===================================

The loop itself keeps 78 ps. The worst paths into the gates come from the lanes' own stage logic,
and the gates' clones are clocked about 110 ps before the flops that they gate, which is what the
ideal-clock figures of the placement record (+147.5 ps) did not include.

The drop after the tree (``make drop-l4 DROP_STAGE=4_cts``) takes the tree's power in: the cells
draw 25.9 mW against 19.2 mW at placement. The same analysis on the released block's tree (run
``released_check``) gives the calibration at this stage:

================================== ========= ========= ========= =========
analysis after the tree            VDD worst VDD p99.9 VSS worst VSS p99.9
================================== ========= ========= ========= =========
released block                     3.33%     3.09%     5.85%     5.80%
released sign-off, routed          2.43%               2.90%
``mcs_l4``, this run               4.33%     3.15%     5.03%     4.43%
================================== ========= ========= ========= =========

By the released ratios the derivative comes to about 2.5% on VDD by p99.9 (3.2% by the worst
pin) and 2.5% on VSS. Its worst VDD pins are the four macro clock buffers of bitmap bank 3, placed
in two adjacent rows of the residue column's narrow channel at x = 31.8 and 37.6 um, y = 64.3 um,
a spot that the released block does not have (its worst is in the centre band, as the derivative's
p99.9 is).

Routing
-------

``make route-l4`` (run ``route_l4_d``) routed the tree's database at 14 threads. The global route
used 25.9% of M2 to M7 with no overflow:

.. code-block:: text

   M2   31.49%   M3   41.66%   M4   26.15%   M5   28.11%   M6    9.75%   M7   10.32%
   Total wirelength: 1145190 um, routed nets: 76117

The repair on the global route's parasitics took setup from -196.3 ps to -6.4 ps at SS, with one
endpoint left (a lane 3 stage gate's enable), and hold to +15.5 ps, and found no antenna
violation. The detailed route cleared 55,692 violations in eight passes (16,100, 14,924, 870, 39,
7, 4, 4, 0) in 68 minutes, at a peak of 20 GB.

The group index path of the review (review point 4: ``u_control/group_index`` through the table's
bank check and the arbiter's two rounds into a lane-0 descriptor entry, -59.6 ps on the global
route of ``place_l4_b``, before any setup repair) was closed by the repair after the tree, with no
RTL change. On the final database (closure round, the flow's extraction at SS, ``func``) it reads
+13.8 ps. The INVx1 out of ``u_control`` is now an SLVT INVx1 driving one BUFx6f that feeds the
eleven bank checks, and the entry's select net is split, so that the last buffer drives 19 loads:

.. code-block:: text

   u_control/group_index[1]$_SDFFE_PP0P_/QN  (SDFHx1)        368.6
   u_control/_1986_/Y                        (INVx1 SL)      387.6   fanout 1
   u_group_table/place15684/Y                (BUFx6f)        418.5   fanout 11
   ...                                       (arbiter, two rounds)
   u_intake/place11454/Y                     (BUFx5)        1282.2   fanout 19
   u_intake/desc_entry_q[0][100]$_DFF_P_/D                  1323.0
   required 1336.8, slack +13.8 ps

The same session reads the worst setup path of the block at +0.1 ps (``u_intake/return_count_q[1]``),
so the margin of the closure round (15 ps on its repair) was used up by the routing of its
changes; sign-off's figure is below.

Sign-off's power and drop on this routed database, before the closure round (run ``l4_ir_base``,
``signoff run signoff/mcs_l4.toml --only power,ir``), read 143.4 mW at TT (116.7 mW in the macros'
typical views, 26.8 mW in the cells) and a drop of 2.75% on VDD and 2.37% on VSS, both within the
3% limit. The worst VDD pin was again a macro clock buffer of bitmap bank 3 (``clock_leaf_126``,
19.3 mV).

Closure round
-------------

``make closure-l4`` (run ``closure_l4_d``, 14 threads) read the routed database's extraction, on
which setup stood at -32.7 ps and hold at +9.3 ps, and repaired with the released margins (setup
15 ps, hold 5 ps, slew and capacitance 25 ps, clock target 330 ps):

.. code-block:: text

   closure: 26 macro clock buffers moved beside a supply stack
   closure: 2 buffers above late clock groups upsized
   [INFO RSZ-0038] Inserted 175 buffers in 141 nets.        (slew and capacitance)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   setup: -29.2 ps on 103 endpoints -> +15.1 ps, 28 cells resized, 1 cloned, 13 pin swaps
   closure: 275 cells added, resized or moved
   closure: wires of 271 net pins destroyed
   closure: wires of 342 scan enable nets destroyed
   detailed route: 11,931 / 1,023 / 585 / 17 / 11 / 11 / 0

The moved buffers are those of finding 18's rework above: each macro clock buffer now stands next
to a stack, with no other macro clock buffer on its rails.

Sign-off of the first round
---------------------------

``signoff run signoff/mcs_l4.toml -j 10 --record`` on the first round's database (run
``signoff_l4_r1``, 35 minutes) gave SIGNOFF FAIL, with 28 checks passed and one failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         slew/func/SS  23 pins over; worst u_residue_store/_3510_/A2 0.3303 ns (at most 0.32)
         slew/func/FF  25 pins over; worst u_residue_store/_3510_/A2 0.3395 ns (at most 0.32)
   PASS  slack        setup/func/SS +0.1 ps, hold +5.3 ps (worst of every mode and corner)
   PASS  ir           drop/VDD 2.3634 %, drop/VSS 2.3664 % (at most 3)
   PASS  drc          ran 258 rules
   PASS  equiv        11082 of 11082 registers' next states proved equal to the synthesised netlist
   PASS  mutants      27 of 30 caught, control 15 of 20
   PASS  goals        7710 copies per 1000 cycles, first copy 8, die area 54302 um2

Every pin over the slew limit is an A2 input of the 93 AO22 cells on one net,
``u_residue_store/net19227``, which the round's slew repair made when it split a context-read
select net: its BUFx16f drives 58 to 67 fF spread over 15 by 25 um. The round timed it on an
estimate of wires not yet routed, and the routed net reads 10 ps over at SS.

A second round on the first one's extraction (``make closure-again``, run ``closure_l4_e``) was
tried. It first stopped with a segmentation fault in ``dbModule::addInst``: the wire-slew repair
gave its buffers the names of the first round's 42 (``closure_wire_slew_0`` and on), so the
instance was never made, and flow/wire_slew.tcl now skips names that are taken. Run again, it
routed clean, but its sign-off (run ``signoff_l4_r2``, stopped once two checks had failed) read
the same 23 pins over the slew limit and a new setup miss of -26.7 ps at SS, from
``u_handle_alloc/odd_valid_q`` into the bitmap 0 low macro. Neither round sees the slew, because
flow/wire_slew.tcl reads the extraction's slew at each driver, and this net's driver is within
the limit while its far loads are not. The second round also moved the macro clock buffers again,
by the offsets that the first round's legalization had left, and timed the moved macro clock on
the first round's extraction. The derivative therefore keeps one closure round, which sign-off
reads, and the slew miss stays open. Its fix is a repair that reads the slew at the loads of each
net on the extraction and splits the loads of a net like this one by location, in the first round,
so that no second round has to move the clock buffers again.

The drop with the macro clock buffers moved is 2.36% on VDD, down from 2.75% before the round
(run ``l4_ir_base``), with the worst VDD pin now a first-level clock buffer in the residue column
(``clock_clk_1_1``, 16.5 mV), and 2.37% on VSS. Both rails are within the 2.5% aim by sign-off
itself.

.. image:: route_l4_drop_vdd_cts.png

Closure round with the load-slew repair
---------------------------------------

The round that sign-off now reads (``make closure-l4``, run ``closure_l4_f``, 14 threads, commit
cfc1d0b) is the first round with one repair added ahead of ``repair_design``
(flow/load_slew.tcl, ``CLOSURE_LOAD_SLEW``, on for the derivative only). It reads the extraction's
slew at every load pin of every signal net, and where the wire alone takes the far loads within
the slew margin of the limit (sqrt(load^2 - driver^2) over 240 ps, the limit of 320 ps less the
round's 25%), it splits the loads by location, at the median of the longer side of their box,
into clusters of at most 32 pins and 40 um of half perimeter, each with a BUFx6f of its own at its
centre, driven from the old net. The first round's miss came from the residue store's select net
``u_residue_store/net12394``: a BUFx10 drove its 106 loads, at 110.0 ps at the driver and 292.1 ps
at the far loads on the routed database's extraction. ``repair_design`` put 93 of the loads behind
a BUFx16f beside the driver (``load_slew19228``), which leaves the wire to them as it was, and
timed the new net without its wire: its placement estimate reads 99.9 ps at the far loads, where
the routed net read 330.3 ps at sign-off (both on the first round's database). The wire's part,
270.6 ps, is over the 240 ps, so the new repair splits this net before ``repair_design`` sees it.
It found twelve such nets:

.. code-block:: text

   load slew: u_residue_store/net12354 driver 102.3 ps, loads 352.8 ps, wire 337.6 ps, 104 loads in 4
   load slew: u_residue_store/net12394 driver 110.0 ps, loads 292.1 ps, wire 270.6 ps, 106 loads in 4
   load slew: u_handle_alloc/net14826  driver 142.1 ps, loads 312.8 ps, wire 278.6 ps, 51 loads in 4
   load slew: u_crossbar/net13213      driver 163.6 ps, loads 316.0 ps, wire 270.4 ps, 46 loads in 5
   ...  (eight more, two of them the scan inputs of chains 13 and 14, one load each)
   load slew: 12 nets whose wire is over 240 ps on the extraction split, 41 buffers

The rest of the round is as before:

.. code-block:: text

   closure: 26 macro clock buffers moved beside a supply stack
   closure: 2 buffers above late clock groups upsized
   [INFO RSZ-0038] Inserted 163 buffers in 129 nets.        (slew and capacitance)
   wire slew: 42 drivers over 240 ps on the extraction buffered
   [INFO RSZ-0032] Inserted 1 hold buffers.
   setup: -29.2 ps on 103 endpoints -> +15.1 ps, 28 cells resized, 1 cloned, 13 pin swaps
   closure: 304 cells added, resized or moved
   detailed route: 12,067 / 982 / 565 / 23 / 13 / 13 / 0, 21 min, peak 22.7 GB

On the flow's extraction of the routed round no input pin reads over 280 ps at SS, and sign-off's
electrical check passes (run ``signoff_l4_quick``, ``--only slack,electrical``). Setup, though,
came out at -0.82 ps at SS, on the path of the first round's worst endpoint
(``g_lane[1].u_lane/r5_valid_q`` to ``u_intake/return_count_q[1]``), with sign-off and the flow's
extraction reading the same figure: the round's 15 ps of setup margin was again used up by the
routing of its own changes, since its repairs time new nets without wires.

Timing ECO
----------

The last setup miss is fixed on the routed database by threshold voltage alone (``make vt-l4``,
run ``vt_l4``, flow/vt_round.tcl and flow/vt_swap.tcl): a cell of another threshold voltage has the
same outline and pins in this kit, so nothing moves and no wire changes. The stage reads the
closure round's database and the flow's extraction of it, takes the worst setup path under a
10 ps margin, swaps its combinational cell with the largest stage delay one step faster (RVT to
LVT, LVT to SLVT; flops, clock tree cells and clock gates keep theirs), undoes a swap that lowers
the worst hold slack below 5 ps or below where it stood, and times the path again.
``repair_timing -sequence vt_swap`` was tried for this first and stopped with a segmentation fault
on this database.

.. code-block:: text

   worst slack max -0.82  (flow's extraction, SS)
   vt swap: rebuffer17314 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (endpoint u_intake/return_count_q[1] at -0.82 ps)
   vt swap: u_order_tracker/_2869_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L (endpoint g_lane[3] stage gate 137 at 7.32 ps)
   vt swap: nothing left to swap on the path to g_lane[3].u_lane/u_stage_gate.u_cell_129/ENA at 7.38 ps
   vt swap: 2 cells made faster, 0 swaps undone for hold
   worst slack max 7.38

The path that stops it is a lane 3 stage gate's enable, whose combinational cells are all SLVT
already. The stage writes 6_1_fill.odb of its own flow variant (``vt``), from which the flow writes
the final database, extraction and GDS that sign-off, the views and the own checks read.

Sign-off
--------

``make signoff-l4`` in the working build (run ``signoff_l4_h``, commit 2bee0d8) wrote the views
from the timing ECO's database, then ran ``signoff run signoff/mcs_l4.toml -j 8 --record`` (55
minutes), which gave SIGNOFF PASS with 29 checks passed and frozen, antenna, levels, faults and
record not applicable, and wrote the ``mcs_l4`` rows of runs/signoff.csv:

.. code-block:: text

   PASS  electrical   slew/func/SS 0 pins over; worst g_lane[1].u_lane/_05622_/A 0.2494 ns (at most 0.32)
   PASS  slack        setup/func/SS +7.4 ps, g_lane[0].u_lane/r5_valid_q to g_lane[3] stage gate 129 ENA
                      hold/shift/FF +4.7 ps, scan_in[17] to g_egress[12].u_queue/slot[5].payload[20] SI
   PASS  ir           drop/VDD 2.3503 % at clock_clk_1_1, drop/VSS 2.3664 % at a bitmap 1 macro (at most 3)
   PASS  power        143.4 mW on the run test=workload, mode func, corner TT
   PASS  drc          ran 258 rules on 114 of the die's 567 windows; 90,724 markers in 19 stock rules
   PASS  equiv        11082 of 11082 registers' next states proved equal to the synthesised netlist
   PASS  rebuilt      5 of 5 (the views under handoff/l4)
   PASS  mutants      27 of 30 caught, control 15 of 20
   PASS  goals        7710 copies per 1000 cycles, first copy 8, die area 54302 um2
   SIGNOFF PASS mcs_l4: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its first invocation (run ``signoff_l4_g``) was stopped by hand 20 minutes in, when ``rebuilt``
failed on all five views: the views under handoff/l4 were still the first round's, and ``make
handoff-update-l4`` had not been run. It recorded nothing.

Own checks on the first round
-----------------------------

The own checks ran on the first round's final database (``make l4-checks``, run ``checks_l4_r1``)
and all passed:

.. code-block:: text

   PASS no banned instance                                  (scripts/check_banned.py, kit update)
   PASS xcheck: 0 misses over 54 control outputs            (RTL at four lanes, and the netlist)
   PASS slvt share 23.7% of 74752 cells (limit 28%)
   PASS insertion delay 335.3 ps (limit 350 ps)
   PASS skew 61.6 ps over 11017 sinks (limit 80 ps)
   port registers: 1490, mean 301.0 ps, from -25.9 to +20.0 ps of it
   reg_clk: insertion delay 100.2 ps, skew 19.4 ps over 91 sinks
   chains: 32 of 32 scan ports, 11076 scan flops, longest 366
   PASS scan flush: 0 of 32 chains wrong
   PASS floorplan check 8 of 8 and the power sources (on the placed database)

Own checks on the signed-off database
-------------------------------------

``make l4-checks``, within ``make signoff-l4`` (run ``checks_l4_h``), on the timing ECO's final
database, all passed:

.. code-block:: text

   PASS no banned instance                                  (scripts/check_banned.py, kit update)
   PASS floorplan check 8 of 8 and the power sources (VDD 80, VSS 90 points, on the placed database)
   PASS xcheck: 0 misses over 54 control outputs            (RTL at four lanes, and the netlist)
   PASS slvt share 23.7% of 74781 cells (limit 28%)
   PASS insertion delay 335.4 ps (limit 350 ps)
   PASS skew 61.6 ps over 11017 sinks (limit 80 ps)
   port registers: 1490, mean 301.0 ps, from -25.8 to +20.0 ps of it
   reg_clk: insertion delay 100.2 ps, skew 19.4 ps over 91 sinks
   chains: 32 of 32 scan ports, 11076 scan flops, longest 366
   PASS scan flush: 0 of 32 chains wrong

Fresh clone
-----------

``make signoff-l4`` from a fresh clone of 0007985 with no build/ and an empty ``HOME`` (run
``fresh_l4``, 3 h 02 min beside ``make signoff`` of the released levels in another clone) rebuilt
the derivative: global route 1,145,190 um and its repair as above; the closure round took the same
steps (12 nets and 41 buffers of load-slew repair, 163 buffers in 129 nets, 304 cells), but its
detailed route began from 8,761 violations (8,761 / 661 / 403 / 16 / 13 / 13 / 0) against the
working build's 12,067, and the timing ECO took setup from -1.09 to +7.16 ps. The cause of the
working build's different start was not traced. Its sign-off run passed 28 checks and failed
``rebuilt`` on one entry of the committed SS view (``ret_desc[3]`` setup constraint -108.73 against
-109.90 ps), since the committed views were the working build's; the own checks all passed
(insertion 335.3 ps, skew 61.5 ps, port registers mean 301.0 ps, SLVT 23.7% of 74,781 cells, 32
chains flushed, longest 366, xcheck 0 misses, no banned instance, floorplan 8 of 8), and the drc
draws (seeds 1 to 3) passed, covering 255 of the 567 windows with the sign-off draw (45.0%).

With that build's views committed (9c60171), on the same build:

.. code-block:: text

   signoff_l4_i  signoff run signoff/mcs_l4.toml -j 7 --record   SIGNOFF PASS, 29 passed
                 setup/func/SS +7.2 ps  g_lane[0] r5_valid_q to g_lane[3] stage gate 129 ENA
                 hold/shift/FF +5.2 ps; slew 255.7 ps at g_lane[0] stage gate 277 SE
                 drop VDD 2.36% VSS 2.37%; power 143.4 mW; runs/signoff.csv unchanged
   release_l4    signoff run signoff/mcs_l4.toml -j 7 --release  SIGNOFF PASS, 30 passed

Release 1.1
-----------

Two fresh clones of 6a1afc9, with no build/ and an empty ``HOME``, ran side by side at nice 2:
``make signoff-l4`` in one (run ``release11_l4``) and ``make signoff`` in the other (run
``release11_released``). Both ended with exit 0 and left their checkouts unchanged (``git status``
clean, so runs/signoff.csv was unchanged by every ``--record`` run):

.. code-block:: text

   release11_l4        make signoff-l4   exit 0   3 h 15 min 52 s   peak 22.8 GB
     SIGNOFF PASS mcs_l4: 29 passed (rebuilt 5 of 5: LEF, Liberty at SS, TT, FF and pin order equal
                          to the committed ones); not applicable: frozen, antenna, levels, faults, record
     setup +7.155 ps, hold +5.154 ps, drop VDD 2.36% VSS 2.37%, power 143.42 mW, wire 982,544.7 um
     own checks: insertion 335.3 ps, skew 61.5 ps over 11017 sinks, SLVT 23.7% of 74781 cells,
                 32 chains flushed (longest 366), xcheck 0 misses, no banned instance,
                 floorplan 8 of 8, power sources VDD 80, VSS 90 points
     drc draws, seeds 1 to 3: PASS; with the sign-off draw 255 of 567 windows (45.0%)
   release11_released  make signoff      exit 0   2 h 45 min 56 s   peak 20.3 GB
     SIGNOFF PASS mcs: 28 passed     setup +16.9 ps, hold +5.0 ps, drop 2.90%, 138.17 mW
     SIGNOFF PASS mcs_eco: 30 passed setup +6.5 ps,  hold +5.9 ps, drop 2.90%, 138.70 mW
     own checks all passing (mcs_eco insertion 322.8 ps, skew 54.5 ps, SLVT 25.7%)

The derivative's flow thus repeated from one fresh clone (``fresh_l4`` at 0007985) to another
(``release11_l4`` at 6a1afc9, whose flow inputs are the same): the same slacks, power, drop and wire
length, and views equal byte for byte. The closure round's detailed route began from 12,115
violations here (12,115 / 1,014 / 555 / 23 / 13 / 13 / 0) where ``fresh_l4``'s log read 8,761, yet
both ended on the same routed result, so the first iteration's count does not show a different
start, and the working build's different closure route (982,521 um, +7.4 ps) is still not
explained by it. Its cause was not traced; the released figures are the fresh builds'.

The release runs in the same clones:

.. code-block:: text

   release11_rel_l4   signoff run signoff/mcs_l4.toml --release -j 7   SIGNOFF PASS, 30 passed, 27 min 38 s
   release11_rel_eco  signoff run signoff/mcs_eco.toml --release -j 7  SIGNOFF PASS, 31 passed, 24 min 41 s
   release11_rel_mcs  signoff run signoff/mcs.toml --release -j 7      SIGNOFF PASS, 29 passed, 23 min 44 s

Each ``record`` check passed 21 of 21, and neither checkout changed. A pair started earlier at
9c60171 had been stopped after 4 minutes (``fresh_l4_b``), since that session could not see it end.

Release 1.1 did not repeat
--------------------------

A third fresh clone of 6a1afc9 (run ``release11_l4_min``: no build/, an empty ``HOME``, only
``PATH``, ``HOME``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TERM`` set, nice 2, beside ``make signoff``
in a fourth clone) ended ``make signoff-l4`` with exit 2 after 2 h 54 min:

.. code-block:: text

   SIGNOFF FAIL mcs_l4 (not signed off): 28 passed; failed: rebuilt
   fail handoff/l4/mcs_ss.lib: 1 entries differ from build/handoff_l4/mcs_ss.lib:
        mcs/bus/ret_desc[3]/timing/rise_constraint/values (-109.89606 against -108.72217)
   --record changed runs/signoff.csv: setup 0.007387 ns (committed 0.007155),
        hold 0.004617 ns (0.005154), wire 982,538 um (982,545)

Synthesis, the base route (55,692 / 16,100 / 14,924 / 870 / 39 / 7 / 4 / 4 / 0) and the counts of
the closure round's repairs (12 load-slew nets and 41 buffers, 163 buffers in 129 nets, 304 cells,
271 net pins and 342 scan enable nets unrouted) were as recorded; the round's detailed route began
from 12,037 violations and the timing ECO took setup from -0.63 to +7.39 ps with one swap. With the
working build (982,521 um, +7.4 ps) and ``fresh_l4`` and ``release11_l4`` (982,545 um, +7.155 ps),
the same inputs had given three routed results in four builds.

The repeat test
~~~~~~~~~~~~~~~

The closure round now writes its state after each step where ``CLOSURE_DIGEST=1`` is set, which
the derivative's settings do (flow/closure_digest.tcl): the cells (name, master, location,
orientation, status) after loading, the clock rail step, the clock upsizing, the load-slew repair,
``repair_design`` with the wire-slew repair, the timing repairs and the legalization; the signal
nets (pins, and whether wired) after the repairs, after the incremental global route and at the
detailed route's input; the global route's guides (``write_guides``); and the MD5 sum of the routed
DEF. ``make repeat-l4 REPEAT=name`` runs the round and the timing ECO again from the build's routed
input in variants ``closure_name`` and ``vt_name``, and scripts/closure_compare.py names the first
step whose state differs between two rounds and compares the final database byte for byte, the
netlist, the extraction (without its date line) and the GDS (with the time stamps of its headers
zeroed). It fails on its bad case in ``make eco-selftest``.

The derivative's routed input was built again at 3f523dc (``make final-l4``, run ``final_l4_r``,
14 threads): the base route cleared 55,692 / 16,100 / 14,924 / 870 / 39 / 7 / 4 / 4 / 0 violations,
as in every earlier build, and its 6_1_fill.odb has SHA-1 d90bf804. Two rounds from it at 14
threads, ``closure_l4_r0`` (``make handoff-l4``) and ``closure_l4_r1`` (``make repeat-l4
REPEAT=r1``), gave the same state at every step and the same final files:

.. code-block:: text

   scripts/closure_compare.py closure closure_r1
   equal  digest 00_loaded ... 08_route_input, 07_global_route_guides, 09_detailed_route
   equal  view 6_1_fill.odb aa0ad483042e940b4afe15e444da9498
   equal  view 6_final.v 46a0ec5a804ad7da6ef4f3aa21a2b513
   equal  view 6_final.spef 449aefe54e8cbe055e395cf350ebd2ab
   equal  view 6_final.gds a674a8c5bb15eff30fb80f774398e36f
   PASS rounds equal
   scripts/closure_compare.py vt vt_r1
   equal  view 6_final.odb 0d88f84aea44fcca631b5ef6af9682fa
   equal  view 6_final.v c34121dba7d6c61d8f388c17532d355e
   equal  view 6_final.spef 4273ab1305bd642b32038a712ed4fa10
   equal  view 6_final.gds 2229c0c5e05e672a54da86bf0c609f36
   PASS rounds equal

So within one session's surroundings the round, its incremental global route and its detailed
route at 14 threads repeat exactly; the first-iteration counts were the same in both (12,048 /
999 / 558 / 23 / 13 / 13 / 0). The difference between builds came from something that the
surroundings of the session change.

Cause: the clock rail step took the buffers in the order of their handles' text
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's round first moves its 26 macro clock buffers beside supply stacks
(flow/closure_clock_rails.tcl), each buffer claiming the nearest stack whose rails no earlier
buffer holds, so the order in which they are taken decides where each lands. Up to 6a1afc9 the
order was ``lsort -unique`` over the buffers' database handles. A handle's text holds the object's
memory address, its low byte first (``_d032131461550000_p_odb__dbDatabase``), so the order followed
the addresses at which the database was loaded. Those depend on the heap as the session found it:
Tcl copies the process environment into its ``env`` array before the database is read, so the size
of the environment shifts every object's address, and the randomized address space layout changes
the rest.

scripts/clock_rails_env.sh runs the step alone (scripts/clock_rails_order.tcl) on the routed input
``d90bf804`` in 17 sessions whose environments differ only in the length of one padding variable,
then in three sessions with the address space layout fixed (``setarch -R``), and prints MD5 sums of
the order and of the moves (runs/clock_rails_env_6a1afc9.txt and runs/clock_rails_env_fixed.txt,
written by it):

.. code-block:: text

   the step of 6a1afc9 (run clock_rails_env_old)
   pad0   761a97eb   pad8   761a97eb   pad16  5994de0c   pad24  5994de0c   pad32  5994de0c
   pad40  5994de0c   pad48  a2525027   pad56  a2525027   ...   pad104 a2525027
   pad112 77c9eee1   pad120 77c9eee1   pad128 77c9eee1
   fixed1 761a97eb   fixed2 761a97eb   fixed3 761a97eb
   FAIL clock rails: 4 different moves in 20 sessions
   the step in the order of the buffers' names (run clock_rails_env_new)
   every session 4ef514b3
   PASS clock rails: the same moves in all 20 sessions

With the step of 6a1afc9 the same input gave four different placements of the macro clock buffers
in 20 sessions, chosen by the size of the environment and, among sessions with the same
environment, by the layout; with the layout fixed, one environment gave one result three times.
Earlier sessions of the same probe, started from other shells, gave a fifth placement
(``fdb7efc1``). Every later step of the round reads those locations, so each placement leads to its
own legalization, route and timing ECO. This is consistent with the record, though the earlier
builds' environments were not kept to replay: the minimal environment of ``release11_l4_min``
differs in size from the launch environment of ``fresh_l4`` and ``release11_l4``, which were
started by the same command and gave the same result, and the working build ran from an
interactive shell with an environment of its own.

The round itself shows the same. The round with the clock rail step of 6a1afc9 was started twice
on the same input, from the same command with one padding variable of 0 and of 112 characters in
its environment, and stopped after its clock upsizing step (runs ``closure_l4_old_pad0`` and
``closure_l4_old_pad112``, ``make repeat-l4`` with the old step's file given as
``CLOSURE_CLOCK_RAILS_TCL``). scripts/closure_compare.py names the clock rail step as the first
that differs:

.. code-block:: text

   equal  digest 00_loaded
   FAIL digest 01_clock_rails: 14 lines only in the first, 14 only in the second
     first:  cell clock_leaf_126 BUFx12f_ASAP7_75t_L 32814 63450 R0 PLACED
     first:  cell clock_leaf_127 BUFx12f_ASAP7_75t_L 32814 64530 MX PLACED
     second: cell clock_leaf_126 BUFx12f_ASAP7_75t_L 32814 64260 R0 PLACED
     second: cell clock_leaf_127 BUFx12f_ASAP7_75t_L 32814 64800 MX PLACED
   FAIL digest 02_clock_upsize: 14 lines only in the first, 14 only in the second
   first differing step: 01_clock_rails

Fourteen of the 26 buffers landed on other rows on the strength of the environment alone.

The three classes that the first look suggested were each tested:

- Address-keyed iteration in the incremental global or detailed route: the guides and the routed
  DEF were equal in two rounds from one input (above), and the round repeats in sessions of
  different environments once the clock rail step is fixed (below); the only address-keyed order
  found is the project's own.
- Thread scheduling in the detailed route: the rounds at 14 threads repeat exactly once their input
  is the same, so a run at one thread was not needed to separate it.
- The environment: a cause, through the addresses, as above.

The first-iteration counts quoted earlier (8,761 for ``fresh_l4``, 12,115 for ``release11_l4``,
which ended on the same result) were probably two different lines of the same iteration: the
detailed route prints a last progress line and then the iteration's total, 8,786 and 12,048 in
``closure_l4_r1``. The logs of those builds are not kept, so this is an inference.

Fix
~~~

flow/closure_clock_rails.tcl now takes the buffers in the order of their names (``lsort
-dictionary -unique`` of names), and prints each move. No other handle of the database is sorted or
iterated as a key in the flow's scripts (searched: ``lsort``, ``dict for``, ``array names`` and
arrays indexed by handles in flow/ and eco/; the handle-keyed arrays of the scan stitch are only
looked up). The name order places the 26 buffers in a way of its own (``4ef514b3``, none of the five), the
same in every session; the released levels do not run this step (``CLOSURE_CLOCK_RAILS`` is set by the
derivative's flow only).

The round with the fix, on the input above (``closure_l4_r0``, identical in ``closure_l4_r1``):

.. code-block:: text

   closure: clock_leaf_126 (31.752,64.260) -> (32.814,64.260)      ... 26 buffers moved
   closure: 2 buffers above late clock groups upsized
   load slew: 12 nets whose wire is over 240 ps on the extraction split, 41 buffers
   [INFO RSZ-0038] Inserted 163 buffers in 129 nets.
   wire slew: 42 drivers over 240 ps on the extraction buffered
   [INFO RSZ-0032] Inserted 1 hold buffers.
   closure: 304 cells added, resized or moved
   closure: wires of 271 net pins destroyed
   closure: wires of 342 scan enable nets destroyed
   detailed route: 12,048 / 999 / 558 / 23 / 13 / 13 / 0, 982,538 um
   worst slack max -0.63 (flow's extraction, SS)
   vt swap: rebuffer17314 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   vt swap: u_order_tracker/_2869_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L
   vt swap: nothing left to swap on the path to g_lane[3].u_lane/u_stage_gate.u_cell_129/ENA at 7.57 ps

The released levels
~~~~~~~~~~~~~~~~~~~

The released levels do not run the clock rail step, and their round has repeated in every clean
build. The same repeat test on them: ``make signoff`` from a fresh clone of 3f523dc (run
``released_repeat``, exit 0 in 2 h 55 min, SIGNOFF PASS ``mcs`` with 28 checks and ``mcs_eco`` with
30, every own check passing, runs/signoff.csv unchanged by both ``--record`` runs), then two more
rounds of ``mcs`` from its routed input with the step digests on (``make repeat-round REPEAT=r1``
and ``r2`` with ``FLOW_BUILD`` set to that build, runs ``released_round_r1`` and
``released_round_r2``):

.. code-block:: text

   detailed route, each of the three rounds: 8,896 / 878 / 533 / 26 / 9 / 9 / 0
   scripts/closure_compare.py closure_r1 closure_r2: every step equal, PASS rounds equal
   scripts/closure_compare.py closure closure_r2 (the build's own round, without digests):
   equal  view 6_1_fill.odb 005a98b94e529d2114611dedbc0c7c46
   equal  view 6_final.v 654e15baf6f2d8f203231eff0464720f
   equal  view 6_final.spef 94c5b0198d34e928ce6c0780edad4c09
   equal  view 6_final.gds e071208c96b7c263d1dd5a3682cc306a

The released round repeats, with and without the step digests, so release 1.0 needs no new
release; its figures are unchanged.

Sign-off with the fix
~~~~~~~~~~~~~~~~~~~~~

``make handoff-l4`` wrote the views from ``closure_l4_r0``'s timing ECO, ``make handoff-update-l4``
copied them into handoff/l4 (the LEF and the pin order are unchanged; the three Liberty views
differ in their timing values), and ``make signoff-l4`` on the same build (run ``signoff_l4_j``,
commit 23f2434 with those views in the work tree, ``-j 8``, 39 minutes for the sign-off run) gave:

.. code-block:: text

   PASS  rebuilt      5 of 5 (LEF, Liberty at SS, TT and FF, pin order equal to the rebuilt ones)
   PASS  slack        setup/func/SS +7.572 ps, g_lane[0].u_lane/r5_valid_q to g_lane[3] stage gate 129 ENA
                      hold/shift/FF +4.648 ps, scan_in[17] to g_egress[12].u_queue/slot[5].payload[20] SI
   PASS  electrical   slew/func/SS 0 pins over; worst g_lane[1].u_lane/_05622_/A 0.2491 ns (at most 0.32)
   PASS  ir           drop/VDD 2.3629 % at clock_clk_1_1, drop/VSS 2.3666 % at a bitmap 1 macro (at most 3)
   PASS  power        143.4 mW (143.422) on the run test=workload, mode func, corner TT
   PASS  equiv        11082 of 11082 registers' next states proved equal to the synthesised netlist
   PASS  mutants      27 of 30 caught, control 15 of 20
   PASS  goals        7710 copies per 1000 cycles, first copy 8, die area 54302 um2
   SIGNOFF PASS mcs_l4: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` changed four ``mcs_l4`` rows of runs/signoff.csv: setup 0.007572 ns (was 0.007155),
hold 0.004648 ns (0.005154), power 143.422 mW (143.423) and wire 982,539 um (982,545). The own
checks (``make l4-checks`` within it) all passed: no banned instance, floorplan 7 of 7 and the
power sources (VDD 80, VSS 90 points), xcheck 0 misses over 54 control outputs, SLVT 23.7% of
74,781 cells, insertion delay 335.3 ps, skew 61.5 ps over 11,017 sinks, port registers mean
301.0 ps (-25.8 to +19.9 ps of it), 32 chains flushed with the longest at 366 flops. Against the
release 1.1 build the setup margin is 0.4 ps larger and the hold margin 0.5 ps smaller, both on the
same endpoints as before.

A third round, from a clean checkout in the minimal environment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of 54f4f93 (whose flow inputs are those of f6bdccc, the release 1.1.1 commit) in
/work/relA, with no build/, an empty ``HOME`` and only ``PATH``, ``HOME``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TERM`` set, as ``release11_l4_min`` was built, ran ``make signoff-l4`` at nice
2 beside the runs above (run ``release111_a``). Its base route cleared the same 55,692 / 16,100 /
14,924 / 870 / 39 / 7 / 4 / 4 / 0 violations, its routed input is byte-equal to ``final_l4_r``'s
(6_1_fill.odb SHA-1 d90bf804, and the same extraction apart from its date line), and its closure
round and timing ECO equal ``closure_l4_r0``'s at every step and in every view:

.. code-block:: text

   scripts/closure_compare.py closure (final_l4_r's build) closure (release111_a)
   equal  digest 00_loaded ... 09_detailed_route (eleven states)
   equal  view 6_1_fill.odb aa0ad483042e940b4afe15e444da9498
   equal  view 6_final.v 46a0ec5a804ad7da6ef4f3aa21a2b513
   equal  view 6_final.spef 449aefe54e8cbe055e395cf350ebd2ab
   equal  view 6_final.gds a674a8c5bb15eff30fb80f774398e36f
   PASS rounds equal
   scripts/closure_compare.py vt vt (the timing ECOs)
   equal  view 6_final.odb 0d88f84aea44fcca631b5ef6af9682fa
   equal  view 6_final.v c34121dba7d6c61d8f388c17532d355e
   equal  view 6_final.spef 4273ab1305bd642b32038a712ed4fa10
   equal  view 6_final.gds 2229c0c5e05e672a54da86bf0c609f36
   PASS rounds equal

So three closure rounds with their timing ECOs from the same input, two in one build and one in a
clean checkout in another folder and a minimal environment, gave byte-equal final databases.
The views that this clean build wrote (build/handoff_l4: LEF, Liberty at SS, TT and FF, pin order)
are byte-equal to the ones committed in f6bdccc, which came from ``closure_l4_r0``. Its own
``signoff run --record`` reads the views of its checkout, 54f4f93's (release 1.1's), so its
``rebuilt`` cannot pass there; it was stopped by hand early in that run, and no sign-off figure
of this build is reported. Release 1.1.1's own fresh-clone builds (two of f6bdccc
by ``make signoff-l4``, one in this minimal environment, ``make signoff`` of the same commit, and
``--release`` at the three levels) have not run.

Release 1.1.1 from fresh clones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three fresh clones of f6bdccc with no build/ and an empty ``HOME``, at nice 2 on 15 cores:
``make signoff-l4`` in the minimal environment (run ``release111_l4_min``), ``make signoff``
(``release111_released``) started beside it, and ``make signoff-l4`` in this shell's environment
(``release111_l4``) started 51 minutes later so that the derivative's two base routes did not
overlap. Three detailed routes still overlapped at times; memory and swap peaked near 80 GB.

- ``release111_l4_min``: exit 0 in 3 h 37 min, peak 20.3 GB. Base route 55,692 / ... / 0
  (6_1_fill.odb SHA-1 d90bf804), closure round equal to ``closure_l4_r0``'s at every step and in
  every view, timing ECO 6_final.odb MD5 0d88f84a, views byte-equal to the committed ones. SIGNOFF
  PASS ``mcs_l4``, 29 checks, ``rebuilt`` 5 of 5, every own check passing, drc draws 254 of 567
  windows, checkout unchanged. Every figure of the report equals ``signoff_l4_j``'s but two that are
  not recorded: the mutant check set control mutant 109 aside by its rule and redrew (16 of 20,
  against 15 of 20), and the tests named as catching each mutant differ.
- ``release111_released``: exit 0 in 3 h 45 min, peak 20.0 GB, SIGNOFF PASS ``mcs`` (28) and
  ``mcs_eco`` (30), every own check passing, checkout unchanged. The ECO ran twice: the background
  sign-off of ``mcs`` entered the flow's stages again, whose first step re-dates every file of the
  flow build, just after the foreground copied the closure round's database into the ECO, so the
  copy was older than its source and ``make signoff-eco`` redid the ECO. The second ECO's views
  rebuilt equal to the committed ones.
- ``release111_l4``: base route, closure round and timing ECO byte-equal to the above
  (``scripts/closure_compare.py`` PASS for both), views written. Its sign-off run, and the three
  ``--release`` runs started in the other clones, stopped at about 10:09 on "No space left on
  device": two extra swap files (44 GB) and three build folders had filled the disk. No verdict.

Still to run: the second clone's sign-off (``make signoff-l4`` again from a fresh clone) and
``signoff run --release`` at the three levels.
