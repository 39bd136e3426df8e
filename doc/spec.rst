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
     - Table or residue read select, prune, fold, fanout plan, stale marking and return checks,
       copy issue.
   * - ``mcs_group_table``
     - Eight group banks, bank address select, register access.
   * - ``mcs_residue_store``
     - Four bitmap banks, two context banks, context write queues.
   * - ``mcs_handle_alloc``
     - Free pairs, commitments and the admission limit, live pending bits, pair grants, reservation
       order and pipeline advance.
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
and one return on the return lane, which is always lane LANES - 1. LANES is 3 (see Sizing), so
the block has two descriptor lanes and the return lane. A descriptor lane reads the eight group
banks and selects one of them (8:1, 128 bits). The return lane reads the four residue bitmap banks
and selects one (4:1), and reads the context of the return's pair. No lane needs both paths,
because only the return lane ever carries a return, and it never takes a descriptor.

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
     - Bank read. The macro clock-to-output is 218 ps typical, 240 ps with the assumed 10% derate
       (see Memories).
   * - 3
     - Read select of 128 bits and prune, registered.
   * - 4
     - Fold to 16 pipelines, count, and plan copies and halves. Return checks. The plan and the
       check result are registered.
   * - 5
     - Reserve: pair grants, give-back, pending bits, egress slots for every lane, residue
       writes. The first two copies of each lane are registered.
   * - 6
     - Copies cross to the egress queues and are written into their reserved slots.
   * - 7
     - The filled head slot moves into the egress output register.

A copy is therefore offered at the port from cycle 8, which the latency definition counts as 7
cycles for a descriptor and 8 for a return, against the limit of 9.

The pipeline moves as a whole, so every stall holds all lanes. It stands still in a cycle in
which a job at stage 5 cannot reserve, and in the first cycle of a group register access that
meets a stage-2 lookup on its bank (see Memories). A lane issues two copies a cycle. A job of
three or four copies, which only a threshold of 3 or 4 allows, keeps its lane busy in the next
cycle, in which no job at stage 5 on that lane or a later one can reserve.

There are no skid registers. The banks read for the stage-2 jobs in every cycle, whether the
pipeline moves or not. A cycle in which the pipeline stands still has read for jobs that stay at
stage 2, so the next cycle reads for the stage-3 jobs again and the pipeline stands still once
more. This re-read is decided from registered state, so the stage-5 decision never reaches a
macro address. A stall of one cycle therefore costs two, and a job of three or four copies holds
all lanes for two cycles. No re-read is needed while stage 2 or stage 3 is empty, except after a
stall in which the return lane's stage-2 read kept a queued context write from its bank (see
Memories).

Intake and arbitration
----------------------

Each ingress queue holds two descriptors, and the arbiter looks at both. It takes the heads in
port order, starting from a port that rotates every cycle in which the pipeline moves, and the
first head on each group bank (group bits 2:0) wins the bank. It then takes at most one second
entry, from a port whose head it placed, when a descriptor lane is left and no head that could be
placed uses that bank. The lanes are filled with the heads in port order and then with the second
entry. A descriptor is placed only in a cycle in which the pipeline moves, and only when all of
the following hold:

* a descriptor lane is free,
* no other descriptor placed in the cycle uses its group bank,
* no group register access takes that bank in the cycle,
* no descriptor of the same class, accepted at an earlier edge on another port, is still queued,
* fewer descriptors than the cycle's admission limit (see Handles and returns) have been placed.

When the head of a port cannot be placed, nothing else from that port is placed in the cycle, so
each port keeps its order.

The class rule keeps the descriptors of one class in acceptance order across the ports, since a
descriptor that waits for its bank could otherwise be passed by one of its class that a later edge
brought to another port. Each of the eight queue entries keeps a flag for every entry of the other
ports that held a descriptor of its class when it was accepted, and the flag clears when that
entry leaves its queue. Entries accepted at the same edge do not hold each other. The flags are
registered, so an entry follows an older one of its class by at least a cycle, and the oldest
entry of each class is never held, so the rule cannot deadlock.

At four lanes the arbiter takes the heads by age instead, oldest first, with the heads of one edge
in the rotating port order, and fills the lanes in that order. Each entry keeps a second set of
flags for every entry of the other ports that was queued when it was accepted, whatever the class,
and these give the age order. The heads are settled in two rounds. The first applies the class
rule above, and the first head of each bank in age order wins it. In the second, a head that is
held back only by older heads of its class may follow them in the same cycle, when every one of
them won a bank in the first round and its own bank is free of every head that the first round let
through. Among such heads the first of each bank in age order wins it. A head that follows takes a
later lane than the heads that it follows, and it cannot take their banks, so they stay placed. A
head never follows one that itself follows. A second entry goes to the last lane used, so it
follows heads only, and the second entry chosen is the one whose head comes first. The age order
wins back the cycles that the class rule costs at four lanes (see Throughput). At three lanes the
class rule costs about 1% and the arbiter keeps the rotating order.

A descriptor with a reserved bit set is counted at acceptance and discarded from its queue
without taking a lane or a pair.

