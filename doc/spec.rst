Specification
=============

Barbacena-MCS is the multicast replication scheduler of a 51.2 Tb/s switch. The switch carries
four instances, one for each quadrant of its 16 ingress pipelines, and every instance feeds all 16
egress pipelines. An instance takes descriptors from its four ingress pipelines and returns from
the recirculation path, looks up each multicast group in a table of 2,048 groups, and issues one
copy to every egress pipeline that the group names. Wide groups are served over up to four
generations through recirculation. The block is a flat ASAP7 design at 900 MHz with about 50,000
standard cells and 18 SRAM macros. Its level is ``mcs`` and its top module is ``mcs``. The level
that takes the late kit update by ECO is ``mcs_eco``.

The ports, formats, fanout plan, registers and the behaviour seen at the ports are defined in the
Interface document. This document describes how the block produces that behaviour, and derives
its sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``mcs_intake``
     - Ingress queues, return queue, lane arbiter, pair admission.
   * - ``mcs_lane`` (LANES instances)
     - Table or residue read select, prune, fold, fanout plan, copy issue.
   * - ``mcs_group_table``
     - Eight group banks, bank address select, register access.
   * - ``mcs_residue_store``
     - Four bitmap banks, two context banks, context write queues.
   * - ``mcs_handle_alloc``
     - Free pairs, commitments, live pending bits, pair grants, stale marking.
   * - ``mcs_order_tracker``
     - Slot counters of the 16 egress queues, updated for all lanes in one cycle, reserve hold.
   * - ``mcs_crossbar``
     - Routes each lane's copies to the write ports of their egress queues.
   * - ``mcs_egress_queue`` (16 instances)
     - Reserved-slot queue with one write port per lane, and the egress output register.
   * - ``mcs_regs``
     - Register port on ``reg_clk`` and its side of the crossing.
   * - ``mcs_control``
     - Configuration, counters, last drop, group write and read staging, in the core domain.
   * - ``mcs_sram_256x128``, ``mcs_sram_128x64``, ``mcs_sram_256x34``
     - Macro wrappers.
   * - ``mcs_clock_gate``, ``mcs_sync``, ``mcs_reset_sync``
     - Clock gate, level synchronizer and reset synchronizer wrappers.

Pipeline
--------

Each cycle the arbiter places up to LANES - 1 descriptors on the descriptor lanes 0 to LANES - 2
and one return on the return lane, which is always lane LANES - 1. A descriptor lane reads the
eight group banks and selects one of them (8:1, 128 bits). The return lane reads the four residue
bitmap banks and selects one (4:1), and reads the context of the return's pair. No lane needs
both paths, because only the return lane ever carries a return, and it never takes a descriptor.

The stages below are counted in cycles after the acceptance of a descriptor. A return is accepted
into a register at the east edge and crosses to the return queue in one more cycle, so each of
its stages comes one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - The descriptor is accepted into its ingress queue.
   * - 1
     - The arbiter assigns a lane and registers the bank and row.
   * - 2
     - Bank read. The macro clock-to-output is 218 ps typical, 240 ps with the 10% derate.
   * - 3
     - Read select of 128 bits and prune, registered.
   * - 4
     - Fold to 16 pipelines, count, and plan copies and halves.
   * - 5
     - Reserve: pair grants, give-back, pending bits, return checks, egress slots for every lane,
       residue writes. The first two copies of each lane are registered.
   * - 6
     - Copies cross to the egress queues and are written into their reserved slots.
   * - 7
     - The filled head slot moves into the egress output register.

A copy is therefore offered at the port from cycle 8, which the latency definition counts as 7
cycles for a descriptor and 8 for a return, against the limit of 9. The stage-4 logic may be
split over two cycles if timing needs it, which still meets the limit with one cycle to spare
for returns.

A lane issues two copies a cycle. A job of three or four copies, which only a threshold of 3 or
4 allows, keeps its lane at the issue stage for a second cycle, and the lane's earlier stages wait
in skid registers.

Intake and arbitration
----------------------

