Interface
=========

Barbacena-MCS is the multicast replication scheduler of one quadrant of a 51.2 Tb/s switch. It
accepts descriptors from four ingress pipelines and returns from the recirculation path, looks up
each descriptor's multicast group, and sends one copy to each of the 16 egress pipelines that the
group names. A wide group is served over up to four generations, and each generation after the
first arrives as a return. This document gives everything that can be seen at the ports and
registers of the top module ``mcs``.

Ports
-----

Every port is a scalar or a packed vector. The edge is the side of the block on which the pin is
placed. Ingress pins are ordered with ``ing0`` northmost, and egress pins with ``egr0`` northmost
and the return port between ``egr7`` and ``egr8``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 900 MHz (1.111 ns).
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low, synchronized to ``clk`` on both edges.
   * - ``ing0_valid`` .. ``ing3_valid``
     - in
     - 1
     - west
     - A descriptor is offered on ``ing<i>_desc``.
   * - ``ing0_ready`` .. ``ing3_ready``
     - out
     - 1
     - west
     - The ingress queue can take a descriptor. Registered.
   * - ``ing0_desc`` .. ``ing3_desc``
     - in
     - 64
     - west
     - Descriptor.
   * - ``ret_valid``
     - in
     - 1
     - east
     - A return is offered on ``ret_desc``.
   * - ``ret_ready``
     - out
     - 1
     - east
     - The return queue can take a return. Registered.
   * - ``ret_desc``
     - in
     - 64
     - east
     - Return.
   * - ``egr0_valid`` .. ``egr15_valid``
     - out
     - 1
     - east
     - A copy is offered on ``egr<j>_copy``. Registered.
   * - ``egr0_ready`` .. ``egr15_ready``
     - in
     - 1
     - east
     - The egress pipeline takes the copy.
   * - ``egr0_copy`` .. ``egr15_copy``
     - out
     - 40
     - east
     - Copy. Registered.
   * - ``reg_clk``
     - in
     - 1
     - south
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - Register port reset, active low, synchronized to ``reg_clk`` on both edges (see Resets).
   * - ``reg_req``
     - in
     - 1
     - south
     - An access is requested.
   * - ``reg_write``
     - in
     - 1
     - south
     - The access is a write.
   * - ``reg_addr``
     - in
     - 16
     - south
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - south
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - south
     - The access is complete. One ``reg_clk`` cycle wide. Registered.
   * - ``reg_rdata``
     - out
     - 32
     - south
     - Read data, valid while ``reg_ack`` is high. Registered.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode. Low in functional mode.
   * - ``scan_in``
     - in
     - 32
     - south
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 32
     - south
     - Scan chain outputs. Driven low until the chains are stitched.

The parameter ``LANES`` sets the number of lookup lanes. The design sets it to 3, and 4 also
builds. It changes no port and no rule in this document except the throughput figure.

Handshakes
----------

A valid/ready port transfers on a rising edge of ``clk`` at which both signals are high. A
source may raise valid at any time and may lower it again without a transfer. Once
``egr<j>_valid`` is high, the block holds it and ``egr<j>_copy`` unchanged until the transfer,
except that a core reset lowers it (see Resets). ``egr<j>_copy`` changes only when a new
copy is offered, so after a transfer, and after a core reset has lowered ``egr<j>_valid``, it keeps
its value until the next copy is offered. Every ready, valid and acknowledge output comes
from a flop, so there is no combinational path from an input port to an output port.

A descriptor or return that has been accepted is never lost while ``rst_n`` stays high. A
descriptor waits in its ingress queue while no lane can take it, and its ready falls when the
queue is full. The ready of an ingress port can also fall while few free pairs are uncommitted
(see Handles and returns), and it rises again as returns complete. The return port never waits for
pairs.

An egress pipeline that holds its ready low stops the block once the copies for it fill its
queue. The reservation of copies then stops for every lane, and the readies of the ingress ports
and of the return port fall as their queues fill. Everything resumes when the ready rises again,
with nothing lost.

Formats
-------

