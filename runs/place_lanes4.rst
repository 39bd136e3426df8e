Run place_lanes4: first placement
=================================

The first placement of ``mcs`` ran the whole flow from synthesis to detailed
placement at LANES = 4, on the RTL as first delivered. Timing is read at the
slow corner on placement parasitics, with ideal clocks, 5% derates, 10% on
the macros, the scan flops and the RTL clock gates in place. No timing
repair runs at this stage, only the resizer's slew and capacitance repair.

Results
-------

=============================== ==================
figure                          value
=============================== ==================
die                             202.716 x 263.520 um
utilization (cells and macros)  47.3%
cells                           68,470
cell area                       10,066 um2
SLVT share                      26.4%
WNS, all paths                  -3057.1 ps
WNS, clk group                  -121.7 ps
WNS, register to register       -9.1 ps
TNS                             -3421 ps
global route overflow           0 (22.6% of resources)
=============================== ==================

The worst path is not a design path::

  Startpoint: test_mode (input port clocked by clk)
  Endpoint: reg_ack (output port clocked by reg_clk)
                              -3057.1   slack (VIOLATED)

The flow leaves ``test_mode`` free so that shift paths get hold repair. The
test-mode reset bypass then carries ``test_mode`` to ``reg_ack``, and that
path falls under the 1111 ps bound between the clocks with 4 ns of output
delay behind it. The functional SDC cuts ``reg_rst_n`` to ``reg_ack`` for the
same reason but not ``test_mode``. The same bypass gives ``test_mode`` to
``egr14_valid`` at -15.0 ps.

Design paths
------------

Three structures set the slack of the design itself. Each was written up for
the RTL with its cause and a proposed fix.

=========================================================== ========= ======
path                                                        slack ps  levels
=========================================================== ========= ======
``ret_desc`` to ``u_intake.malformed_events_q``             -121.7    13
context queue count to lane issue slot (reserve loop)       -9.1      23
stage-5 stall to group table ``addr_in`` (64 pins)          +12.1     21
=========================================================== ========= ======

The return port's reserved-bit check is counted from the unregistered port,
so 610 ps of input delay, an OR tree at the east pins, 80 ps of wire across
the die and a five-input count meet in one cycle. The return entry already
holds the flag one cycle later. The reserve loop runs through four units
(residue store, allocator, tracker, lane) in one cycle. The bank address of a
held pipeline depends on the allocator's stage-5 decision.

Floorplan
---------

The floorplan check passed on aspect, utilization, pin sides, macro
orientation, scan chains and layers, and failed on keep-outs::

  FAIL keep-outs: 18 macros, 0 without a 1.08 um halo [], 9 channel
  blockages, cells inside 0 halos [] and 161 channels

The global placer keeps most cells out of a soft blockage, and detailed
placement ignores it, so 161 logic cells (lane stage-2 address flops among
them, drawn to the macro pins) ended inside channels or their mouths. The
runs recorded in ``place_lanes3`` settle how the mouths are kept clear.

Not checked
-----------

Hold is not meaningful before the clock tree. The SLVT share will change with
the tree and timing repair. Routing and DRC were not run.