Each ingress queue holds two descriptors, and the arbiter looks at both. It may take both from one
port in one cycle, but never the second before the first. Lanes are filled in the order of
acceptance, so lane order is arrival order within a cycle. A descriptor is placed only when all of
the following hold:

* a descriptor lane is free,
* no other lookup of this cycle uses its group bank (group bits 2:0),
* the bank has no register access pending,
* the free pairs not yet committed cover five pairs for it and for every descriptor placed before
  it in the cycle.

When the head of a port cannot be placed, nothing else from that port is placed in the cycle, so
each port keeps its order. The priority between ports rotates every cycle.

A descriptor with a reserved bit set is counted at acceptance and discarded from its queue
without taking a lane or a pair.

The return queue sits behind the east register. Its ready is registered and does not see the
pop of the same cycle, and a return takes one cycle to cross, so the queue holds four entries.
With fewer, the return port cannot take one return every cycle. The return lane takes the head
of the queue whenever the queue is not empty and the pipeline is not held.

Fanout planning
---------------

Stage 4 applies the fanout plan of the Interface document (section Fanout plan) to the folded
mask. It serves the two lowest pipelines of a split job and builds each half's residue by masking
the job's bitmap with the half's pipelines. The residue of a new descriptor is taken after
pruning, and a return's residue is used as stored. Every job sends at most one copy to a
pipeline, and every half is non-empty except half 1 of a job of three pipelines, which is not
stored.

The pairs that a half of h pipelines can still need are computed as if the threshold were 2,
because a lower threshold never needs fewer pairs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10 10

   * - Pipelines in a half or job
     - 1 to 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 16
   * - Pairs that can still be needed
     - 0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 5

The most is 5, for a job of 16 pipelines: its own pair, two for its halves of 7 and two for
their halves of 3. A fanout of 16 at T = 2 is served by 1, 2, 4 and 2 jobs of at most 16, 7, 3
and 1 pipelines in generations 0 to 3.

Handles and returns
-------------------

A handle is ``{pair[7:0], half}``. The allocator keeps the set of free pairs, the number of those
that are committed, and for each pair two live pending bits. It also keeps, for each live half,
the number of pairs held for it from the table above. Every change of a cycle to these counts, from
all lanes, applies at the end of that cycle.

**Commitment.** The arbiter commits five pairs for each descriptor that it places. The free pairs
not committed (PAIRS bits 24:16) are the only ones it may commit.

**Give-back.** At stage 5 a descriptor's job keeps one pair if it splits, plus the pairs held for
its halves, and gives back the rest of its five. A return's job keeps one pair if it splits, plus
the pairs held for its new halves, and gives back the rest of what was held for its own half.
Because the amounts are computed at T = 2, the kept amount never exceeds what was committed, so
stage 5 never refuses a job and never waits for a pair.

**Grants.** A split job is granted a free pair at stage 5, and the pair leaves both the free set and
the committed count. The bitmap bank of a handle is ``{pair[0], half}``, so at most one even and one
odd pair are granted in a cycle, and then the four banks take one residue write each. The return
lane takes the first grant of the cycle and the descriptor lanes take what remains, in lane order.
When a descriptor lane finds no grant left, that lane and every lane after it, the return lane
included, wait at stage 5 for one cycle, and the earlier stages are held with them. A pair that is
freed in a cycle can be granted from the next cycle on.

**Pending bits.** Both bits of a pair are set as its split creates the halves, only the bit of a
non-empty half. They are checked and cleared at stage 5 only, by the return lane. A pair is free
when both of its bits are clear. The context entry of a pair keeps the halves as created, and is
never updated by returns.

**Stale marking.** When a pair is granted, every return that has read that pair's handle state but
has not passed its stage-5 check is marked stale. That covers the return lane's stages 2 to 4 and a
return held at stage 5 behind a descriptor lane that could not be granted. A return in stage 1 has
not read yet and is not marked. The checks of a return at stage 5 use the pending bits as they
stood at the start of the cycle.