The return queue sits behind the east register. Its ready is registered and does not see the
pop of the same cycle, and a return takes one cycle to cross, so the queue holds four entries.
With fewer, the return port cannot take one return every cycle. The return lane takes the head
of the queue whenever the queue is not empty and the pipeline moves.

Fanout planning
---------------

Stage 4 applies the fanout plan of the Interface document (section Fanout plan) to the folded
mask. It serves the two lowest pipelines of a split job and builds each half's residue by masking
the job's bitmap with the half's pipelines. The residue of a new descriptor is taken after
pruning, and a return's residue is used as stored. Every job sends at most one copy to a
pipeline, and every half is non-empty except half 1 of a job of three pipelines, which is not
stored.

The pairs that a half or job of m pipelines can still need, need(m), are computed as if the
threshold were 2, because a lower threshold never needs fewer pairs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10 10

   * - Pipelines m
     - 1 to 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 16
   * - need(m)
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

A handle is ``{pair[7:0], half}``. The allocator keeps the free pairs, the number of them that are
committed, and two live pending bits for each pair. The commitment of a live half is not stored.
Its return recomputes need(m) from the residue that it reads, with m limited to what its
generation allows. The changes of a cycle to the counts, from all lanes, are registered and
applied in the next cycle.

**Commitment.** The arbiter commits five pairs for each descriptor that it places, and may commit
only free pairs that are not yet committed (PAIRS bits 24:16). Because the counts are a cycle old,
the arbiter works from a limit that assumes the largest placement of the current cycle. The limit
L(c + 1) of cycle c + 1 is computed in cycle c as follows, where U is the uncommitted count with
every change up to cycle c - 1 applied and L(c) is the limit of cycle c::

    L(c + 1) = min(LANES - 1, max(0, floor((U - 5 L(c)) / 5)))

The descriptors placed in cycles c and c + 1 are then covered, although neither placement is
counted yet, and the changes still to be counted only add pairs.

**Give-back.** At stage 5 a descriptor's job keeps one pair if it splits, plus need(m) for each half
of m pipelines, and gives back the rest of its five. A return's job that splits takes its own pair
and the needs of its new halves out of the need(m) of its own half, which they add up to exactly. A
return that completes its half without splitting, dropped or not, gives back need(m). Because the
amounts are computed at T = 2, the kept amount never exceeds what was committed, so stage 5 never
refuses a job and a split always has a committed free pair, although it can wait for a grant.

Once the changes of a cycle are applied, the committed count equals five for every placed
descriptor that has not reserved, plus need(m) for every live half made by a job that has
reserved, less one for every pair granted to a job that has not reserved yet. It never exceeds
the free pairs.

**Grants.** A split job is granted a free pair at stage 5, and the pair leaves both the free set and
the committed count. The bitmap bank of a handle is ``{pair[0], half}``, so at most one even and one
odd pair are granted in a cycle, and then the four banks take one residue write each. The allocator
offers one candidate pair of each parity in a cycle (see below). A parity is ready when it has a
candidate and the context write queue of its bank is not full (see Memories).

The lanes at stage 5 that need a pair and do not hold one yet are served in a fixed order, the
return lane first and then the descriptor lanes from lane 0 up, which at four lanes ends with
lane 2. The first lane in that order takes the first grant and the second lane the second grant.
A third or fourth lane gets no grant in that cycle. A flag chooses the parity of the first grant.
It is even after ``rst_n`` and flips at the end of every cycle in which a lane needs a pair, whether
a grant is made or not, so that both context queues drain at the same rate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Even ready
     - Odd ready
     - Flag
     - First grant
     - Second grant
   * - yes
     - yes
     - even
     - even
     - odd
   * - yes
     - yes
     - odd
     - odd
     - even
   * - yes
     - no
     - either
     - even
     - none
   * - no
     - yes
     - either
     - odd
     - none
   * - no
     - no
     - either
     - none
     - none

Two descriptor splits that reach stage 5 together, with no split on the return lane and both
parities ready, therefore take the candidates of both parities, the lower-numbered lane the one of
the flag's parity. When a lane finds no grant, that lane waits at stage 5 with every lane of a
higher number, the return lane included, and the pipeline stands still. The lanes still without a
pair are served in the next cycle in the same order, from the next candidates.

A lane keeps a grant that it has taken while it waits. Grants are made even in a cycle in which the
reserve hold or a job of three or four copies holds the stage. Giving a grant up while the stage
stands still would deadlock the block. With every odd pair live and only even pairs free, a
splitting return and a splitting descriptor that reach stage 5 together find one grant between them.
The return lane takes it and the descriptor waits. If the return gave its pair back, the next cycle
would make the same grants, and because only the return lane frees pairs, nothing would ever change.
With the grant kept, the descriptor is granted the next even pair in the following cycle. At full
size the state needs at least six free even pairs, one committed to the return's half and five to
the descriptor.

