Integration
===========

Barbacena-MCS is the multicast replication scheduler of the switch, placed four times, once for
each quadrant of the 16 ingress pipelines. Each instance takes descriptors from the four ingress
pipelines of its quadrant on its west edge, sends copies to all 16 egress pipelines from its east
edge, and takes returns from the recirculation path on the east edge. It is a hard block with its
own power grid on M8 and M9. The signals at its ports are defined in the Interface document, and
this document gives what chip integration needs around them.

The views and the figures below are those of release 1.3's layouts (run r14, recorded in runs/),
on the RTL with the mends of Design review, rows 29 to 34. The ports, pin order, outline and supply
model are those of the earlier releases.

Views
-----

``make handoff`` writes the views of one routed database into build/handoff. The delivered block is
the ECO level ``mcs_eco``, which has the same ports, outline, pins and macro placement as the frozen
``mcs``, so its database is the one handed off. The LEF, the Liberty models and the pin order are
also committed in handoff/, and sign-off compares the committed files with the ones just built.
The first line of the LEF, the Liberty models, the pin order and the constraints names the database
that they were written from.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - File
     - Kept
     - Contents and use
   * - ``mcs.gds``
     - built
     - The routed layout, for the chip's GDS merge. The kit gives the memory macros no layout, so
       their cells are empty and take the chip's own layout of the memories.
   * - ``mcs.lef``
     - committed
     - The abstract for placement and routing at the chip level: size, pins, and every layer from
       M1 to M9 obstructed over the area that the block's shapes take. The supply pins are the M9
       straps and the M8 straps.
   * - ``mcs_ss.lib``, ``mcs_tt.lib``, ``mcs_ff.lib``
     - committed
     - Timing models at SS, TT and FF, each written with that corner alone and from constraints
       without a driving cell, so that no arc includes the delay of a port driver. Each carries the
       block's clock latency on ``clk`` and ``reg_clk`` as its clock tree path. The models leave out
       the derates of the constraints, the 5% for variation and the further 10% on the memories,
       so the chip must apply its own derate to the block's arcs.
   * - ``mcs_pins.tsv``
     - committed
     - Every signal pin with its direction, edge, place along the edge, layer and position in um.
       West and east pins count from the north end, south pins from the west end.
   * - ``mcs.v``
     - built
     - The routed netlist with the scan chains, without fill and tap cells, for flat timing and
       simulation.
   * - ``mcs_ss.spef``, ``mcs_tt.spef``, ``mcs_ff.spef``
     - built
     - Parasitics of the routed block at each corner, to time ``mcs.v`` in place.
   * - ``mcs.sdc``
     - built
     - The functional constraints for the block's integration. They read on their own, with every
       port budget and exception and its reason, and name the register that stands for each
       clock's mean arrival. make fails unless they resolve to exactly the constraints that the
       block was signed off with.

The shift mode is timed by the block's own shift constraints, which are not part of the hand-off.
The instances that the ECO changed, with their timing before and after, come with the views, as
described in Kit update by ECO.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Functional
     - Shift
     - Relation
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - Core clock, shared with the ingress and egress pipelines.
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``, at most 100 MHz.