**Return checks.** The return lane checks a return at stage 5 against the causes of the Interface
document (section Handles and returns), with the priority given there: not pending, stale,
pointer mismatch, malformed, does not shrink. A return that passes is planned like a new job from
its residue, with the return's pointer and class and the stored generation. It then clears its
half's pending bit and, when the other bit is clear too, frees the pair.

**Dropped returns.** A drop for not pending, stale or pointer mismatch changes no allocator state,
because the return is not the one that the live half expects and the genuine return can still
arrive. A drop for malformed or does not shrink happens only to a return of a live, current half
with the right pointer. Such a return clears its pending bit, releases the pairs held for its
half, and frees the pair if the other half is done, so no drop loses a pair. Every drop increments
RET_DROP and loads LAST_DROP with the handle and the cause.

**Unreachable drops.** Residues are written only by stage 5, always non-empty and within the limit
of their generation (7, 3 and 1 pipelines in generations 1 to 3), and a generation-3 job never
splits because it holds one pipeline. No port sequence can therefore produce a return that does not
shrink. The check exists against a corrupted store and can only be exercised by forcing the store
in a model or in test mode. A stored generation of 0 cannot occur either, and it would be treated
as a residue that does not shrink.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 7 31 14 14

   * - Store
     - Macro
     - Count
     - Organisation
     - Ports per cycle
     - Demand per cycle
   * - Group table
     - fakeram_256x128 (1RW)
     - 8
     - Bank group[2:0], row group[10:3].
     - One access per bank.
     - 3 reads on different banks.
   * - Residue bitmaps
     - fakeregfile_128x64 (1R1W)
     - 8
     - Four banks of 128 handles, bank ``{pair[0], half}``, row pair[7:1]. Each bank is two macros,
       bits 63:0 and 127:64.
     - One read and one write per bank.
     - 1 read, 1 write.
   * - Residue context
     - fakeram7_256x34 (1RW)
     - 2
     - One entry per pair, bank pair[0], row pair[7:1]. Rows 128 to 255 are unused.
     - One access per bank.
     - 1 read, 0.5 write.

The demand is that of the workload at full rate, with 2.5 new descriptors of fanout 2, 0.5 of
fanout 6 and one return of fanout 2 per cycle at T = 2. A group lookup reads its bank at stage 2. A
register write or read of a group waits until its bank has no lookup in the cycle and then takes
the bank for one cycle, and no lookup is placed on a bank with an access pending, so a lookup reads
the whole old or the whole new bitmap.

A context entry holds the pointer (19 bits), group (11), generation (2) and the halves as created
(2), 34 bits, shared by both halves of a pair. A per-handle entry would need one read and one write
per bank every cycle, which a single-port bank cannot give. A grant writes the context of its pair,
and with one even and one odd grant per cycle each bank takes at most one write. The write waits in
a queue of two per bank while the bank is read by the return lane. A return that reads a pair whose
write is still queued takes the queued data. When a bank's queue is full, the arbiter places no
return whose pair is in that bank, so the write goes ahead in the next cycle.

A copy that carries a handle leaves stage 5 only after the residue of that handle has been
written. A read of a row in the cycle of its write returns the old value, which no return can
observe because the loop takes longer than one cycle.

Every macro has a typical view only. Its timing is derated by 10%, and every figure that rests on
a macro's timing or power is an estimate.

Ordering and the egress side
----------------------------

At stage 5 the order tracker reserves one slot in the queue of every pipeline that a lane's job
sends a copy to, for all lanes in one cycle and in lane order. The copies are written into their
slots at stage 6, two per lane per cycle, in any order. A queue delivers its head only once the
head slot is filled. Copies to one egress pipeline therefore leave in the order of their jobs at
stage 5, which is acceptance order within each interface, across every class. This gives the
ordering rule of the Interface document (section Ordering). The rule is stated per interface and
not across interfaces, because the arbiter may place a return ahead of a descriptor accepted
earlier, and because the copies of a split leave in a later generation.

