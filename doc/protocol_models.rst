Protocol models
===============

The handle and return protocol is checked in two Murphi models, ``formal/handle_protocol.m`` and
``formal/reserve_pipeline.m``. The first treats handles as messages and lets every event happen
in any order. The second follows the reserve stage, the allocator and the egress queues cycle by
cycle. ``make model`` generates each checker with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it on two threads. The target fails when a checker reports an error or does not finish
within five minutes. It is not part of CI.

Scaled tree
-----------

Both models keep the block's rules and reduce only the widest fanout, from 16 pipelines to 7. The
pairs that a job of m pipelines can still use are need(m), computed at T = 2 as in the
Specification (Fanout planning). A tree of 7 pipelines uses at most need(7) = 2 pairs, over three
generations of 7, 3 and 1 pipelines. A descriptor therefore commits two pairs in the models where
the block commits five, and a half of 3 to 6 pipelines keeps one pair, as in the block. The shrink
limits of 7, 3 and 1 pipelines for generations 1 to 3 are the block's. Generation 3 is not reached
at this size. The four-generation bound at 16 pipelines follows from the same halving (16, 7, 3
and 1 pipelines) and is not explored.

Handle protocol model
---------------------

Descriptors are admitted while the uncommitted free pairs cover the commitment, with fanouts of 1,
3, 4 and 7 pipelines. The threshold can be written between 2 and 4 at any time. At stage 5 a
descriptor is served whole or split, and a split is granted any free pair. Every copy that carries
a handle enters the recirculation loop, which is unordered and so covers an ordered path. The loop
may set a reserved bit on any return, and may duplicate one return and deliver the copy at any
later time, which gives stale and early returns. It never loses a return.

A return leaves the loop by its lookup, which reads the context and residue of its pair (stages 2
to 4) into a queue of two looked-up returns. At stage 5 the head is checked for the causes of the
Interface document (section Handles and returns) in their priority. A grant marks stale every
looked-up return of its pair. Every case that the specification calls impossible is an explicit
error rule: a return accepted against a residue that its copy did not carry, a split that finds no
free pair, a live half whose residue does not shrink, a split in generation 3, a pair granted while
live and a pair freed twice.

The model carries ghost state that the block does not have. Each return knows whether it still
carries the live residue of its handle, and whether its pointer equals the one stored with its
pair. A grant changes the pointer of a pair, because the pointer of a new tree differs from that of
every return still in the loop. Each tree counts the pipelines that it has not yet served.

The size is three pairs, two trees, one descriptor between intake and stage 5, two looked-up
returns and one duplicate. With three pairs a second tree is admitted while the returns of the
first are in flight, and a pair freed by one tree is granted to the next while a duplicate of its
last return is still in the loop. Pairs and trees are scalarsets, so symmetric states are merged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Ownership
     - A grant finds its pair free with both pending bits clear, and a pair is never freed twice.
   * - Data
     - A return that passes its checks, served, split or dropped as malformed, carries the live
       residue of its handle. Every pipeline of a tree is served at most once.
   * - Completion
     - No split happens in generation 3, every accepted residue shrinks, and a tree that has no
       live half left has served all of its pipelines or lost them to a malformed return.
   * - No leak
     - Every live half has a return that carries it. The committed count equals two pairs for each
       descriptor before stage 5 plus need(m) for every live half, and never exceeds the free
       pairs. With nothing in flight every pair is free and nothing is committed.
   * - No deadlock
     - From every reachable state a state with every pair free, nothing committed and no tree is
       reachable (liveness property ``drains``).

Reserve pipeline model
----------------------

This model is one rule per clock edge, with the descriptors offered and the egress readies of the
cycle as its parameters. It contains:

* intake admission of up to two descriptors a cycle while the registered uncommitted count covers
  each one, into the stage-1 registers of two descriptor lanes
* the stage-5 registers of both descriptor lanes, which move on as a group once every lane has
  reserved
* the return lane, with the port register, stages 2 to 4 as one lookup register, and stage 5
* the allocator: free pairs, live pending bits, generation and residue width of each pair, the
  committed count, stale marking of looked-up returns at each grant, and the depth of each
  context write queue
* grants at stage 5, at most one even and one odd pair a cycle, the return lane first and the
  descriptor lanes in lane order, each the lowest free pair of a parity not yet granted in the
  cycle, kept by a job that waits
* reservation in lane order among the descriptor lanes, with the return lane waiting behind a
  descriptor lane that waits, as the Specification (Handles and returns) states
* the order tracker: slot of lane l in queue j at the tail plus the earlier lanes that reserve in
  queue j, all lanes in one cycle
* two egress queues with reserved slots, the crossing register, the output registers and the
  registered hold, high when a queue would have fewer free slots than lanes

A copy that carries a handle enters the loop at the end of its stage 5, and the queues carry only
slot states. A return's checks are made in its first cycle at stage 5 with no hold and kept while
it waits. Its outcome is that of the block, which checks at stage 4 and bypasses the completion of
the return ahead of it. A duplicate follows its original within four cycles. The threshold is 2.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 16 16 26

   * - Configuration
     - Pairs
     - Slots
     - Duplicates
     - Fanouts
     - Drain property
   * - three pairs
     - 3
     - 4
     - yes
     - 1 and 7
     - checked
   * - five pairs
     - 5
     - 3
     - no
     - 7
     - not checked, over five minutes