The candidate of each parity is held in a register and chosen a cycle ahead, from the registered
pending bits. It is the lowest-numbered free pair of that parity, leaving out the current candidate
and the pair of that parity granted in the cycle before, whose pending bits are not set yet. A new
candidate is chosen only at the end of a cycle in which the candidate is granted or none is held.
Otherwise the candidate stays, even when a lower-numbered pair of its parity is freed meanwhile.
After ``rst_n`` the candidates are pairs 0 and 1, and while no pair is freed the even pairs are
granted as 0, 2, 4 and so on and the odd pairs as 1, 3, 5 and so on. A freed pair joins no queue
and is found again by its number. A pair that a return frees at stage 5 in cycle c is seen by the
choices from cycle c + 2 on, and it becomes the candidate at the first of them in which it is the
lowest free pair of its parity. It can therefore be granted from cycle c + 3 on, and only once the
candidate held in cycle c + 2, if there is one, has been granted.

**Pending bits.** Both bits of a pair are set at its grant, the bit of half 1 only when half 1 is
non-empty. The return lane reads the bit of its return at stage 4, and a return that completes its
half clears the bit at stage 5. The set and the clear are both registered and reach the flops a
cycle later, which keeps the late grant and completion off the enables of the 512 flops. Until then
the search for the next free pair and the stage-4 check see the set through a bypass, and the
stage-4 check and the other half of the pair see the clear in the same way. A pair is free when both
of its bits are clear. The context entry of a pair keeps the halves as created, and returns never
update it.

**Stale marking.** When a pair is granted, every return on the return lane at stage 2 or 3, or held
at stage 4, whose handle names that pair is marked stale. These returns have read the pair's state
before the grant. A return at stage 1 reads after the grant and is not marked. A return that leaves
stage 4 in the cycle of the grant is not marked either, because its check was made from pending
bits that showed the pair free.

**Return checks.** The return lane checks a return at stage 4 and registers the result for stage 5.
The check of the cycle in which the return leaves stage 4 is the one that counts. It takes the
pending bit as it stood at the start of that cycle, with the completion of the return at stage 5 in
the same cycle applied. The causes are those of the Interface document (section Handles and
returns), with the priority given there: not pending, stale, pointer mismatch, malformed, does not
shrink. A return that passes is planned like a new job from its residue, with the return's pointer
and class and the stored generation. At stage 5 it clears its half's pending bit and, when the
other bit is clear too, frees the pair. A dropped return finishes at stage 5 without waiting. A
return that passed holds a live half whose pair cannot be granted while it waits, so no check is
repeated at stage 5.

**Dropped returns.** A drop for not pending, stale or pointer mismatch changes no allocator state,
because the return is not the one that the live half expects and the genuine return can still
arrive. A drop for malformed or does not shrink happens only to a return of a live, current half
with the right pointer. Such a return clears its pending bit, gives back need(m), and frees the pair
if the other half is done, so no drop loses a pair. Every drop increments RET_DROP and loads
LAST_DROP with the handle and the cause.

**Lost and repeated returns.** Returns may come back in any order and after any delay. A lost return
is not detected. Its half stays live, the pipelines of its residue get no copy, and its pair and
the commitment of the half stay taken until ``rst_n``. A repeated return is dropped while its half
is not live, but it can pass its checks against a new tree, as described below. The block
therefore relies on a recirculation path that never loses a return and does not duplicate one on
its own (see the Integration document, section Recirculation path).

**Checks against a new tree.** A return that reads its pair after a grant is checked against the new
tree. Only the pointer tells the trees apart. A duplicate whose pair went to a tree with the same
pointer, for example a later split of the same packet, therefore passes as the return of the new
tree's half, sends that half's copies, and the genuine return of that half is later dropped as not
pending. For the same reason a buffer pointer must not be reused for a new packet while a
duplicate of a return that carries it can still arrive.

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
     - 2 reads on different banks.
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
     - 1 read, 1/2 write.

The demand is that of the workload at full rate with three lanes, per cycle 3/2 new descriptors of
fanout 2, 1/2 of fanout 6 and one return of fanout 2, at T = 2. A group lookup reads its bank at
stage 2.

A register write or read of a group takes its bank in the first core cycle of the request. The
arbiter places no descriptor on that bank in that cycle. A stage-2 lookup on the bank is held for
the cycle, which stands the pipeline still and is followed by a re-read, and a stage-3 lookup whose
bank read coincides with the access reads its bank again before it moves. An access that meets a
lookup on its bank therefore holds the lookup pipeline for one or two cycles. Every lookup reads the
whole old or the whole new bitmap, and a lookup placed after the access reads the new one.

A context entry holds the pointer (19 bits), group (11), generation (2) and the halves as created
(2), 34 bits, shared by both halves of a pair. A per-handle entry would need one read and one write
per bank every cycle, which a single-port bank cannot give. The checks and the plan use the pointer
and the generation. The group is copied into the context of a return's split, and the halves are
kept so that an entry can be inspected in the full format. No port depends on either field.

A grant writes the context of its pair, and with one even and one odd grant per cycle each bank
takes at most one write. The write waits in a queue of four entries per bank while the bank is read
by the return lane. A return reads the context with its bitmap at stage 2, except in a re-read
cycle, and the read of the cycle in which it leaves stage 2 is kept in a register until it leaves
stage 3, so a held return never reads its bank again. A stall in which the stage-2 read keeps a
queued write from its bank is followed by a re-read, in which the context banks are not read and
the bank takes the write, so a return held at stage 2 cannot keep a queue full. A read of a pair whose write is still queued
takes the newest queued entry. A grant of a parity waits while the queue of that bank is full, and
the arbiter never holds back returns for it.