The lanes and the tracker are connected as follows. ``reserve_take`` marks the lanes that reserve
in the cycle, a prefix of the lanes in lane order. ``reserve_mask`` gives each lane's 16
pipelines. ``reserve_slot`` returns, for lane l and pipeline j, the tail of queue j plus the number
of earlier reserving lanes that also name j, modulo the depth. ``slot_release`` reports a head that
moved to its output register, which frees its slot. The crossbar carries up to two copies a lane a
cycle with their pipeline and slot, and every queue has one write port per lane.

Each egress queue has 8 slots. The tracker's hold is registered. It is raised for cycle c + 1 when
some queue, after the reservations and releases of cycle c, has fewer free slots than the number of
jobs entering stage 5 in cycle c + 1 whose folded mask names that pipeline. Releases of cycle c + 1
are not counted, so no queue can overflow. While the hold is high, no lane reserves and the lanes
and the arbiter wait. The simpler rule, which holds whenever a queue has fewer than LANES free
slots, is safe too, but it holds the workload in about 3% of its cycles and falls below the
throughput limit (see Throughput).

Stalls and backpressure
-----------------------

The block stalls in four places, and none of them loses or reorders anything.

* An ingress queue that cannot place its head keeps its descriptors, and its ready falls when it
  is full.
* A descriptor waits at intake while the uncommitted free pairs do not cover five. Returns never
  wait for pairs, and returns are what frees pairs, so the block cannot deadlock on pairs. With the
  return port stalled, at most 51 trees of fanout 16 can hold pairs, and intake stops until
  returns resume.
* Stage 5 waits for one cycle when the descriptor lanes need more grants than remain in the cycle.
* The reserve hold stops all lanes while an egress queue is short of slots. One egress pipeline
  held not ready therefore stops the whole block after a few cycles. The recirculation path must
  not make an egress pipeline's ready depend on ``ret_ready``, or the two can wait on each other.

Register port and control
-------------------------

``mcs_regs`` registers each access on ``reg_clk`` and raises a request level towards
``mcs_control``, with the write flag, address and data held as register outputs. ``mcs_control``
synchronizes the level with two flops, performs the command once per rising request, and raises an
acknowledge level with the response data held. ``mcs_regs`` synchronizes the acknowledge, pulses
``reg_ack`` with ``reg_rdata`` for one cycle and lowers its request, and ``mcs_control`` lowers
its acknowledge when it sees the request low. ``mcs_regs`` takes no new access until it sees the
acknowledge low. The held data are only sampled while the synchronized request is high, which is
the qualification that makes the crossing safe. Every path between the domains is bounded to one
core period.

All configuration and every counter live in ``mcs_control`` in the core domain, so one copy of each
exists and core events are counted in the cycle they happen. Up to five malformed events, four
accepted descriptors, one return, 16 copies and one drop can occur in a cycle, and every counter
adds its events of the cycle at once. Every command is idempotent, so a command repeated after a
core reset does no harm beyond what the Interface document (section Resets) describes.

Clocks and resets
-----------------

``clk`` runs at 1.111 ns and ``reg_clk`` at 10 ns, asynchronous to it. Each reset is asserted
asynchronously and released by ``mcs_reset_sync`` in its own domain, two flops that the reset clears
asynchronously. Their output, ``port_enable``, forces the domain's handshake outputs low directly
(every ingress and return ready and every egress valid for ``clk``, ``reg_ack`` for ``reg_clk``),
so no port transfers while any flop behind it is still in reset. A registered copy, ``reset``, goes
to every unit, and every unit adds exactly one more register stage before its flops, so all units
of a domain leave reset in the same cycle. Only control state is reset (valid bits, counters,
pointers, pending bits, configuration). Payload registers and the macros are not reset.

The reset behaviour at the ports is given in the Interface document (section Resets). A core reset
alone empties every queue and pipeline, frees every pair and restores the configuration and
counters, while the register domain keeps any request level that it holds. The request is then
performed again after the reset. GROUP_DATA0 to GROUP_DATA3 are not reset, so that a GROUP_CMD write
repeated in this way writes the same bitmap. A register reset alone drops the request level. The core
then lowers its acknowledge, performs nothing more, and keeps every register. ``mcs_regs`` takes a
new access after reset only once it sees the acknowledge low, which is what delays, but never loses,
an access that starts in the first cycle after ``reg_rst_n`` rises. On the core side, the ready
flops rise in the cycle after the units leave reset, within 8 cycles of ``rst_n`` rising, and a
descriptor offered earlier simply waits.