The block's clock tree has an insertion delay of at most 350 ps from the ``clk`` pin to its flops
and macros, with at most 80 ps of skew, so that it balances with the pipelines on both sides. The
chip's tree must clock the neighbours' port flops at the mean arrival of ``clk`` at the block's
registers, against which every port budget is counted. On the delivered ECO block (run
r14_eco, recorded in runs/, with the kit update's 10% more wire capacitance), ``clk`` reaches its
sinks at most 328.2 ps after the pin at SS with 54.7 ps of skew, and its 1,442 port registers at a
mean of 277.0 ps, the farthest 23.0 ps earlier; ``reg_clk`` has an insertion delay of
97.0 ps with 17.5 ps of skew. The frozen block before the ECO (run r14_mcs) had
318.3 ps, 50.9 ps and a mean of 270.0 ps. The timing models give the
latency of the delivered block at each corner as the clock tree path of each clock. No port runs
on a divided or forwarded clock.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low and may change
at any time. Each is sampled by a two-flop synchronizer in its own domain, so the port handshakes
follow either edge of ``rst_n`` three ``clk`` edges later and either edge of ``reg_rst_n`` two
``reg_clk`` edges later, and change only just after a rising edge of their clock, during a reset
as at any other time. At power-up the handshake outputs are unknown until the third rising edge
of ``clk`` and the second of ``reg_clk`` with the reset low, and the neighbours must ignore them
until then.

The chip brings the block up in this order:

#. Both clocks run, and ``test_mode`` and ``scan_en`` are low.
#. ``rst_n`` and ``reg_rst_n`` are asserted together for at least 8 cycles of each clock.
#. Both are released, in either order. The ready outputs rise within 8 ``clk`` cycles of the
   release of ``rst_n``.
#. Every group in use is written through the register port, because the group table is not reset.
#. Traffic starts.

A later core reset keeps the group table.

A core reset alone discards every descriptor, return and copy inside the block and frees every pair.
Copies that left before the reset may still come back as returns, which are then dropped and
counted. The recirculation path should therefore be emptied together with a core reset. A reset of
the register port alone leaves the core and its traffic untouched. The full behaviour of each reset
is given in the Interface document, section Resets.

Port budgets
------------

Port delays are counted from the mean arrival of each clock at the block's registers, with a BUFx4
driver and a 10 fF load on every port. The block's side of each budget is what remains of the
period after the outside delay and the setup uncertainty. The minimum outside delay is zero, so
the block meets hold against a neighbour's flop right at the pin. The integration constraints
state these budgets against one named register whose clock arrival is nearest the mean at every
corner.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Outside
     - Inside
     - Block side
   * - ``ing*`` inputs
     - 500 ps
     - 576 ps
     - Pin to the ingress queue flops in the west band.
   * - ``ing*_ready``
     - 500 ps
     - 576 ps
     - Flop to pin.
   * - ``ret_*`` inputs and ``ret_ready``
     - 610 ps
     - 466 ps
     - The return register at the east edge.
   * - ``egr*`` outputs and ``egr*_ready``
     - 445 ps
     - 631 ps
     - The egress output registers at the east edge.
   * - ``reg_*``
     - 4 ns
     - 5.7 ns
     - Register port flops near the south pins, on ``reg_clk``.

Each reset pin is bounded to one core period from the edge of its own clock at the pin, with no
hold check, because it may change at any time. The register handshake between ``reg_clk`` and
``clk`` is bounded the same way. The scan ports carry nothing in functional operation and are not
timed in it. In the shift mode every port has an outside delay of 4 ns on the 10 ns clocks.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Edge
     - Ports
     - Order
   * - West
     - ``ing0`` to ``ing3``
     - ``ing0`` northmost, centred on the edge. Pins on M4.
   * - East
     - ``egr0`` to ``egr15``, ``ret``
     - ``egr0`` northmost, the return port between ``egr7`` and ``egr8``, over the whole edge. Pins
       on M4 and M6.
   * - South
     - ``clk``, ``rst_n``, register port, scan and test ports
     - ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` at the middle and the register port at the
       west end, on M5. Scan pins over the whole edge, on M7.

The pin order file lists every pin in order along its edge, and the abstract is the reference for
the exact shapes.

Scan
----

The block has 32 scan chains, with ``scan_in[31:0]`` and ``scan_out[31:0]``, no chain longer than
450 flops. ``scan_en`` selects shift and is the test enable of every clock gate. ``test_mode`` takes
each reset straight from its pin. Both must be held low in functional operation. Each chain holds
flops of one clock only, so the chains on ``reg_clk`` must be shifted with ``reg_clk`` and the others
with ``clk``. The reset synchronizers, three flops for each reset pin, are the only flops outside the
chains.

Recirculation path
------------------

Every copy whose carries bit is set must come back on the return port, as a return with the copy's
pointer, handle and class unchanged and every reserved bit zero. Copies without the carries bit
must not come back. The delay round the loop may be any number of cycles and need not be fixed.

The block rests on two assumptions about the path. The first is that the path never loses a return
and never duplicates one on its own. A lost return is not detected. Its half stays live, the
pipelines of that half get no copy, and its pair and the pairs held for the half stay taken until
``rst_n``, so that every lost return leaves fewer pairs for new traffic. A duplicate is dropped and
counted in RET_DROP while its pair is free or belongs to another packet. When its pair has been
granted again to a later split of the same packet, however, the duplicate passes as the return of
that split's half. The half's copies then leave at the time of the duplicate, which can break the
order of the flow, and the genuine return is later dropped as not pending.

The second is that a buffer pointer is not reused for a new packet while a duplicate of a return
that carries it can still arrive. Otherwise a duplicate whose pair has been granted to the new
packet passes as the return of the new packet's half, because the block tells trees apart by the
pointer alone. It sends that half's copies with the duplicate's class, and the new packet's own
return of that half is later dropped as not pending. The Interface document (section Where requests
meet) gives every outcome of a duplicate.

The path must return copies in the order in which they left, for the order of each flow to hold
across recirculation. The block then keeps the copies of one flow (one group, class and source
port) in order at each egress pipeline, as long as neither the group nor the threshold is written
while they are in flight. New descriptors of one class also keep their acceptance order across the
four ingress ports. Returned jobs have no order against new descriptors.

The path must be able to hold the returns of every live handle, 506 as derived in the Interface
document (section Handles and returns), without lowering the ready of any egress pipeline. A path
with less room can fill while ``ret_ready`` is low, and it then stops the block for good.

The path may hold ``ret_valid`` low for as long as it needs. The block never waits for a return to
make progress with new descriptors, except that it stops taking descriptors while the pairs that
are free and uncommitted cannot cover another tree. The block can lower ``ret_ready`` whenever one
egress pipeline is not ready, because a full egress queue stops the whole block. The path must
therefore never hold an egress pipeline's ready low while it waits for ``ret_ready``, or the two can
wait on each other forever.

Power
-----

The block's supply pins are its M9 straps, which run north to south over the whole core, and the M8
straps below them, which run east to west. The chip feeds the M9 straps from its bumps.

The supply model of the block takes the chip's bumps as a 16 um pad for each rail every 50 um in
both axes. Counted from the die's lower left corner, the VDD pads are centred at (25 + 50i,
25 + 50j) um and the VSS pads at (50i, 50j) um, so that the VSS array is offset by 25 um in both
axes. Each pad lands on the block's M9 straps of its own net under it. The straps are 1.16 um wide,
with a VDD and a VSS strap in every 4.32 um, so that a pad covers three or four straps of its net.
The M8 straps (0.24 um, three VDD and four VSS in every 4.32 um) carry the current between M9 straps
that no pad covers; each joins the M9 straps of its net through the two-cut via stacks that stand at
every crossing. The sign-off configuration's supply sources are the points on these straps at
each pad's centre (1 um inside a strap's end where a pad on the die's edge overhangs it), written by scripts/power_sources.py from the grid and checked against it by the
floorplan check, so they follow the die and the strap pitch.

The static drop of the block must stay within 3% of the supply on each rail, measured from the
block's M9 supply straps to every cell and macro pin. The drop of the chip's grid up to those straps
adds to it, so the chip must keep its own share within what remains of the chip-level budget. The
block's macros are budgeted as follows, and the cells' power comes from the power run on the
testbench's workload, recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - Macro
     - Count
     - Each
     - Together
   * - fakeram_256x128
     - 8
     - 4 mW
     - 32 mW
   * - fakeregfile_128x64
     - 8
     - 2 mW
     - 16 mW
   * - fakeram7_256x34
     - 2
     - 1.5 mW
     - 3 mW

The macros have typical views only, so their power and timing, and every figure built on them, are
estimates.

Four-lane derivative
--------------------

``mcs_l4`` is the same block with four lookup lanes, built on the kit update. It has the same
ports, pin names, pin edges and pin order as the delivered block, the same macros in the same
arrangement, and the same supply model, on a larger outline. ``make handoff-l4`` writes its views
from its hold ECO, after the clock leaf ECO and the timing ECO on the closure round, into build/handoff_l4, and the LEF, Liberty models and pin order are
committed in handoff/l4, where sign-off compares them with the ones just built, as for the
delivered block. The integration constraints, netlist, GDS and SPEF at each corner are built the
same way and are not committed. The figures below are those of the derivative's signed-off
database for release 1.3 (run r14_l4, sign-off run signoff_r14_l4 and its own checks, recorded
in runs/), whose views are the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mcs_eco``
     - ``mcs_l4``
   * - Outline
     - 197.748 x 257.040 um
     - 204.39 x 265.68 um
   * - Cells at synthesis, scan flops
     - 64,850, 10,394
     - 76,222, 11,076
   * - Signal pins
     - 1,155, on the edges and in the order of the pin order file
     - the same names, edges and order (handoff/l4/mcs_pins.tsv)
   * - ``clk`` insertion delay at SS, skew
     - 328.2 ps, 54.7 ps
     - 342.7 ps, 61.7 ps; port registers at a mean of 288.4 ps, the farthest 27.3 ps earlier; ``reg_clk`` 99.3 ps, 17.9 ps
   * - Power at the workload window, TT
     - 138.1 mW
     - 143.4 mW, of which 116.7 mW in the macros' typical views
   * - Static drop, VDD and VSS
     - 2.43%, 2.92%
     - 2.26%, 2.37%

The derivative's grid differs from the delivered block's in two places. Its M8 straps are
0.40 um wide, and its M9 straps start 0.9 um from the core's west edge rather than 1.0 um, so that
the VDD pad nearest the centre band covers four straps. A pad therefore lands on three or four
straps of its net, as before, at other positions, and the sources of signoff/mcs_l4.toml are
those points. The port budgets, clocks, resets, scan ports and recirculation rules of the
sections above apply unchanged.