Fields are listed from bit 0. A reserved bit must be zero. A descriptor or return with a reserved
bit set is malformed.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Format
     - Field
     - Bits
   * - Descriptor
     - pointer
     - [18:0]
   * -
     - group
     - [29:19], 0 to 2047
   * -
     - class
     - [32:30]
   * -
     - source port
     - [39:33], 0 to 127
   * -
     - reserved
     - [63:40]
   * - Return
     - pointer
     - [18:0]
   * -
     - handle
     - [27:19]
   * -
     - reserved
     - [29:28]
   * -
     - class
     - [32:30]
   * -
     - reserved
     - [63:33]
   * - Copy
     - pointer
     - [18:0]
   * -
     - class
     - [21:19]
   * -
     - ports
     - [29:22], the eight ports of the egress pipeline
   * -
     - carries
     - [30], set when the copy carries a handle
   * -
     - handle
     - [39:31], zero when carries is clear

A handle is ``{pair[7:0], half}``, with 256 pairs. A group's bitmap has 128 bits, and bit p
stands for switch port p. Egress pipeline j owns ports 8j to 8j+7, so the ports field of a copy
to pipeline j is bits 8j+7 to 8j of the bitmap that its job used. A copy's pointer and class are
those of the descriptor or return that made it.

Fanout plan
-----------

Each accepted descriptor or return becomes a job. A new descriptor's job reads its group's
bitmap. When pruning is enabled, the bit of the descriptor's source port is cleared first. A
return's job reads the residue stored under its handle instead, which is never pruned again. The
bitmap is folded to a mask of 16 pipelines, in which pipeline j is set when any of its eight bits
is set. Let n be the number of pipelines in the mask and T the threshold (2, 3 or 4).

* When n is 0, the job sends nothing. This is not a drop.
* When n is at most T, the job sends one copy to every pipeline in the mask, and no copy carries
  a handle.
* When n exceeds T, the job sends copies to the two lowest-numbered pipelines of the mask and
  splits the other n - 2 pipelines, in ascending order, into two halves. Half 0 takes the first
  ceil((n - 2)/2) of them and half 1 the rest, so half 1 is empty only when n is 3. The job is
  granted a free pair, in the order that the Specification document gives (section Handles and
  returns, Grants), and the pair number appears in the handle field at the egress ports. The residue of each non-empty half is the bitmap with every bit outside
  the half's pipelines cleared, and it is stored under ``{pair, half}``. The copy to the lower
  served pipeline carries ``{pair, 0}``. The copy to the higher one carries ``{pair, 1}`` when
  half 1 is non-empty, and no handle otherwise.

A new descriptor's job is generation 0, and a return's job has the generation stored with its
residue. The residue stored by a generation-g job has generation g + 1. A job never sends two
copies to one pipeline.

The halves shrink with each generation, to at most 7, 3 and 1 pipelines in generations 1, 2 and
3. A generation-3 job therefore never splits, and every fanout completes within four
generations. For example, a fanout of 16 at T = 2 is served by 1, 2, 4 and 2 jobs of at most
16, 7, 3 and 1 pipelines in generations 0 to 3, which send 2, 4, 8 and 2 copies. A fanout of 5
at T = 4 sends 2 copies and stores halves of 2 and 1 pipelines.

Handles and returns
-------------------

A return is expected only for a handle that a copy carried. The recirculation path must return
it with the pointer and handle of that copy unchanged. A handle is live from the grant of its
pair until its return completes, and a pair is free when neither of its halves is live. All 256
pairs are free after ``rst_n``.

Each new descriptor commits five free pairs when it enters a lane, the most that its tree can
use, and gives back at once whatever its plan cannot need. A descriptor enters a lane only while
the uncommitted free pairs cover five for it and for every descriptor that can enter in the same
cycle or the cycle before, so descriptors enter more slowly as the uncommitted pairs run low, and
stop when fewer than five remain. The pairs that a half may still need are held for it until its
return, so a return never waits for a commitment and the block cannot run out of pairs with
returns in flight. The amount held is computed as if T were 2, so a threshold write cannot
overdraw it.

A return is dropped, and sends no copy, for one of the following causes. When several apply, the
one earliest in the table is recorded.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Cause
     - Applies when
   * - 2
     - not pending
     - The half named by the handle is not live.
   * - 3
     - stale
     - The pair was granted to a new tree after the return had read the pair's state and before
       its check (see Where requests meet).
   * - 4
     - pointer mismatch
     - The pointer differs from the one stored with the pair.
   * - 1
     - malformed
     - A reserved bit is set.
   * - 5
     - does not shrink
     - The residue is empty, or it has more pipelines than its generation allows (7, 3 and 1
       for generations 1, 2 and 3).