Four slots is the smallest depth at which reservations of two cycles share a queue, since the hold
rises whenever fewer than three slots are free. Five pairs is the smallest count at which every
free pair can have the same parity while a descriptor and a splitting return both hold
commitments, which is what the five-pair configuration is for. Its duplicates, single copies and
drain property were removed to keep it under five minutes.

Both configurations check the order rules: descriptor lanes reserve in lane order, a copy is
written only into a slot reserved for it, the reserved slots of a queue follow its head, and only
a filled head moves to the output register. With one queue per pipeline delivered from its head,
this keeps the acceptance order of the jobs from each interface. Both check that stage 5 never
stands still with the hold low while no lane reserves and no grant is made, and check ownership,
data, the commitment accounting and no leak as the first model does. The three-pair configuration
also checks that the block always drains once the return port and the egress ports take traffic
again.

Results
-------

The figures are from ``make model``, with rumur 2025.02.02.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Model
     - States
     - Time
     - Result
   * - handle protocol
     - 301,360
     - 33 s
     - no error
   * - reserve pipeline, three pairs
     - 293,501
     - 26 s
     - no error
   * - reserve pipeline, five pairs
     - 2,653,730
     - 86 s
     - no error

With two duplicates the handle protocol model explored more than 10 million states in five minutes
without finishing, and neither did four or five pairs with duplicates in the reserve pipeline model.

What the models leave out
-------------------------

* Group lookups, group writes, pruning, classes and bank conflicts of the group table.
* Pointer reuse. A duplicate whose pointer has been reused by the new tree of its pair passes its
  checks, as the Specification (Handles and returns) states. Switching ``POINTER_REUSE`` on shows
  it.
* Lost returns and corrupted residues. A lost return keeps its pair until ``rst_n``.
* Copies beyond the first two of a job, and the extra cycle that a job of three or four copies
  holds its lane.
* Threshold writes in the reserve pipeline model, which runs at T = 2.
* The stall of a grant while a context write queue is full. The model only reports the queue
  depth.
* The alternation of parity of the first grant. The model grants the lowest free pair.
* Resets, and the register port.

Findings
--------

**Grants taken again each cycle deadlock.** The plan has the return lane take the first grant and
holds all lanes when a descriptor lane finds no grant. If the grants of a cycle are given up when
the stage stands still, the five-pair model deadlocks. Pairs 1 and 3 are live and pairs 0, 2 and
4 are free, with three pairs committed. A return of a 3-pipeline half and a new descriptor of 7
reach stage 5 in one cycle. The return takes pair 0, the descriptor needs an odd pair and none is
free, so the stage stands still, and the next cycle repeats the same grants. Only the return lane
frees pairs, so nothing changes. At full size the same state arises when every odd pair is live
and six or more even pairs are free. A job keeps a grant that it has taken while it waits, which
the Specification (Handles and returns) adopts, and the five-pair configuration passes with it. It
also passes when the return lane reserves on its own while a descriptor lane waits.

**Stale marking and the pointer check are both needed.** Without stale marking, a duplicate that
was looked up before its pair went to a new tree passes the pending check against the new tree
and serves the old residue, in both models. Without the pointer check, a duplicate looked up after
the grant does the same. This repeats the finding of the design review on stale returns.

**A drop of a live half must complete it.** A malformed return of a live half that is dropped
without completing the half leaves a pending bit with no return to clear it.

**The context write queue holds one entry at most** in both configurations. Its depth at full size
is not bounded by the models, which is why the Specification (Memories) stops grants of a parity
while its queue is full.

Decisions
---------

The models rest on these rules, which the Specification must state:

#. The recirculation path returns every copy that carries a handle with its pointer and handle
   unchanged, in any order, possibly late and possibly more than once, and never loses one.
#. A buffer pointer is not reused for a new tree while a duplicate of a return that carries it can
   still arrive. Otherwise the duplicate passes as the new tree's return.
#. The pending bits and free pairs are read at stage 5 as they stood at the start of the cycle,
   and all the changes of a cycle take effect at its end. A pair freed in a cycle is not granted
   in the same cycle, and a return checked in the cycle in which its pair is granted finds the
   pair not pending.
#. A grant marks stale every return of its pair that has read the pair's state and has not been
   checked. A return that reads in a later cycle sees the new context and residue.
#. A job that waits at stage 5 keeps the pair that it has been granted. A grant takes the pair out
   of the free pairs and the committed count at once.
#. The checks of a return are made once, and a return that waits at stage 5 keeps their result.
   Grants happen while it waits, so a check made again could see a new tree's pending bit.
#. A descriptor commits need(widest) pairs at intake. At stage 5 it keeps need of each half and the
   granted pair and gives back the rest. A return releases need(m) of its own half and keeps need of
   its new halves. The committed count equals the commitments of the descriptors before stage 5
   plus need(m) of every live half, and never exceeds the free pairs.
#. A return of a live half dropped as malformed completes the half without copies and releases
   need(m) of the residue that it read.
#. Descriptor lanes reserve in lane order. The egress hold is registered and rises when a queue
   would have fewer free slots than lanes after the cycle, so a queue needs more slots than lanes
   before reservations of two cycles can share it.
#. A copy fills its reserved slot one cycle after its reservation, a head moves to the output
   register only when it was filled at the start of the cycle, and its slot is free from then on.