A copy that carries a handle leaves stage 5 only after the residue of that handle has been
written. A read of a row in the cycle of its write returns the old value, which no return can
observe because the loop takes longer than one cycle.

Every macro has a typical view only, which the flow and sign-off load at both corners. The
constraints derate the macros' cell delays by 1.10 late and 0.90 early. The 10% is an assumption
of this design and not a figure of the kit, which has no SS or FF view of the macros. The kit's
own cells are 1.41 to 1.61 times as slow at SS as at TT and 0.67 to 0.77 times as slow at FF (the
first rows of ``cell_rise`` of the RVT DFFHQNx1, BUFx4 and NAND2xp5), so a memory built in the same
process could take about 307 to 351 ps from clock to output at SS, against the 240 ps timed. Every
setup and hold figure of the block, and every figure that rests on a macro's timing or power, is
therefore an estimate. The worst setup slack at SS of the paths that a macro launches or captures
shows the margin on that estimate. It is read on each level's final database with the flow's
extraction (``make macro-slack``, ``make macro-slack-eco`` and ``make macro-slack-l4``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Launched by a macro
     - Captured at a macro
     - Database
   * - ``mcs``
     - +502.3 ps (group table bank 3 to a lane's stage-3 bitmap)
     - +153.2 ps (the allocator's even valid flag to a bitmap bank's write data)
     - hold ECO of run r14_mcs
   * - ``mcs_eco``
     - +494.3 ps (residue bitmap bank 0 to a lane's stage-3 bitmap)
     - +127.2 ps (the same path)
     - ECO of run r14_eco, on the kit update's extraction
   * - ``mcs_l4``
     - +370.1 ps (group table bank 0 to a lane's stage-3 bitmap)
     - +52.6 ps (lane 3's pair flag to a bitmap bank's write data)
     - hold ECO of run r14_l4

The paths that the macros launch keep their margin at every level against the 67 to 111 ps by
which the kit's spread could lengthen a macro read. The paths that a macro captures see only the
macro's setup time, which the same spread could lengthen by a share of its own; their margin is
127.2 ps at ``mcs_eco`` and 52.6 ps at ``mcs_l4``, where it is the smallest.

Ordering and the egress side
----------------------------

At stage 5 the order tracker reserves one slot in the queue of every pipeline that a lane's job
sends a copy to, for all lanes in one cycle and in lane order. The copies are written into their
slots at stage 6, two per lane per cycle, in any order. A queue moves its head slot into the
output register only when the slot was filled at the start of the cycle, and the slot is free from
then on. Copies to one egress pipeline therefore leave in the order of their jobs at
stage 5. That is acceptance order within each interface, and for the new descriptors of one class
it is acceptance order over all four ingress ports (see Intake and arbitration). This gives the
ordering rule of the Interface document (section Ordering). Returns are ordered only among
themselves. The return lane never waits for a descriptor, because returns are what free pairs, and
the copies of a split leave a generation later in any case.

The lanes and the tracker are connected as follows. ``reserve_mask`` gives each lane's 16
pipelines, and a lane shows its mask only while its job still has to reserve. ``reserve_take``
marks the lanes that reserve in the cycle, which are a prefix, in lane order, of the lanes with a
mask. ``reserve_slot`` returns, for lane l and pipeline j, the tail of queue j plus the number of
earlier lanes whose mask names j, modulo the depth, so the slots do not wait for
``reserve_take``, which only advances the tails and the free counts. ``slot_release`` reports a
head that moved to its output register, which frees its slot. The crossbar carries up to two
copies a lane a cycle with their pipeline and slot, and every queue has one write port per lane.

Each egress queue has 8 slots at both sizes. While the tracker's hold is high, no lane reserves,
and a job with copies at stage 5 stands the pipeline still. The rule that raises the hold depends
on LANES, and under either rule no queue can overflow.

At three lanes the hold is registered. It is raised for cycle c + 1 when some queue, after the
reservations and releases of cycle c, has fewer than LANES free slots, because every lane can
reserve a slot in it in cycle c + 1. The depth must exceed LANES before reservations of two cycles
can share a queue, which 8 slots do at three lanes. The hold is also high while the tracker is in
reset.

At four lanes each queue takes half a claim a cycle on the workload, so a queue with fewer than four
free slots is common, and the registered rule would stand the pipeline still in about 2% of the
cycles, each time with a re-read behind it. The hold is therefore formed in the cycle itself from
the masks at stage 5. It is high when, for some queue, the lanes whose masks name that queue
outnumber its free slots. Both terms come straight from flops. The free count includes the releases
of earlier cycles, and a release in the current cycle counts from the next one, because
``slot_release`` comes late from the egress ready. The stage then stops only when the jobs at it
cannot all reserve. The count and compare sit ahead of the reserve loop, so the derivative's
placement must close them with it.

The rule and the depth were chosen from the reference model on the workload (see Throughput) at
four lanes, with ``python3 model/mcs_model.py --lanes 4 --arbiter rotation --hold RULE --depth N``,
before the age order of the arbiter (see Intake and arbitration) was added. Rule ``lanes`` is
the registered rule, and rule ``copies`` holds when the copies of the jobs at stage 5 exceed the
free slots of a queue, which is the four-lane rule. Every slot beyond 8 adds 42 flops to each of
the 16 queues (40 bits of payload, a filled flag and a head bit). Depths of 9 to 15 also add a bit
to every tail and to the four slot registers of every lane, 32 flops in all, and would need the
tails and slot numbers to wrap at the depth. The four-lane synthesis has 11,203 flops at depth 8
with the registered rule, and the scan chains hold at most 32 × 450 = 14,400.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 20 20

   * - Rule
     - Depth
     - Copies per 1000 cycles
     - Holds per 1000 cycles
     - Flops
   * - ``lanes``
     - 8
     - 7,082
     - 21.8
     - 11,203
   * - ``lanes``
     - 9
     - 7,323
     - 2.9
     - 11,907
   * - ``lanes``
     - 10
     - 7,355
     - 0.6
     - 12,579
   * - ``lanes``
     - 11
     - 7,359
     - 0.1
     - 13,251
   * - ``lanes``
     - 12
     - 7,368
     - 0
     - 13,923
   * - ``copies``
     - 8
     - 7,363
     - 0.1
     - 11,202

The registered rule loses 3.8% of the copies at depth 8, and it takes 12 slots and 2,720 more flops
to win them back. The four-lane rule wins them back at depth 8 for one flop fewer, so the
derivative keeps 8 slots and takes that rule. Deeper queues gain nothing under it (7,368 at depth
10 and at 12).

Stalls and backpressure
-----------------------

The block stalls in the following places, and none of them loses or reorders anything. Every stall
of the lookup pipeline holds all lanes and is followed by a re-read (see Pipeline).

* An ingress queue that cannot place its head keeps its descriptors, and its ready falls when it
  is full.
* A descriptor waits at intake while the admission limit is 0. Returns never wait for
  commitments, and returns are what frees pairs, so the block cannot deadlock on pairs. With the
  return port stalled, 51 trees of fanout 16 hold pairs, and intake stops until returns resume.
* Stage 5 waits when the descriptor lanes need more grants than remain in the cycle, or when the
  context queue of a needed parity is full.
* Stage 5 waits for a cycle behind a job of three or four copies.
* A group register access holds the pipeline when it meets a lookup on its bank.
* The reserve hold stops all lanes while an egress queue is short of slots, which at four lanes
  means short of the copies waiting at stage 5 (see Ordering and the egress side). One egress
  pipeline held not ready therefore stops the whole block after a few cycles. The recirculation
  path must not make an egress pipeline's ready depend on ``ret_ready``, or the two can wait on
  each other, which is why it must have room for the return of every live handle (Interface
  document, section Handles and returns).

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
core period. ``mcs_regs`` starts and completes an access only while ``accept_enable`` of its reset
synchronizer is high (see Clocks and resets), so no request is raised after the first edge at
which ``reg_rst_n`` is seen low, and one held through the release is raised once the units of the
register domain leave reset.

All configuration and every counter live in ``mcs_control`` in the core domain, so one copy of each
exists and core events are counted in the cycle they happen. Up to five malformed events, four
accepted descriptors, one return, 16 copies and one drop can occur in a cycle, and every counter
adds its events of the cycle at once. Every command is idempotent, so a command repeated after a
core reset does no harm beyond what the Interface document (section Resets) describes.

Clocks and resets
-----------------

``clk`` runs at 1.111 ns and ``reg_clk`` at 10 ns, asynchronous to it. ``mcs_reset_sync`` brings
each reset into its own domain through a two-flop synchronizer: ``sample_q`` samples the pin and
feeds ``accept_q`` and nothing else, so that the assertion and the release are both seen on clock
edges, and the pin reaches no other flop or clock gate in functional mode. ``accept_q`` is
``accept_enable``, and a third flop, ``enable_q``, takes it at the next rising edge; its output,
``port_enable``, gates the domain's handshake outputs (every ingress and return ready and every
egress valid for ``clk``, ``reg_ack`` for ``reg_clk``). Being a flop output, it moves the
handshakes only just after a clock edge, so a neighbour that keeps running through the reset
samples them like any other registered output. In the core domain ``accept_q`` takes the rising
edge, so ``port_enable`` falls at the third edge after the pin; in the register domain it takes
the falling edge of ``reg_clk``, which leaves ``sample_q`` half of the 10 ns cycle to settle and
the paths behind ``accept_q`` the other half, and ``port_enable`` falls at the second edge. A
transfer at the edges before ``port_enable`` falls meets units that are not yet in reset, and is
treated like one just before the reset.

Every flop and clock gate of a domain therefore takes its decision at an edge from flop outputs
that are settled at that edge, whenever the pin falls. ``accept_enable`` falls one edge before
``port_enable``. ``mcs_regs`` starts and completes accesses, and takes read data, only while it is
high, so that an access either completes at the first edge after ``reg_rst_n`` falls, with its
acknowledge and its own data, or is abandoned and leaves ``reg_rdata`` as it was. It completes
an access, and takes read data, only while its own reset flop ``reset_q`` is low, as ``ack_q``
does: at power-up the flops can hold any state, and ``accept_q`` and ``reset_q`` high with a
request up would otherwise load ``reg_rdata`` with no acknowledge. The egress
queues load their output registers only while the core's ``accept_enable`` is high, so every copy
loaded is offered before ``port_enable`` falls, and its valid flop, head, filled flags and output
register all take the load or all leave it. ``accept_enable`` drives no port. The reset reach
check (Own checks) lists every flop and clock gate that each pin reaches within a cycle and fails
on any but ``sample_q``, and sign-off's crossings check requires that ``sample_q`` feed
``accept_q`` alone.

A registered copy, ``reset``, goes to every unit, and every unit adds exactly one more register
stage before its flops, so all units of a domain enter reset two cycles after the ports close and
leave it in the same cycle, two cycles after ``port_enable`` rises. The ready, valid and
acknowledge flops are control state of their units, so a port opens at the first edge after the
units behind it have left reset, and no port transfers while any flop behind it is in reset. Only
control state is reset (valid bits, counters, pointers, pending bits, configuration). Payload
registers and the macros are not reset.

The reset behaviour at the ports is given in the Interface document (section Resets). A core reset
alone empties every queue and pipeline, frees every pair and restores the configuration and
counters, while the register domain keeps any request level that it holds. A request whose
acknowledge is not yet raised when the units enter reset is performed again after the reset.
GROUP_DATA0 to GROUP_DATA3 are not reset, so that a GROUP_CMD write repeated in this way writes
the same bitmap. An acknowledge that is already raised stays up through the reset, with the
response word unchanged, until ``mcs_control`` sees the request fall. The access then completes
with the response taken before the reset, whatever the length of the reset, and its command is not
performed again. The ready flops rise in the cycle after the units leave reset, within 8 cycles of
``rst_n`` rising, and a descriptor offered earlier simply waits.

A register reset alone drops the request level. The core then lowers its acknowledge, performs
nothing more, and keeps every register. ``mcs_regs`` takes a new access after reset only once it
sees the acknowledge low, which is what delays, but never loses, an access that starts in the
first cycle after ``reg_rst_n`` rises.

Scan and test mode
------------------

Every flop is a scan flop except the reset synchronizers: the three flops of each, from the one
that samples the pin to ``enable_q``. They stay off the chains so that no chain ends on a synchronizer's first stage and the
tester's shift never disturbs a reset. Scan flops in ASAP7 have no asynchronous reset, which is why no flop of the block has one
and every flop that is reset uses the synchronous reset above. The flops are stitched after placement into 32 chains of at most 450
flops each, and a chain holds flops of one clock only. With ``test_mode`` high, each synchronizer
output is replaced by its reset pin so that the tester controls every reset. ``scan_en`` is the
test enable of every clock gate, so all gated flops shift. In the shift mode both clocks run at
10 ns.

Sizing
------

LANES is the sizing parameter, and the design sets it to 3. The first synthesis counted the cells
at both accepted settings (runs synth_lanes4 and synth_lanes3): 72,585 at four lanes against
61,708 at three, or 62,818 against 53,350 without the buffers that ABC inserts. Three lanes come
nearest to 50,000 either way. Two thirds of the cells are in the 16 egress queues and the lanes.
The queue storage does not depend on LANES, so the flops fall by only 6% from four lanes to three.

At T = 2 a descriptor of fanout 6 serves two pipelines and leaves two halves of two, which come
back as two returns of fanout 2. The workload therefore makes one group in 2 × (LANES - 1) wide, so
that the LANES - 1 descriptor lanes at full rate feed exactly one return a cycle and every lane is
busy. Every job of the workload sends two copies, so it can carry at most 2 × LANES copies a cycle.
The throughput limit is 95% of that, 5,700 copies per 1000 cycles with three lanes (one group in
four wide, two descriptors and one return a cycle), and 7,600 with four (one group in six).

Throughput
----------

The reference model (``model/mcs_model.py``) runs the workload at the level of jobs and copies with
a cycle-approximate arbiter. It models the two-entry ingress queues with their registered ready, the
bank rule, the class rule, the admission limit, the return lane, grants with their alternating
parity, kept while a job waits, and the delay before a freed pair can be granted, the return checks
at stage 4 with stale marking, the reserve hold, the re-read after a stall, and the egress queues,
with every egress ready and returns sent back 24 cycles after their copy leaves. It leaves out the
context write queues and register accesses. The figure is the copies delivered in 20,000 cycles
after 2,000 cycles of warm-up. Its defaults are the design's settings, three lanes and the hold by free slots, and its
figure is produced by::

    python3 model/mcs_model.py

which is the same run as ``python3 model/mcs_model.py --lanes 3 --hold lanes``. The arbiter then
places 1.98 descriptors and 0.98 returns a cycle, and the return lane is empty in 1.7% of the
cycles. The class rule holds back 0.34 queue entries a cycle and costs about 1% of the copies (5,978
without it). The hold is raised, and the pipeline re-reads, in 0.01% of the cycles, and stage 5
never waits for a grant. With ``--hold mask`` the model holds only when a queue cannot take the
folded masks of the jobs that reach stage 5 next, which gives 5,918 and shows that the simpler
registered hold costs nothing measurable at three lanes. ``--hold copies`` counts only the copies
of those jobs, and ``--depth`` sets the slots of each egress queue (8 by default).

The testbench measures the figures that sign the block off, in its workload and latency runs
(``make sim``, runs ``test=workload`` and ``test=latency``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Model
     - Testbench
     - Limit
   * - Workload, copies per 1000 cycles
     - 5,917
     - 5,934
     - at least 5,700
   * - First copy, cycles (new descriptor, return)
     - 7, 8
     - 8, worst of both
     - at most 9

At four lanes the model runs with ``python3 model/mcs_model.py --lanes 4``, which takes the
block's hold rule and arbiter at that size (see Intake and arbitration, and Ordering and the egress
side), and the testbench with ``make sim-l4``, whose workload and latency runs give the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at four lanes
     - Model
     - Testbench
     - Limit
   * - Workload, copies per 1000 cycles
     - 7,680
     - 7,710
     - at least 7,600
   * - First copy, cycles (new descriptor, return)
     - 7, 8
     - 8, worst of both
     - at most 9

With the rotating arbiter and the four-lane hold rule the workload gave 7,363 in the model and
7,385 in the testbench, short of its limit, and the loss was at intake. The arbiter placed 2.76
descriptors and 0.93 returns a cycle of the three and one that the lanes can take, while the hold,
the grant waits and the re-reads behind them took less than 1% of the cycles. The class rule held
back 0.53 queue entries a cycle and bank conflicts 0.46. Without the class rule the model gives
7,719. Letting an entry follow an older one of its class placed in the same cycle gave 7,509, and
taking the entries by age 7,465. Both together gave 7,675 when each head was settled in a round of
its own, four rounds in all, which placed at -206 ps of slack at SS, and 7,680 with the two rounds
that the arbiter now has, with 2.88 descriptors placed a cycle. Neither the hold rule nor the queue
depth could recover the loss. The limit is met by a margin of 1.4% in the testbench, and seeds 1 to
3 of the model give 7,666 to 7,687, so a change that costs the workload a few cycles in a thousand
must be checked against it.

The tests in ``model/test_model.py`` check the model against the hand-worked cases of this
document (``python3 -m pytest model``).

Protocol models
---------------

The handle protocol and the reserve stage were model-checked before their RTL was written. The
models, what they cover, what they leave out and what they found are described in the document
Protocol models.

Floorplan and clocking
----------------------

Data flows from west to east. Descriptors enter at the west edge and copies leave at the east edge,
where the return loop also comes back in. The die is 197.748 by 257.040 um (from the synthesis of the frozen RTL) and
the core is inset by 2.16 um on every side (see Sizes and margins). The macro and pin placement sets
the regions below. They are not fenced, and the placer puts each unit near the macros and pins that
it connects to.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West band, 20 um
     - Ingress queues and the arbiter, next to the ingress pins.
   * - Residue column, 25 um
     - From north to south, bitmap banks 0 and 1, the two context macros 12 um below them, and
       bitmap banks 2 and 3 another 12 um below, the column centred on the core height. The low
       macro of each bitmap bank and context bank 0 are mirrored (MY) on the west side, and the
       high macros and context bank 1 are unrotated (R0) on the east side, so their pins face each
       other across the column (8.28 um apart for the bitmap macros, 7.14 um for the context
       macros).
   * - South and north rows
     - Group table banks 0 to 3 on the south edge and 4 to 7 on the north edge, flush with the core
       edge and starting 5.4 um east of the residue column. Each row is two pairs. In each pair the
       western macro is mirrored (MY) and the eastern one unrotated (R0), so their pins face each
       other across a 12 um channel, and the backs of the two pairs abut.
   * - Centre band, 82.56 um tall
     - Lanes, allocator and order tracker, between the two rows.
   * - East band, 52.15 um
     - Egress queues, output registers, the return register and the return queue, next to the egress
       and return pins.
   * - South-west corner
     - Register port logic, near its pins.

Every macro has its pins on one vertical edge, on M4, the west edge as drawn and the east edge when
mirrored. Each facing pair therefore shares its channel for address and read data. Macro origins
are placed on the 0.048 um M4 pitch, so the pins fall on routing tracks.

**Keep-outs.** Every macro has a halo of 1.08 um (four rows) on each side, and no row enters it. A
placement blockage covers the mouth of every channel, across the channel's width and 6 um to either
side of the end of the macros: at the inner end of each table channel, facing the centre band, and
at both ends of each residue stack (bitmap banks 0 and 1, the context macros, bitmap banks 2 and 3).
The blockages keep cells out where the macro pin wires fan out. The channels themselves stay open,
because timing repair buffers the macro pins, and only the channel rows are near enough to legalize
those buffers.

**Pins.** The 264 ingress pins are on the west edge on M4, 0.48 um apart and centred on the die
height, in port order with ``ing0`` northmost and each port's valid, ready and descriptor bits
together. The 738 egress and return pins are on the east edge, alternating between M4 and M6 and
spread evenly from 3 um below the top of the core to 3 um above its bottom, with ``egr0``
northmost and the return port between ``egr7`` and ``egr8``. On the south edge, ``scan_en``,
``clk``, ``rst_n`` and ``test_mode`` are on M5 within 1.5 um of the middle, the 85 register port
pins are on M5 between 3 and 40 um east of the core edge, and the 64 scan pins are on M7, spread
over the whole edge. The chains are stitched in stripes from west to east, and the chain of the
register port flops has its pins at the west end. The north edge has no pins, and every pin is on a
routing track.

**Layers and power.** Signals route on M2 to M7, M1 carries only cell pins and rails, and M8 and M9
carry power only. The grid (flow/pdn.tcl) consists of:

* M1 and M2 rails, 0.018 um wide, along every row,
* M9 straps over the whole core, 1.16 um wide, with VDD and VSS 1.0 um apart and each net repeated
  every 4.32 um, joined to the M2 rails of their net by via stacks of two cuts, 0.114 um apart, so
  that a stack closes few M3 to M7 tracks,
* M8 straps over the whole core, 0.24 um wide, each over a rail of its own net, four VSS and three
  VDD in every 4.32 um, so that an M9 strap that no bump covers is fed through M8 rather than
  through the M2 rails. Each crossing of an M8 strap with an M9 strap of its net holds one of the
  stacks above, whose M8 pad lies inside the strap, and no other via,
* over each macro, M5 straps 0.12 um wide every 2.4 um across the macro's M4 supply stripes, joined
  to the M8 straps above by stacks of two cuts.

The supply pins are the M9 straps, and the supply model that the chip must meet is in the
Integration document (Power). The static drop must stay within 3% of the supply on each rail. The
macros draw 4 mW for each 256x128, 2 mW for each 128x64 and 1.5 mW for each 256x34, 51 mW
together, and the cells draw what the power run finds from the workload activity; the drop of each
run is in its record under runs/.

**Clock.** ``clk`` enters at the middle of the south edge. One tree serves every flop and the 26 macro
clock pins (eight table macros, two context macros, and a read and a write clock for each of the
eight register files). Insertion must stay within 350 ps and skew within 80 ps, to balance with the
pipelines on both sides. Clock gates sit at the leaves, one for each group of 16 or more flops with
one enable in the RTL. After placement the flow clones each gate so that every leaf gate drives at
most 16 flops within 40 um, puts ungated flops on leaf buffers of the same size, and gives each
macro clock pin a leaf buffer of its own beside the pin. The tree above is then built over all leaf
drivers at once (levels of 128, 32, 8 and 2 buffers, a root at the middle of the sinks and a buffer
at the pin), so insertion is balanced over flops and macros alike. ``reg_clk`` has a small tree of
its own near the south pins.

**Vt.** Flops and clock gates are LVT, the first Vt named in the kit, so that the kit update's ban of
SLVT sequential cells does not touch them. Logic starts LVT. SLVT may replace it on setup-critical
paths, up to 28% of the cells, and RVT serves for hold buffers and paths with slack to spare.

Sizes and margins
-----------------

The die is 1.3 times as tall as it is wide, and the core is inset by 2.16 um on every side, eight
rows of 0.27 um and 45 M4 tracks of 0.048 um, so that both the rows and the macro pin tracks start
on the core edge. The core is sized at 48% starting utilisation of cells and macros, which leaves
room for the wire-bound crossbar and read buses.

The macros take 14,233 um²: eight 256x128 of 16.72 by 84 um (11,236 um²), eight 128x64 of 8.36 by
33.6 um (2,247 um²) and two 256x34 of 8.93 by 42 um (750 um²). The synthesis of the frozen RTL
gives 8,371 um² of cells with 10,515 flops, and the scan flops add 767 um². The core area is then
(8,371 + 767 + 14,233) / 0.48 = 48,690 um², and the die width W solves
(W - 4.32)(1.3 W - 4.32) = 48,690. The core height is then set to a whole number of 2.16 um
steps, the one that comes nearest to 48%, and the width follows from the ratio on the 0.054 um
site grid. This gives a die of 197.748 by 257.040 um (ratio 1.2998) and a core of 193.428 by
252.720 um at 47.8% utilisation. scripts/die_size.py does this sum from the synthesis report.

The bands fit that core. Across it, the west band (20 um), the residue column (25 um), a gap of
5.4 um and the two table pairs (2 × (16.72 + 12 + 16.72) = 90.88 um) leave 52.15 um for the east
band. Along it, the two table rows take 168 um and leave a centre band of 84.72 um between the
macros, 82.56 um between the halos. The residue column is 4 × 33.6 + 42 + 2 × 12 = 200.4 um tall,
with 26.16 um to spare at each end.

**Timing margins.** The core period is 1,111 ps with 35 ps of setup uncertainty. The macro read
takes 240 ps of the bank read stage, which leaves the address distribution and the read bus to the
lanes about 800 ps. The kit update adds 10% to the unit wire capacitance of M1 to M7. A path whose
delay is half wire load slows by about 5%, 55 ps at this period, so the frozen design should close
the long wire paths (crossbar, read buses, return loop) with about 55 ps of setup slack to spare.