A return dropped for cause 1 or 5 is a return of a live half. It completes that half without
copies, releases what was held for the half, and frees the pair when the other half is done, so
drops never lose pairs. A return dropped for cause 2, 3 or 4 changes no handle state. The block
stores only non-empty residues within their generation's limit, so no sequence at the ports can
reach cause 5. It can be reached only by a corrupted residue store.

A descriptor with a reserved bit set is counted and discarded. It sends no copy and commits no
pair.

At most 506 handles are live at once, so the recirculation path never holds more than 506 returns
that it must deliver. A descriptor enters a lane only while five free pairs are uncommitted, so
all the trees that entered before the latest one hold at most 251 pairs, with at most two live
halves each. One tree never has more than four halves live at once (a fanout of 16 at T = 2,
once both of its halves of seven pipelines have returned), which gives 2 x 251 + 4 = 506. Trees
of four pipelines at T = 2 alone reach 504, two halves on each of 252 pairs. A path that holds
fewer can fill, and then it must hold back a copy that carries a handle. That egress queue fills,
the reservation of copies stops for every lane, the return lane included, and ``ret_ready``
stays low, so neither side can move again.

Latency and throughput
----------------------

The latency of a job is counted from the rising ``clk`` edge n at which its descriptor or return
is accepted to the first edge m at which ``egr<j>_valid`` of its first copy is high, as m - n - 1
cycles. It is measured on an idle block with every egress ready high.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Job
     - Cycles
     - Limit
   * - New descriptor
     - 7
     - 9
   * - Return
     - 8
     - 9

The sustained throughput is measured with every ingress port offered a descriptor in every cycle,
uniformly random groups from a set that names every egress pipeline equally often, of which one in 2 × (LANES - 1) has a fanout of 6 pipelines and the rest a
fanout of 2, T = 2, every egress ready high, and a recirculation path that returns every copy that
carries a handle after a fixed delay, in order. At full rate every lane is then busy. With three
lanes, the design's setting, one group in four is wide, the workload carries two descriptors and
one return a cycle, six copies, and the block must deliver at least 5,700 copies per 1000 cycles.
With four lanes one group in six is wide, and the block must deliver at least 7,600.

Ordering
--------

For each egress pipeline, the copies made by jobs from one interface (one ingress port, or the
return port) leave in the order in which those jobs were accepted at that interface. The copies
made by new descriptors of one class also leave in the order in which the descriptors were
accepted over all four ingress ports. Two descriptors accepted at the same edge on different ports
may leave in either order, and so may descriptors of different classes. A returned job is a job
of its own, ordered by the acceptance of its return among the returns. The order between returned
jobs and new descriptors is chosen by the block.

Packets of one flow (one group, class and source port) therefore keep their order at each egress
pipeline, provided that the recirculation path keeps order and that neither the group's bitmap
nor the threshold is written while they are in flight. A write of either can reorder packets of
the flow that are in flight across it.

Register port
-------------

An access starts when ``reg_req`` is high at a rising edge of ``reg_clk``. ``reg_write``,
``reg_addr`` and ``reg_wdata`` must be held with ``reg_req`` until the rising edge at which
``reg_ack`` is high. ``reg_ack`` is high for exactly one cycle and ``reg_rdata`` is valid in that
cycle (0 for a write), and it keeps that value until the next acknowledge. ``reg_req`` may be
low or high in the next cycle, and high starts a new access. ``reg_clk`` may stop between
accesses. While both clocks run and neither
reset is asserted, ``reg_ack`` follows ``reg_req`` within 16 ``reg_clk`` cycles, and usually
within 6.