Scan and test mode
------------------

Every flop is a scan flop except the two flops of each reset synchronizer. Scan flops in ASAP7 have
no asynchronous reset, which is why every other flop uses the synchronous reset above. The flops
are stitched after placement into 32 chains of at most 450 flops each, and a chain holds flops of
one clock only. With ``test_mode`` high, each synchronizer output is replaced by its reset pin so
that the tester controls every reset. ``scan_en`` is the test enable of every clock gate, so all
gated flops shift. In the shift mode both clocks run at 10 ns.

Sizing
------

LANES is the sizing parameter, 4 by default, and 3 must also build. A rough count at 4 lanes gives
about 11,000 flops and between 45,000 and 60,000 cells, most of them in the 16 egress queues with
their LANES write ports and in the 128-bit read buses. The first synthesis counts the cells at both
settings, and LANES is set to the one that comes nearest to 50,000. Its record in runs/ gives the
counts.

With four lanes the workload carries three descriptors and one return a cycle at full rate, eight
copies, and the limit is 95% of that, 7,600 copies per 1000 cycles. With three lanes, two
descriptors a cycle feed only two thirds of a return a cycle, because one descriptor in six makes
two returns. The workload can then carry at most 5,333 copies per 1000 cycles, and the limit is
restated as 95% of that, 5,067, rather than 95% of two copies a lane.

Throughput
----------

The reference model (``model/mcs_model.py``) runs the workload at the level of jobs and copies with
a cycle-approximate arbiter. It models the two-entry ingress queues with their registered ready, the
bank rule, pair admission, the return lane, the grant rule, stale marking, the reserve hold and the
egress queues, with every egress ready and returns sent back 24 cycles after their copy leaves. It
leaves out the context write queues and register accesses. The figure is the copies delivered in
20,000 cycles after 2,000 cycles of warm-up.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration
     - Copies per 1000 cycles
     - Limit
   * - Four lanes, hold by the masks of the next jobs
     - 7,753
     - 7,600
   * - Four lanes, hold whenever fewer than LANES slots are free
     - 7,508
     - 7,600
   * - Three lanes, hold by the masks of the next jobs
     - 5,340
     - 5,067

The figures were produced by::

    python3 model/mcs_model.py
    python3 model/mcs_model.py --hold lanes
    python3 model/mcs_model.py --lanes 3

With four lanes and the mask hold, the arbiter places 2.90 descriptors and 0.97 returns a cycle. The
return lane is idle in 2.2% of the cycles, stage 5 waits for grants in 0.5% and the hold is raised
in 0.03%. Most of the loss against eight copies a cycle is bank conflicts among the heads of the
ingress queues. The three-lane figure is slightly above the ceiling because the backlog built up in
the warm-up drains during the window. The tests in ``model/test_model.py`` check the model against
the hand-worked cases of this document (``python3 -m pytest model``).

The testbench measures the figure that signs the block off, in its workload run.

Protocol models
---------------

The handle protocol and the reserve stage were model-checked before their RTL was written. The
models, what they cover, what they leave out and what they found are described in the document
Protocol models.

Floorplan and clocking
----------------------

Data flows from west to east. Descriptors enter at the west edge and copies leave at the east edge,
where the return loop also comes back in.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West band, 20 um
     - Ingress queues and the arbiter, next to the ingress pins.
   * - West column, 25 um
     - Residue store. From north to south, bitmap banks 0 and 1, the two context macros 12 um apart
       from them, and bitmap banks 2 and 3, centred on the core height. The low and high macros of
       each bank face each other across the column, pins inward.
   * - South and north rows
     - Group table banks 0 to 3 on the south edge and 4 to 7 on the north edge, flush with the core
       edge. Each row is two pairs, and each pair faces across a 12 um channel, the western macro
       mirrored (MY) and the eastern one unrotated (R0), with the backs of the two pairs abutted.
   * - Centre band
     - Lanes, allocator and order tracker, between the two rows.
   * - East band, 45 um
     - Egress queues, output registers, the return register and the return queue.
   * - South, centre
     - Register port logic near its pins.

