Design review
=============

The plan of Barbacena-MCS was reviewed before design work began, by working concrete cases through
it and recomputing its budgets. Each finding below gives the case that fails, its severity, the fix
now in the specification, and the test or run that covers it. Bench runs are named by their
``+test`` argument. Rows 14 to 17 record decisions taken after the plan review, and row 18 a fault
that a review of the RTL found. Rows 19 to 23 come from a second review of the plan, whose cases
were then run against the design as built. Rows 24 to 28 come from a review of the four-lane
derivative ``mcs_l4`` against the requirements, the plan and the released block. Rows 29 to 32
are faults of the RTL shown at the block's ports with legal input after release 1.1.1, mended at
their cause and laid out again at all three levels. Row 33 is one shown after release 1.2 by a
gate-level simulation with cell delays, and row 34 one that sign-off's gate-level runs from a
power-up with every flop at one found in the first layout of row 33's mend. Both are mended in
the RTL; the README gives the state of their layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With groups of fanout 2 only, nothing splits, the return lane idles and three lanes give 5,980
       copies per 1000 cycles against 7,600. With fanout 16, 16 copies take eight returns.
     - serious
     - The workload is defined: one descriptor in 2 × (LANES - 1) of fanout 6 and the rest of
       fanout 2 at T = 2, with a recirculation model, so that at full rate every lane is busy. With
       three lanes that is one in four, two descriptors and one return a cycle.
     - ``test=workload`` (copies per 1000 cycles against the limit), and the reference model.
   * - 2
     - At T = 4 with fanout 5, or with 52 fanout-16 trees at T = 2, the 256 pairs run out. The next
       split waits at stage 5, which holds the return lane too, and only returns free pairs, so the
       block hangs. A stalled return port does the same.
     - serious
     - Five pairs are committed per descriptor at intake, and a descriptor waits there unless they
       are uncommitted. Stage 5 gives back what a job cannot need and never waits for a pair.
     - The reserve-stage protocol model (deadlock), ``test=exhaust``.
   * - 3
     - At T = 2, packet A of a fanout-4 group sends two pipelines round the loop. After a threshold
       write of 4, packet B of the same flow reaches them a loop earlier. Between groups this
       happens without any write.
     - serious
     - Copies are ordered by the acceptance of the job that made them, per interface. A flow keeps
       its order while its group and the threshold are unchanged, and a write may reorder packets
       in flight across it.
     - The order check of every run, ``test=threshold``.
   * - 4
     - Clearing pending halves in the context needs 2.5 accesses a cycle on two single-port banks.
       Two halves returning on consecutive cycles both read both bits set, and the pair leaks.
     - serious
     - The context keeps the halves as created. The live bits are 256 x 2 allocator flops, checked
       by the return lane at stage 4 and cleared at stage 5 only.
     - The handle protocol model (leaks, double frees), ``test=halves``.
   * - 5
     - A duplicate two cycles behind the last return of tree A reads A's state. The pair is freed
       and granted to tree B, and the duplicate passes against B, repeating A's copies and clearing
       B's bit.
     - serious
     - Pending bits are checked late, at stage 4 in the cycle in which the return moves on, and a
       grant marks stale every return that has read the pair's state and not yet been checked.
     - ``test=duplicates``, the handle protocol model.
   * - 6
     - A live return that is malformed or does not shrink is dropped, its half stays pending, and
       its pair and commitment are never released. About 85 such drops leave no pair.
     - serious
     - A dropped return whose half is live and current and whose pointer matches completes the half
       without copies and releases what it holds.
     - ``test=drops``, ending with 256 free pairs.
   * - 7
     - Up to four drops a core cycle, 36 a register clock period, and a crossing of 20 to 40 ns.
       Thirty malformed descriptors in ten cycles read back as one.
     - serious
     - Counters, the last drop and the pair counts are core registers, reset by ``rst_n`` and read
       through the crossing.
     - ``test=registers`` (30 malformed descriptors in 10 cycles read as 30).
   * - 8
     - After a threshold write of 2 and a pulse of ``reg_rst_n`` alone, the register side reads 4
       while the core splits at 2. A pulse of ``rst_n`` alone leaves the two copies apart the other
       way.
     - serious
     - The configuration exists only in the core, reset by ``rst_n`` to threshold 4 and pruning on,
       and is read and written through the crossing.
     - ``test=core_reset``, ``test=reg_reset``, the four-state simulation.
   * - 9
     - A structural count gives about 60,000 cells at 4 lanes and 45,000 at 3, so the sizing rule
       may pick 3 lanes, which fail the 4-lane throughput limit. The estimated core leaves too
       little room for 11,000 scan flops.
     - serious
     - LANES is set at the first synthesis, the throughput limit follows LANES and is restated if 3
       is chosen, and the outline and bands are sized from the first synthesis.
     - The first synthesis record in runs/, with the counts at both settings.
   * - 10
     - Two splitting fanout-16 descriptors take the one even and the one odd grant of a cycle, and a
       splitting return of the same cycle waits.
     - minor
     - The return lane takes the first grant of every cycle.
     - ``test=latency`` (two splitting descriptors and a splitting return accepted in one cycle).
   * - 11
     - The units see ``rst_n`` through registered copies some cycles late, so ingress ready, egress
       valid and ``reg_ack`` can stay high after a reset asserts.
     - minor
     - The synchronizer output forces every port handshake low directly.
     - ``test=core_reset``, ``test=reg_reset``, including an access in the first cycle after release.
   * - 12
     - The clock tree must reach 26 macro clock pins, not 18, because each register file has a read
       and a write clock.
     - minor
     - The tree, the insertion and the skew target cover all 26 pins.
     - The clock tree check on the routed design (run route_grid2_closure): all 26 pins are
       reached, with an insertion delay of 313.4 ps and skew of 52.2 ps.
   * - 13
     - Applying the 1.3 ratio to the core makes the die ratio lower by any margin.
     - minor
     - The die is 1.3 times as tall as it is wide, and the core follows from the margin.
     - The floorplan check in CI.
   * - 14
     - A 12:1 read select of 128 bits in every lane routes twelve 128-bit read buses into every
       lane, although only one lane can ever carry a return.
     - minor
     - The return lane is fixed as lane LANES - 1 with a 4:1 select of the residue banks, and the
       descriptor lanes have an 8:1 select of the table banks.
     - The first synthesis record in runs/ (cell count), ``test=latency``, ``test=workload``.
   * - 15
     - The first synthesis counts 72,585 cells at four lanes and 61,708 at three (62,818 and 53,350
       without the buffers that ABC inserts), so the sizing rule picks three lanes, which cannot
       reach the four-lane limit of 7,600.
     - serious
     - LANES = 3. The throughput limit is restated for three lanes as 5,700, and the workload's
       share of wide groups follows LANES, so that three lanes carry two descriptors and one return
       a cycle. The simple registered reserve hold costs nothing measurable at three lanes.
     - The first synthesis record in runs/ (synth_lanes4, synth_lanes3), ``test=workload``.
   * - 16
     - Skid registers would hold every stage's 128-bit bitmap in every lane while the pipeline is
       held, and a re-read decided in the cycle of the stall lets the stage-5 decision select the
       address of the table macros (12 ps of slack on 64 address pins in place_lanes4).
     - minor
     - No skid registers. The banks always read for the stage-2 jobs, and a cycle in which the
       pipeline stands still is followed by a re-read of the stage-3 jobs, decided from registered
       state. Every stall holds all lanes.
     - ``test=backpressure``, ``test=threshold`` (jobs of three and four copies).
   * - 17
     - Checking returns at stage 5 puts the pending lookup and the drop cause in the cycle that
       also decides grants, reservations and the advance of the pipeline.
     - minor
     - The checks are made at stage 4 and registered. A dropped return never waits at stage 5, and
       a passed one holds a live half, so no stale marking is needed at stage 5. A duplicate at
       stage 4 in the cycle in which its freed pair is granted is dropped as not pending (cause 2).
     - ``test=duplicates``.
   * - 18
     - A register access raised while ``reg_rst_n`` was low reached the core. At the first two
       ``reg_clk`` edges after the assertion a request could still be raised, and the core
       performed it without an acknowledge. One held through the release was performed twice.
     - serious
     - ``mcs_regs`` starts an access only while the output of its reset synchronizer is high.
     - ``test=reg_reset``, which raises ``reg_req`` inside a register reset, once dropped there and
       once held through the release.
   * - 19
     - At T = 2 with every group of fanout 6, four copies with handles leave a cycle and one return
       comes back, so the loop grows to hundreds of handles. A path with room for 64 fills, holds
       back the next copy with a handle, and that egress queue fills. Every lane stops, the return
       lane too, ``ret_ready`` stays low and the path never drains.
     - serious
     - The path must hold the returns of every live handle without lowering an egress ready. At
       most 506 are live: the trees before the latest one hold at most 251 pairs of two halves,
       and one tree has at most four halves live. The testbench's path has a finite room, holds
       back copies with handles when full, and fails above 506.
     - Every run (returns in the path against 506), ``test=exhaust`` (504 returns held, and a path
       of 64 that stops the block), the reference model test of live handles.
   * - 20
     - Ports 0 to 2 accept A, B and D on group bank 3 at one edge, and port 3 accepts C on bank 5
       at the next. The arbiter places A, then B and C, then D. C and D have one class and one
       egress pipeline, so C leaves before D, against the ordering requirement.
     - serious
     - An entry is not placed while an older entry of its class waits at another port. Returns
       keep no order against new descriptors, since they must never wait for them. On the
       workload of one wide group in six, the figure fell from 5,357 to 5,279 copies per 1000
       cycles.
     - ``test=latency`` (the case at every phase of the rotation and every port), the class order
       check of every run, the reference model test.
   * - 21
     - Group index 100 and four data words are written, ``rst_n`` alone is pulsed, and the
       GROUP_CMD write is issued during or just after the reset. If the reset cleared the index and
       the words, the command would write zeros to group 0.
     - serious
     - None needed. The GROUP_CMD write carries its group index, and GROUP_DATA0 to GROUP_DATA3
       are not reset, so the command writes the words to the group it names.
     - ``test=core_reset`` (the command while ``rst_n`` is low and just after, groups 0 and 100
       read back).
   * - 22
     - At the release the port forcing lets go a cycle before the ingress queue leaves reset. A
       ready derived from the queue's fill level would then be high, and a descriptor taken at
       that edge would be discarded.
     - serious
     - None needed. Every ready, valid and acknowledge output is a flop reset with its unit, so a
       port opens only at the first edge after the unit behind it has left reset.
     - ``test=core_reset`` (every port offers through the release, and every job must finish).
   * - 23
     - ``rst_n`` falls alone while ``egr5_valid`` and ``egr5_ready`` are high. The synchronizer
       cleared at once and lowered ``egr5_valid`` anywhere in the cycle, into an egress pipeline
       that samples it on ``clk``, so its write enable and pointer can disagree. The path starts
       at an asynchronous input and is bounded only by a maximum delay, so timing sign-off cannot
       see it. The ingress readies and ``reg_ack`` had the same fault.
     - serious
     - The handshakes are gated by two plain flops that sample the reset pin, so they move only
       on clock edges, and the units enter reset after the ports close. A transfer at the two
       edges before then counts as one just before the reset. The register port still starts no
       access once ``reg_rst_n`` is low, through its asynchronously cleared pair.
     - Every run (no handshake output moves between edges of its clock), ``test=core_reset``,
       ``test=reg_reset``, the four-state simulation.
   * - 24
     - Every job of the workload sends two copies, so each egress queue takes Bin(LANES, 1/8)
       claims a cycle, 0.5 at four lanes, and the hold below LANES free slots stands the
       pipeline still about a hundred times as often as at three lanes. With bank conflicts, the
       class rule and the return lane, the four-lane workload falls short of 7,600. Depth 16 adds
       about 5,000 flops and overfills the scan chains.
     - serious
     - At four lanes the hold is raised only when the copies at stage 5 outnumber a queue's free
       slots, at the depth of 8, and the intake arbiter takes the heads by age and lets a head
       follow older heads of its class placed in the same cycle. The model went from 7,082 to
       7,680 copies per 1000 cycles. Both rules are chosen by LANES, so the three-lane block is
       unchanged.
     - The reference model at four lanes under each rule and depth (specification, Ordering and
       the egress side, and Throughput), its tests of the four-lane rules, and ``test=workload``
       of the four-lane bench (7,710 against 7,600).
   * - 25
     - A derivative left out of every clean-checkout target would be released from a working build
       only.
     - serious
     - ``make signoff-l4`` builds and judges ``mcs_l4`` from a clean checkout in one invocation,
       and CI runs its bench, coverage, mutants and early run beside the released levels.
     - CI (``make ci``), and ``make signoff-l4``, which takes the derivative through its
       routing, closure round, timing ECO, hand-off views, whole sign-off run with ``--record``,
       own checks and drc draws (flow/l4.mk), and ran as a whole in the working build on the
       routed database (run ``signoff_l4_h``: SIGNOFF PASS, runs/route_l4.rst). From a fresh clone of
       0007985 in one invocation (run ``fresh_l4``) every check passed but ``rebuilt``, on one entry
       of the working build's committed view. From a fresh clone of 6a1afc9, which holds the fresh
       build's views, in one invocation (run ``release11_l4``, release 1.1): SIGNOFF PASS with every
       check, ``rebuilt`` included, every own check passing, and runs/signoff.csv unchanged. A third
       fresh clone of 6a1afc9 in a minimal environment (run ``release11_l4_min``) failed
       ``rebuilt``: the closure round's clock rail step took the macro clock buffers in the order of
       their object handles, whose text holds memory addresses, so the environment's size chose
       where they landed (runs/route_l4.rst, section Release 1.1 did not repeat). The step now
       takes them by name; two rounds from one input (``closure_l4_r0``, ``closure_l4_r1``) gave
       byte-equal databases, and the views and sign-off figures are those of ``signoff_l4_j``.
       From a fresh clone of f6bdccc in the minimal environment (run ``release111_l4_min``):
       SIGNOFF PASS, ``rebuilt`` 5 of 5, runs/signoff.csv unchanged. The second clone
       (``release111_l4``) matched it through the views, but its sign-off run and the
       ``--release`` runs stopped on a full disk, so this row is open for them.
   * - 26
     - The flow passed LANES to synthesis as a top parameter from make (default 3), over any
       default from a define, and its digest read design.json only, so a derivative build from
       design_l4.json synthesized three lanes, and only equivalence after routing would fail.
     - serious
     - The ``MCS_LANES`` define of each level's design file is the one source of its lane count.
       It reaches synthesis as a define and is part of the synthesis digest, no make default
       sets it, and the flow fails when the netlist's lane count differs from the design file's.
     - scripts/check_lanes.py after every synthesis, its bad case in CI (the three-lane netlist
       against design_l4.json), and the three-lane netlist byte-equal to the release's.
   * - 27
     - The released limiting path, from the context ready flag through the allocator's take count
       to a lane's issue gate, gains a lane and a third descriptor lane in the grant count. It
       read -9.1 ps at placement in the first four-lane trial, before the wire capacitance rose.
     - minor
     - A parallel prefix for the take count and the grants, if the derivative's placement needs
       it.
     - The placed timing of ``mcs_l4`` at SS on the raised capacitance, with this loop's slack
       (runs/place_l4.rst), and the loop again after the tree over every clone of the issue gates
       (run ``loop_l4_cts``, runs/route_l4.rst): +78.0 ps from the context ready flag at the worst
       lane, without a parallel prefix.
   * - 28
     - The bump pitch and offsets of the Integration document are what the chip provides, so
       reworking them for the derivative would change what the switch sees.
     - minor
     - The supply model stays, and only the grid is reworked, from the four-lane workload power.
     - The power sources of signoff/mcs_l4.toml held to the bump model by the floorplan check,
       the drop at placement and after the tree (runs/place_l4.rst, runs/route_l4.rst), and
       sign-off's drop of ``mcs_l4`` on the routed database (run ``signoff_l4_i`` on the fresh-clone
       build ``fresh_l4``: 2.36% on VDD and 2.37% on VSS).
   * - 29
     - With every pair of one parity live, a return of the other parity held at stage 2 with stage 3
       empty reads its context bank in every cycle of the stall. The queued context writes never
       get the bank, the queue stays full, the grant waits on it and the block stops for good.
     - serious
     - A stall in which the return lane's stage-2 read kept a queued context write from its bank
       is followed by a re-read, in which the context banks take their writes (Specification,
       Pipeline and Memories).
     - ``test=exhaust``, whose run ends with the parity hold: groups of 16 and 4 pipelines at T = 2
       with a path that returns handles 2 to 30 cycles late in any order and holds back the
       returns of odd pairs in alternate phases of 1,000 cycles.
   * - 30
     - A core reset after the core raised its acknowledge returned the command sequence to idle.
       The request still up was taken as a new command, whose response overwrote the word that
       the register side was capturing, so the value read depended on the length of the reset.
     - serious
     - An acknowledge already raised stays up through the core reset until the request falls, and
       the command is not performed again (Specification, Clocks and resets).
     - ``test=registers``, whose run ends with a read against core resets falling at 64 times
       over 40 ns, each held for 8 and for 40 cycles, which must give the same value.
   * - 31
     - A transfer at the last edge before the egress port closed in a core reset, or an empty
       output register in the cycles before the queue's own reset, loaded a copy that was never
       offered, so ``egr<j>_copy`` changed with ``egr<j>_valid`` low.
     - minor
     - The output registers load only while the core's ``accept_enable`` is high (Specification,
       Clocks and resets).
     - ``test=core_reset``, whose run ends with core resets swept around transfers and arrivals at
       four pipelines, with ``egr<j>_copy`` and ``reg_rdata`` held to change only when offered.
   * - 32
     - A register reset during an access let the core's acknowledge of the abandoned access load
       ``reg_rdata`` with no ``reg_ack``.
     - minor
     - Read data is taken only as an access finishes, which ``accept_enable`` gates.
     - ``test=reg_reset``, whose run ends with 40 register resets during reads and writes, with
       ``reg_rdata`` held to change only with ``reg_ack``.
   * - 33
     - ``accept_enable`` came from a pair of flops that the reset pin cleared at once, at any point
       of the cycle, and it reached the load enables of all 16 egress queues (their valid flops,
       head, filled flags and output register gate) and the register port's ``request_q``,
       ``ack_q`` and read-data gate, at different delays from the pin. A fall just before an edge
       could reach some of one decision's endpoints before the edge and the others after it: a
       copy stayed in the output register with valid high and transferred twice, or ``reg_ack``
       came with the previous read's data.
     - serious
     - Each reset pin reaches only the first flop of its synchronizer, ``sample_q``, which feeds
       the second, ``accept_q``, alone, and ``accept_enable`` is ``accept_q`` (Specification,
       Clocks and resets). In the core the loads can take place at the first two edges after a
       fall and the ports close at the third; in the register domain ``accept_q`` takes the
       falling edge, so an access starts or finishes at the first edge at most and ``reg_ack``
       falls at the second (Interface, Resets). A request raised between the fall and that edge
       can therefore start there, as one raised just before the fall would; every later one is
       kept out (row 18).
     - The reset reach check (``make reset-reach``, ``make reset-reach-synth``), which lists every
       flop and clock gate that a reset pin reaches within a cycle in functional mode and fails
       on any but the synchronizer's first flop: 362 endpoints on the synthesized netlist of
       release 1.2, one for each reset on the mended block. ``test=core_reset`` and
       ``test=reg_reset`` for the behaviour at the ports.
   * - 34
     - At power-up the flops can hold any state. With the register synchronizer's ``accept_q``
       high, ``reset_q`` high and a request up, as when every flop starts at one, ``finish`` loads
       ``rdata_q`` while ``reset_q`` keeps ``ack_q`` low, so ``reg_rdata`` changes without an
       acknowledge in the first ``reg_clk`` cycles. Before row 33's mend the pin cleared
       ``accept_enable`` at once and no load was possible.
     - minor
     - ``finish`` also waits for the port's ``reset_q`` to fall, as ``ack_q`` does
       (Specification, Clocks and resets). After the first reset ``reset_q`` is high only while
       ``accept_enable`` is low or no request is up, so with legal input the register port
       behaves as before.
     - Sign-off's ``gatesim``, whose runs from ones fail without the mend. ``test=reg_reset``,
       whose run ends with 25 register resets that one ``reg_clk`` edge samples low, shorter than
       the Interface allows, each with a read held across it and the core released at a point
       swept over 60 ns: such a pulse leaves ``reset_q`` high after ``accept_enable`` has risen
       again, as power-up can, and without the mend ``reg_rdata`` changes without an
       acknowledge at four of the release times. ``make sim-power-up``, the bench's run
       ``registers`` from 64 random power-up states (8 seeds fail without the mend, 1 with it,
       on the bench's own monitor, README).