Every register lives in the core clock domain and is reset by ``rst_n``, except GROUP_DATA0 to
GROUP_DATA3, which are not reset. They are unknown after power-up and keep their value through a
core reset. Only the addresses in the table are mapped. Every other address, unaligned ones
included, reads 0, ignores writes and is acknowledged normally.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 10 57

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONFIG
     - RW
     - 0x104
     - [2:0] threshold. A write of 0, 1, 5, 6 or 7 leaves the threshold unchanged, while bit 8 is
       still written. [8] prune enable. Other bits read 0.
   * - 0x0010
     - GROUP_DATA0
     - RW
     - none
     - Bitmap bits 31:0.
   * - 0x0014
     - GROUP_DATA1
     - RW
     - none
     - Bitmap bits 63:32.
   * - 0x0018
     - GROUP_DATA2
     - RW
     - none
     - Bitmap bits 95:64.
   * - 0x001C
     - GROUP_DATA3
     - RW
     - none
     - Bitmap bits 127:96.
   * - 0x0020
     - GROUP_CMD
     - RW
     - 0
     - Write: [31] write GROUP_DATA0 to GROUP_DATA3 to group [10:0]. [30] read group [10:0] into
       GROUP_DATA0 to GROUP_DATA3. With both set, only the write is done. The access is
       acknowledged after the table access is done. Read: [10:0] the group index last written,
       other bits 0.
   * - 0x0030
     - MALFORMED
     - RC
     - 0
     - Descriptors and returns accepted with a reserved bit set.
   * - 0x0034
     - RET_DROP
     - RC
     - 0
     - Returns dropped, for every cause, malformed returns included.
   * - 0x0038
     - LAST_DROP
     - RO
     - 0
     - [8:0] handle of the last dropped return. [18:16] its cause code. [31] valid, set by the
       first drop after ``rst_n``. Other bits read 0.
   * - 0x003C
     - PAIRS
     - RO
     - 0x1000100
     - [8:0] free pairs, 0 to 256. [24:16] free pairs not committed. Other bits read 0.
   * - 0x0040
     - DESC_COUNT
     - RC
     - 0
     - Descriptors accepted at the ingress ports, malformed ones included.
   * - 0x0044
     - RET_COUNT
     - RC
     - 0
     - Returns accepted at the return port.
   * - 0x0048
     - COPY_COUNT
     - RC
     - 0
     - Copies transferred at the egress ports.

RC registers are 32-bit counters that saturate at 0xFFFFFFFF. Any write clears a counter,
whatever its data. The clear takes effect in one core cycle, and the events of that cycle are
counted after it. A malformed return is counted in both MALFORMED and RET_DROP. A write to
RET_DROP leaves LAST_DROP unchanged. A write to GROUP_CMD with neither bit 31 nor bit 30 set only
records the index.

The group table is a memory and is not reset. Its contents are unknown after power-up, so every
group in use must be written before traffic starts.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. "Before
the acknowledge" means accepted at a ``clk`` edge before the rising ``reg_clk`` edge at which
``reg_ack`` of the access is high, and "after" means at a later edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lookups on one group bank (groups equal in bits 2:0) in one cycle
     - Only one of them reads the bank in a cycle and the other waits a cycle. The older
       descriptor goes first when both come from one ingress port or have the same class, and
       otherwise either may. Both see the table's contents.
   * - A group write against a lookup of that group
     - Each lookup sees the whole old bitmap or the whole new one. A descriptor accepted after the
       acknowledge of the GROUP_CMD write sees the new bitmap. For one accepted before it, either
       is allowed. Returns read residues and are not affected.
   * - A group read against lookups
     - The read returns the bitmap as last written. Lookups are delayed, never changed.
   * - A return against a split that is granted the return's pair
     - A return at stage 2 or 3, or held at stage 4, when its pair is granted to a new tree is
       dropped as stale (cause 3), or as not pending (cause 2) when its half is half 1 and the new
       tree leaves half 1 empty. A return that leaves stage 4 in the cycle of the grant, or is at
       stage 5, finds the pair free and is dropped as not pending. A return that reaches stage 2
       after the grant is checked against the new tree, and its pointer decides: a different
       pointer is dropped (cause 4), and an equal one is served as the return of the new tree's
       half. The stages are those of the Specification document (section Pipeline).
   * - Two returns of one half (a duplicate)
     - The one accepted first is served as usual. The later one is dropped as not pending while
       the pair is free, and as in the row above when it meets a grant of the pair. When the pair
       has been granted to a new tree before the later return reaches stage 2, that return is
       checked against the new tree. With a different pointer it is dropped (cause 4). With the
       same pointer, as when the pair goes to a later split of the same packet, it is served as the
       return of the new tree's half and sends that half's copies, and the genuine return of that
       half is later dropped as not pending.
   * - Both halves of one pair returned on consecutive cycles
     - Both are served and the pair is freed after the second.
   * - A threshold or prune write in mid-traffic
     - A job planned after the write takes the new value. Every descriptor and return accepted
       after the acknowledge of the CONFIG write is planned with it. For one accepted before it,
       either value is allowed. Copies of one flow in flight across the write may be reordered.
       The pairs held for halves in flight always cover them.
   * - A counter clear against events
     - The clear takes effect in one core cycle between ``reg_req`` and ``reg_ack``. Events
       before ``reg_req`` rose are cleared, events after the acknowledge are counted, and events
       in between may be either.
   * - A counter or status read against events
     - The value read is the one at one core cycle between the rise of ``reg_req`` and the
       acknowledge.
   * - GROUP_CMD with both bits 31 and 30 set
     - Only the write is done. GROUP_DATA0 to GROUP_DATA3 are unchanged.
   * - A register access against a core reset
     - See Resets.