Every macro has its pins on one vertical edge, on M4, so each facing pair shares its channel for
address and read data. A halo of 1.08 um (four rows) keeps cells off every macro, and soft
blockages keep the placer out of the channels and 6 um beyond their mouths, where buffers may still
go at repair.

**Pins.** The ingress ports are on the west edge in port order, ``ing0`` northmost. The egress ports
are on the east edge, ``egr0`` northmost, with the return port between ``egr7`` and ``egr8``.
``clk``, ``rst_n``, the register port and the scan ports are on the south edge, with ``clk`` at
its middle. Pins on the west and east edges are on M4 and M6, and on the south edge on M5 and M7.

**Layers and power.** Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails on every cell row, M5 straps over the macros that reach their M4 supply stripes, and a mesh
of M8 and M9 straps joined to the rails and straps by via stacks. The supply pins are the M9 straps.
The static drop must stay within 3% of the supply on each rail. The macros draw 4 mW for each
256x128, 2 mW for each 128x64 and 1.5 mW for each 256x34, 51 mW together, and the cells draw what
the power run finds from the workload activity. The strap widths and pitches are set in the power
grid script, and the static drop run in runs/ confirms them.

**Clock.** ``clk`` enters at the middle of the south edge. One tree serves every flop and the 26 macro
clock pins (eight table macros, two context macros, and a read and a write clock for each of the
eight register files). The macro clock pins join the tree after the register tree is built, and
insertion is balanced over all of them. Insertion must stay within 350 ps and skew within 80 ps, to
balance with the pipelines on both sides. Clock gates sit at the leaves, one for each group of 16 or
more flops with one enable. ``reg_clk`` has a small tree of its own near the south pins.

**Vt.** Flops and clock gates are LVT, the first Vt named in the kit, so that the kit update's ban of
SLVT sequential cells does not touch them. Logic starts LVT. SLVT may replace it on setup-critical
paths, up to 28% of the cells, and RVT serves for hold buffers and paths with slack to spare.

Sizes and margins
-----------------

The die is 1.3 times as tall as it is wide, and the core follows from it by the core margin m on
every side. The core is sized at 48% starting utilisation of cells and macros, which leaves room for
the wire-bound crossbar and read buses.

The macros take 14,233 um²: eight 256x128 of 16.72 by 84 um (11,236 um²), eight 128x64 of 8.36 by
33.6 um (2,247 um²) and two 256x34 of 8.93 by 42 um (750 um²). Before synthesis the cells are
estimated at 11,000 scan flops of 0.365 um² (SDFHx1) and 39,000 other cells of about 0.10 um², which
gives about 7,900 um². The core area is then (7,900 + 14,233) / 0.48 = 46,100 um². With m = 2 um,
the die width W solves (W - 2m)(1.3 W - 2m) = 46,100, which gives a die of about 192 by 250 um and a
core of about 188 by 246 um.

The bands fit that core. Across it, the west band (20 um), the residue column (25 um), a gap of
5.4 um, the two table pairs (2 × (16.72 + 12 + 16.72) = 90.9 um) and the east band (45 um) take
186 um of the 188. Along it, the two table rows take 168 um, which leaves a centre band of about
74 um between the halos. The residue column is 4 × 33.6 + 42 + 2 × 12 = 200.4 um tall and fits the
core height with 45 um to spare.

The final die and core come from the cell area of the first synthesis, through the same
calculation, and are given in its record in runs/.

**Timing margins.** The core period is 1,111 ps with 35 ps of setup uncertainty. The macro read
takes 240 ps of the bank read stage, which leaves the address distribution and the read bus to the
lanes about 800 ps. The kit update adds 10% to the unit wire capacitance of M1 to M7. A path whose
delay is half wire load slows by about 5%, 55 ps at this period, so the frozen design should close
the long wire paths (crossbar, read buses, return loop) with about 55 ps of setup slack to spare.
