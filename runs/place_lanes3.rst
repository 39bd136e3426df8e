Run place_lanes3: channel mouths and the three-lane placement
=============================================================

This run is the placement baseline at LANES = 3. It settles how logic is kept
out of the macro channels, which took five runs after the first placement,
and how the supply reaches the narrow rows between macros. Timing is read as
in ``place_lanes4``: slow corner, placement parasitics, ideal clocks, 5%
derates, 10% on the macros, scan flops and clock gates in place, no setup
repair.

Channels
--------

The first placement used soft blockages over each channel and its mouth, and
161 logic cells ended inside them. The runs that followed each changed one
thing.

========================== ======================================== ============== ==================================
run                        blockage                                 logic inside   outcome
========================== ======================================== ============== ==================================
place_lanes4               soft, channel and mouth                  161            placed
place_lanes3_hard          hard, channel and mouth                  none           DPL-0034, 31 buffers stranded
place_lanes3_soft          soft, logic moved out after placement    96             placed
place_lanes3_mouths        soft, mouths only, logic moved out 4x    81             placed
place_lanes3_mouths_hard   hard, mouths only                        none           DPL-0033, taps in the blockages
place_lanes3               hard, mouths only, rows cut beneath      0              placed
========================== ======================================== ============== ==================================

Detailed placement ignores soft blockages. Cells moved out of a mouth came
back on the next legalization, because the empty mouth held the nearest free
sites::

  [INFO FLW-0932] 134 logic cells moved out of the channel mouths after legalization
  [INFO FLW-0932] 83 logic cells moved out of the channel mouths after legalization
  [INFO FLW-0932] 82 logic cells moved out of the channel mouths after legalization

A hard blockage over a whole channel fails the other way. Repair puts wire
buffers along the nets that cross the group table rows, over the macros, and
only the channel rows are near enough to take them::

  [INFO DPL-0034] Detailed placement failed on the following 31 instances:
  [INFO DPL-0035]  u_group_table/wire14808

The mouths are now hard blockages, 6 um either side of each channel's
opening, with the rows beneath them cut so that no tap lands inside. The
channels stay open. The placer fills the western channel of each table row,
with ``u_control`` (326 flops) in the south and part of ``u_handle_alloc``
and ``u_residue_store`` in the north, and leaves the eastern channels to
buffers.

Supply
------

The first run with cut rows left VDD unconnected::

  [WARNING PSM-0038] Unconnected shape on net VDD at (31.644um, 34.821um) - (37.692um, 34.839um), layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VDD.

The rows in a residue channel are 6.1 um wide, and with M9 at 10.8 um for
each net no VDD strap crossed them. pdngen's channel repair added M9 pieces
there that reach nothing. The M9 straps are now 0.8 um wide at 4.32 um for
each net, so rows 5 um wide (between the context macros) still meet both
nets, and the table rows start where the residue column's halo ends, which
removes a 3.2 um strip of rows between them. Both supplies pass
``check_power_grid`` on the placed design.

Results
-------

The RTL changed between these runs. The return port's malformed count now
comes from the registered entry, and the bank address no longer waits for the
stage-5 decision (the three findings of ``place_lanes4``).

==================================== ================== ==================
figure                               place_lanes3_soft  place_lanes3
==================================== ================== ==================
WNS, placement parasitics            -109.1 ps          +64.7 ps
TNS                                  -1511 ps           0
WNS, global-route parasitics         -150.3 ps          +36.3 ps
global route overflow                0                  0 (21.1% used)
cells                                59,446             58,581
cell area                            8,916 um2          8,860 um2
utilization (cells and macros)       47.4%              47.2%
SLVT share                           27.8%              26.9%
logic in channel blockages           96                 0
supplies connected                   yes                yes
==================================== ================== ==================

The worst path is now an input port path::

  Startpoint: egr2_ready (input port clocked by clk)
  Endpoint: u_order_tracker/reserve_hold$_SDFF_PP1_
                                64.7   slack (MET)

The floorplan check passes every item. Its keep-out item still reads as open
until its row is taken out of the pending list.

Not checked
-----------

The allocator partly sits in a channel rather than in the centre band, which
costs no timing or overflow here. Hold is not meaningful before the clock tree (the 22 endpoints at -6.8 ps are
ideal-clock figures). The SLVT share is close to the 28% limit and will move
with the tree and timing repair. Routing, DRC and the static drop were not
run, and the M9 pitch has not yet been through the routed design's deck.