Resets
------

Either reset may be asserted and released at any time. Each is sampled by a two-flop
synchronizer on its own clock, and the handshake outputs follow a change of ``rst_n`` from the
third rising edge of ``clk`` after it, and a change of ``reg_rst_n`` from the second rising edge
of ``reg_clk`` after it.
``rst_n`` must stay low for at least 8 ``clk`` cycles with ``clk`` running, and ``reg_rst_n`` for
at least 8 ``reg_clk`` cycles with ``reg_clk`` running. At power-up both are asserted, and the
handshake outputs are unknown until the third rising edge of ``clk`` and the second of
``reg_clk`` with the reset low. The
resets can be released in either order. Every handshake output changes only just after a rising
edge of its clock, during a reset as at any other time.

A transfer can still take place at the first three rising edges of ``clk`` after ``rst_n``
falls. From the fourth edge on, every ``ing<i>_ready``, ``ret_ready`` and ``egr<j>_valid`` is low
while ``rst_n`` is low, so no valid/ready port transfers. Every decision at an edge is taken from
flops that sampled ``rst_n`` at earlier edges, so a fall at any point of the cycle gives one
outcome at each port: a copy that is taken is never offered again, and one that the block loads
for an egress port at the first two edges is offered at least until the third. A reset of the
core alone does the following:

* Descriptors, returns and copies in the block are discarded, including those accepted at the
  three edges after ``rst_n`` falls and a copy that is being offered at an egress port.
* The threshold returns to 4 and pruning to enabled, every register takes the reset value in the
  register table, and all 256 pairs are free and uncommitted. GROUP_DATA0 to GROUP_DATA3 keep
  their contents.
* The group table keeps its contents.
* The register port is not reset. An access whose acknowledge the core has already raised when
  ``rst_n`` asserts can still complete while ``rst_n`` is low, with ``reg_ack`` and the value read
  before the reset, because the crossing cannot take the acknowledge back. An access whose
  acknowledge has not been raised waits, and completes after ``rst_n`` is released, against the
  state after the reset. Its command is then performed, even if it had already been performed
  before the reset. A CONFIG write takes effect with its own data, and a GROUP_CMD write, which
  carries its group index, writes the same bitmap to the same group again. An access that starts
  while ``rst_n`` is low waits in the same way.
* Copies that left before the reset still carry handles of the old trees. Their returns find the
  pairs free and are dropped as not pending, unless a pair has been granted again, in which case
  they are checked against the new tree like any return. The recirculation path should therefore
  be emptied along with a core reset.

After ``rst_n`` rises, the ready outputs rise within 8 ``clk`` cycles. A descriptor or return
offered in the first cycle after the release is held off by its ready and accepted once ready is
high. It is never lost, provided its valid stays high.

An access can still start or complete at the first rising edge of ``reg_clk`` after
``reg_rst_n`` falls, and one that completes there has ``reg_ack`` high, with its own data on
``reg_rdata``, until the second edge. An acknowledge that was already high when ``reg_rst_n``
fell stays high until the first edge. From the second edge on no access starts or completes, and
``reg_ack`` is low while ``reg_rst_n`` is low. A reset of the register port alone does the
following:

* The core, its configuration, counters and group table are unchanged, and traffic goes on.
* An access in progress is abandoned without an acknowledge. A write in progress has been
  performed once or not at all.
* A request raised while ``reg_rst_n`` is low is not taken, except that one raised before the
  first rising edge after the fall can start at that edge, as one raised just before the fall
  would, and is then an access in progress. If ``reg_req`` is still high after the release, the
  access starts then and is performed once.
* An access whose ``reg_req`` is high in the first ``reg_clk`` cycle after the release is taken as
  a new access. Its acknowledge can be delayed by a few cycles while the crossing of the abandoned
  access settles, and it is never lost.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are low. With ``test_mode`` high, each reset is
taken straight from its pin instead of through its synchronizer, so the resets can be controlled
from the tester. With ``scan_en`` high, the 32 scan chains shift from ``scan_in`` to ``scan_out``
on the rising edge of their clock. A chain holds flops of one clock only. In shift mode both
clocks run at 100 MHz.
