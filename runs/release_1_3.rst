Release 1.3: the reset's fall decided on clock edges
====================================================

A fault of the RTL of release 1.2 (Design review, row 33): ``accept_enable`` came from a pair of
flops that each reset pin cleared at once, and it gated decisions of units that keep running
through the first edges of a reset. A fall of ``rst_n`` a few tens of picoseconds before a
``clk`` edge could reach some endpoints of one egress queue's load before the edge and the others
after it, so the valid flop took the load and the output register did not, and the copy already
in the register transferred a second time. A fall of ``reg_rst_n`` could in the same way split
``ack_q`` from the read-data gate, and ``reg_ack`` then came with the previous read's data. A
zero-delay RTL simulation cannot show either.

**State of this record: the mends of rows 33 and 34 and their tests are in, and the three
levels, laid out again from synthesis (run r14), pass sign-off** (section The layouts of run r14).
The layouts of commit 15c7035 before them failed sign-off's ``gatesim`` at all three levels, which
found row 34, and ``clocks`` at ``mcs_l4``; they are kept below as the record of those faults.

The mend
--------

``mcs_reset_sync`` (commit 6e1e8aa) is a two-flop synchronizer: ``sample_q`` samples the pin and
feeds ``accept_q`` and nothing else, ``accept_enable`` is ``accept_q``, and ``enable_q`` takes it
at the next rising edge for ``port_enable``. The pair of flops that the pin cleared is gone, so
the block has no flop with an asynchronous reset, and each pin reaches one flop in functional
mode. In the core domain ``accept_q`` takes the rising edge of ``clk``: the egress loads can still
take place at the first two edges after ``rst_n`` falls and the ports close at the third, one
edge later than in release 1.2. In the register domain (parameter ``ACCEPT_ON_FALL``)
``accept_q`` takes the falling edge of ``reg_clk``, so an access can start or finish at the first
edge at most and ``reg_ack`` falls at the second, as before (Interface, Resets).

Two forms came first, and the record keeps them:

* ``accept_enable`` on a chain of three rising-edge flops in both domains, laid out nowhere: its
  register port could start an access at the second edge after ``reg_rst_n`` fell, and
  ``test=reg_reset``, which raises a CONFIG write after the first edge of a register reset and
  drops it inside the reset, failed at both lane counts with the threshold of that write in force
  (20 errors, run stopped). That is the fault of Design review, row 18, come back.
* ``accept_enable`` on ``sample_q`` itself (commit 0591da3). The bench passed all twelve runs at
  both lane counts and the reset reach check passed, and both levels were laid out from synthesis
  (runs ``r13a_mcs`` and ``r13a_l4``). Sign-off of ``mcs`` on that layout failed ``crossings``:
  the first stage of each synchronizer must feed one flop of its own clock and nothing else, and
  ``sample_q`` fed 386 endpoints of the core and 5 of the register port. The layouts were stopped
  (``mcs`` after its hold ECO, ``mcs_l4`` after its closure round).

The test
--------

The reset reach check, flow/reset_reach.tcl (Own checks, Reset reach), lists every flop and clock
gate that each reset pin reaches within a cycle in functional mode, through logic and through the
asynchronous set and clear of flops, and fails on any but the synchronizer's ``sample_q``. It runs
on the synthesized netlist of each size in CI, on each level's final netlist among the own checks,
and on three cases of its own in CI (a good one that passes, and two bad ones that fail). Sign-off's
``crossings`` check, which failed commit 0591da3, judges the synchronizer's own structure.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Netlist
     - ``rst_n``
     - ``reg_rst_n``
   * - Release 1.2, synthesized (the three-lane build of run r12b, ``make reset-reach-synth``
       with ``FLOW_OUT`` on a copy of it)
     - **FAIL**: 357 endpoints, of which 356 not a synchronizer's first flop: 288 in the 16
       egress queues (each queue's output register gate, valid flop, 8 head flops and 8 filled
       flags), 65 in the order tracker (its reserve hold and the free counts of each pipeline,
       through the queues' slot release), and the cleared flops' own clear pins
     - **FAIL**: 7 endpoints, of which 6 not: ``ack_q``, ``request_q``, the read-data gate's
       enable and the cleared flops' pins
   * - Commit 0591da3, synthesized, three and four lanes (CI run ``ci_a923762``)
     - PASS: ``u_reset_sync.sample_q`` alone
     - PASS: ``u_regs.u_reset_sync.sample_q`` alone
   * - Commit 6e1e8aa, synthesized, three lanes (``make reset-reach-synth``, run ``reach_r13_mcs``)
     - PASS: ``u_reset_sync.sample_q`` alone, whose paths (to ``accept_q`` only) have 1,032.6 ps
       of slack before placement
     - PASS: ``u_regs.u_reset_sync.sample_q`` alone, 4,925.3 ps to the falling-edge
       ``accept_q``

Its cases: reset_reach_good.v passes; reset_reach_clear.v, whose load enable comes from a flop
that the pin clears at once, fails on the data flop, the clock gate's enable and the cleared
flop's pin; reset_reach_direct.v, where the pin gates a load enable straight, fails on the data
flop (``make reset-reach-selftest``).

The bench
---------

The bench's twelve runs passed at both lane counts on the RTL of commit 6e1e8aa (``make sim`` and
``make sim-l4``, run ``sim_r13``), with the core monitor's three edges and the register monitor's
two. The workload gives 5,933 copies per 1000 cycles at three lanes (5,934 in release 1.2) and
7,642 at four (7,710 in release 1.2), against 5,700 and 7,600. The fall of 68 at four lanes has not been traced: the
only change of the RTL is the synchronizer, which opens the ports one edge later after a release,
so the bench's random offers meet the block on other cycles; that is a reading, not a
measurement. The first copy comes 8 cycles after its descriptor at
both lane counts. The test ``reg_reset`` passes with the falling-edge ``accept_q``, and the three-flop
chain that it failed is described above.

Mutants
-------

Sign-off's mutants draw from the netlist, so the netlist of commit 0591da3 drew another set at
three lanes. Its function checks (``signoff run signoff/mcs.toml --only
lock,design,bench,coverage,mutants -j 2``, run ``fn_r13a_mcs``, and the same part of CI, run
``ci_a923762``) caught 25 of 30 in the whole draw, 83.3% against the 85% of the requirements, and
16 of 20 of the control draw. Four survivors are those of release 1.2 (bank 2's lookup row bit 7
stuck at 0, a context write bit inverted, an order tracker count bit stuck at 1, and an inverted
clock on one slot gate); the fifth is new to the draw: bit 1 of the constant inverted in one of the
allocator's comparisons with the pair granted in the cycle before. The four-lane draw caught 27
of 30 and 16 of 20 in the same CI run.

The bench now tests every row address bit of every bank of the group table (``table_rows``, in
the run ``drops`` after a fresh power-up, commit faf1b9c): in each bank, row 0 and the eight rows
that differ from it in one bit each hold bitmaps of different pipelines, and one descriptor looks
up each of the 72 groups. Under the first survivor, group 1026 (bank 2, row 128) would read the
bitmap of group 2, and its copy would go to pipeline 0 in place of pipeline 2. The run ``drops``
passed on the RTL of faf1b9c at three lanes. The netlist of commit 6e1e8aa draws the same set at three lanes, and its function checks
(``signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants -j 2``, run
``fn_r13_mcs``) passed: 26 of 30 caught in the whole draw (86.7%) and 16 of 20 in the control
draw (80%). Survivor 3 is caught; the survivors are 5 (a context write bit inverted), 8 (an order
tracker count bit stuck at 1), 9 (an inverted clock on one slot gate) and 29 (the allocator's
constant bit), and 94, 99, 100 and 102 of the control draw, in the control unit's capture and
abandon logic and in bank 3's macro enable. Survivors 5, 8, 9 and 29 stay listed as weaknesses of
the bench.

Layouts
-------

The first layouts of commit 6e1e8aa (runs ``r13b_mcs`` and ``r13b_l4``) stopped in global
placement at both sizes, at the scan stitch: "no known flop of reg_clk is left to end a chain".
The stitch ends each chain on a flop that is known from the end of reset on, and finds those flops
by a run of the idle design from the cells' functions; that run read each flop's state from its QN
pin, and the register synchronizer's falling-edge ``accept_q`` maps to DFFLQx4, which has Q only.
Its state stayed unknown, and with it ``enable_q``, the register port's reset and every flop of
``reg_clk``. Commit 3564c6b reads and sets Q on such a flop; the run then finds 1,280 of 10,394
scan flops known at three lanes and 1,307 of 11,076 at four. Sign-off's ``crossings`` check passes
on the placed database of the three-lane netlist (run ``cross_place_r13_mcs``).

The layouts of commit 15c7035
-----------------------------

Both sizes were laid out from synthesis at commit 15c7035, which adds to the frozen block's flow
the derivative's timing ECO by threshold voltage between the closure round and the hold ECO
(Flow, ``make vt-round``). The closure round at ``mcs`` began at +0.31 ps of setup after the base
route; its incremental route stopped on a pin without an access point (DRT-1231), it routed every
signal net again, and it left four setup misses in the ingress unit, -17.95 ps on the flow's
extraction (endpoint ``u_intake/placed[0]``, through a weak inverter and an AND4x1 at 12 loads).
Seven swaps gave +11.42 ps (run ``r13c_mcs``); the hold ECO added 16 buffers and ended at
+11.66 ps of setup and +10.89 ps of hold. At ``mcs_l4`` the closure round left +13.49 ps, so
the timing ECO made no swap, the clock leaf ECO upsized one clock gate of lane 3 (latest sink
345.0 to 343.2 ps), and the hold ECO added 18 buffers (run ``r13c_l4``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - ``mcs`` (``signoff_r13c_mcs``)
     - ``mcs_eco`` (``signoff_r13c_eco``)
     - ``mcs_l4`` (``signoff_r13c_l4``)
   * - Verdict
     - **SIGNOFF FAIL**: 27 passed, ``gatesim`` failed
     - **SIGNOFF FAIL**: 29 passed (``frozen`` and ``rebuilt`` among them), ``gatesim`` failed
     - **SIGNOFF FAIL**: 27 passed, ``gatesim`` and ``clocks`` failed
   * - Setup, ``func`` at SS
     - +11.3 ps
     - +11.3 ps
     - +14.2 ps
   * - Hold, worst
     - +10.5 ps (FF)
     - +10.0 ps (FF)
     - +10.0 ps
   * - Slew at SS
     - 285 ps (limit 320)
     - 253 ps
     - 245 ps
   * - Cells
     - 64,861 synthesized, 64,137 placed
     - 103 changed by the ECO (88 slew and capacitance, 13 setup, 2 hold), 0 banned
     - 76,174 synthesized, 76,116 placed
   * - Workload, first copy
     - 5,933, 8 cycles
     - 5,933, 8 cycles
     - 7,642, 8 cycles
   * - Power at TT, drop
     - 137.7 mW; 2.43% VDD, 2.90% VSS
     - 138.2 mW; 2.43% VDD, 2.90% VSS
     - 143.5 mW; 2.48% VDD, 2.37% VSS
   * - Own checks
     - all PASS: clock insertion 315.4 ps, skew 57.2 ps over 10,336 sinks, SLVT 25.7% of 64,137
       cells, 32 chains flushed, xcheck 0 misses, reset reach PASS
     - all PASS: no banned cell, macros and pins as frozen, clock insertion 325.4 ps, skew
       61.6 ps over 10,336 sinks, SLVT 25.7% of 64,221 cells, 32 chains flushed, xcheck 0
       misses, reset reach PASS
     - all PASS: no banned cell, floorplan and supply sources, clock insertion 343.3 ps, skew
       63.0 ps over 11,018 sinks, SLVT 21.2% of 76,116 cells, 32 chains flushed, xcheck 0
       misses, reset reach PASS

Sign-off's ``gatesim`` failed every run from ones at all three levels, on the synthesized and on
the final netlist alike, and passed every run from its random power-up states: "reg_rdata changed
from ffffffff to 00000000 between acknowledges" at the second ``reg_clk`` edge (excerpt in
runs/signoff_r13c_mcs.txt). With every flop at one at power-up, the register synchronizer's
``accept_q`` was high, so ``finish`` loaded ``rdata_q``, while ``reset_q``, also high, kept
``ack_q`` low. Before the mend of row 33 the pin cleared ``accept_enable`` at once, so no load was
possible in the reset. That is row 34 of the design review. Commit 33b2c1d mended it:
``finish`` also waits for ``reset_q`` to fall. On the synthesized netlist of that commit
``signoff run signoff/mcs.toml --only gatesim`` passes 24 of 24 (run ``gatesim_r13d_synth``, with
the final netlist's runs also read from the synthesized database, since no layout of it exists).
``make sim-power-up``, the bench's ``registers`` run from 64 random power-up states, fails 8 seeds
on commit 15c7035 (7 with ``reg_rdata`` changed between acknowledges) and 1 on commit 33b2c1d:
seed 4, where ``reg_ack`` is high across the first two ``reg_clk`` edges of the power-up reset,
which the bench's monitor flags although the Interface (Resets) leaves the handshake outputs
unknown until the second edge. That seed stays a listed miss.

CI of commit 33b2c1d (run ``ci_33b2c1d``) failed: the mutants of its netlist's draw were caught 25
of 30 at each size, under the 85% bar. The new survivor is the mend itself, ``!reset_q`` stuck at
1 in ``finish``. After the first reset ``reset_q`` is high only while ``accept_enable`` is low or
no request is up, so no bench run reaches a state where that term matters; only a power-up state
does, and the bench starts every run from the same power-up state. The mend was taken out again in commit 2667b8b, and
row 34 is open: it goes back in with a bench run that reaches that state. One way has been
reasoned out and not written: a ``reg_rst_n`` pulse of one ``reg_clk`` cycle, shorter than the
Interface allows, raises the port's ``reset_q`` at the fourth edge after the fall, after
``accept_q`` has risen again, and a read waiting on a core held in reset keeps its request up
until then, so a core released at the right time acknowledges it at that edge.

``clocks`` failed at ``mcs_l4`` on one pin: the clock slew at TT at
``g_lane[2].u_lane/r5_half0_q[2]`` is 89.7 ps against 60 ps. Its clock gate,
``g_lane[2].u_lane/u_stage_gate.u_cell_155`` (ICGx4), stands at (55.9, 128.8) um and drives
eight flops, this one at (36.5, 134.2) um, 19.5 um west and 5.4 um north of it. It has not been repaired.

Both failures are mended in run r14 below: row 34 in the RTL (commit c3340e2, with its bench
run in commit 55104e4), and the far flop by the clock leaf ECO (commit 42a0e2d).

Row 34: the mend and its bench run
----------------------------------

The mend of commit 33b2c1d is back in (commit c3340e2): ``finish`` also waits for ``reset_q`` to
fall. Its mutant needs a state that no legal input reaches after the first reset, so the bench
reaches it with input that the Interface does not allow (commit 55104e4): the run ``reg_reset``
ends with 25 register resets that one ``reg_clk`` edge samples low, shorter than the 8 cycles that
the Interface asks for. Such a pulse raises the port's ``reset_q`` at the fourth edge after the
fall, when ``accept_q`` is high again. Before each pulse a CONFIG write leaves zero on
``reg_rdata`` and the core is put in reset; a CONFIG read then starts and waits on the core with
``reg_req`` held through the pulse, and the core is released at a point swept from 5 to 65 ns
after the request's edge in 2.5 ns steps, so that its acknowledge reaches the register side at each
edge around that one. Each read must be acknowledged with the reset value 104, and
``reg_rdata`` must change only with an acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - ``test=reg_reset`` at three lanes (built in a scratch clone, ``make sim TEST=reg_reset``)
   * - Commit 2667b8b (no mend)
     - **BENCH FAIL**, 4 errors: at release times 30.0 to 37.5 ns, "reg_rdata changed from
       00000000 to 00000104 between acknowledges"
   * - Commit 55104e4 (the mend)
     - BENCH PASS; 8 of the 25 reads abandoned by the pulse and taken again (acknowledged at the
       14th edge), the rest acknowledged at the 6th, 7th, 10th or 12th; 20,933 cycles in all
       (the watchdog allows 36,000)

The function checks of commit 775fe9f (``signoff run signoff/mcs.toml --only
design,bench,coverage,mutants -j 2``, runs ``fn_r14_mcs`` and ``fn_r14_l4``) passed at both sizes:
bench 16 of 16, lines 99.5%, branches 98.9%, mutants 26 of 30 and 16 of 20 at each. The mend's
mutant (number 11, '!reset_q' stuck at 1 in ``finish``) is caught by ``test=reg_reset``; the
survivors are those of run ``fn_r13_mcs`` (5, 8, 9 and 29, and 94, 99, 100 and 102 of the control
draw). ``make sim-power-up`` fails 1 of 64 seeds, seed 4, on the bench's own monitor (README, Open),
as on commit 33b2c1d.

The layouts of run r14
----------------------

Both sizes were laid out from synthesis on the flow inputs of commit 42a0e2d, which the later
commits do not change: ``mcs`` by ``make hold-eco`` and the ECO by ``make eco handoff``, the
derivative by ``make hold-l4`` and ``make handoff-l4`` in a clone of its own. At ``mcs`` the base
route left +20.53 ps of setup on the flow's extraction, the closure round (73 cells, no stop in its
incremental route) +21.50 ps with +4.52 ps of hold, the timing ECO made no swap, and the hold ECO
added 3 buffers. At ``mcs_l4`` the closure round moved 26 macro clock buffers beside supply stacks
and changed 244 cells and left -7.37 ps at a clock gate's enable; the timing ECO's three swaps gave
+10.11 ps with +5.63 ps of hold; the clock leaf ECO found no sink later than 345 ps (latest
342.7 ps) and no far sink over 55 ps, so it changed nothing; the hold ECO added 7 buffers.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - ``mcs`` (``signoff_r14_mcs``)
     - ``mcs_eco`` (``signoff_r14_eco``)
     - ``mcs_l4`` (``signoff_r14_l4``)
   * - Verdict
     - **SIGNOFF PASS**, 28 checks
     - **SIGNOFF PASS**, 30 checks (``frozen`` and ``rebuilt`` among them)
     - **SIGNOFF PASS**, 29 checks (``rebuilt`` among them)
   * - ``gatesim``
     - 24 of 24, from ones and from random states
     - 24 of 24
     - 24 of 24
   * - Setup, ``func`` at SS
     - +20.4 ps
     - +13.1 ps
     - +10.1 ps
   * - Hold, worst
     - +10.7 ps (FF)
     - +11.2 ps (FF)
     - +11.1 ps (FF)
   * - Slew at SS; clock slew at TT
     - 243.5 ps (limit 320); 45.0 ps (limit 60)
     - 252.9 ps; 47.5 ps
     - 248.6 ps; 47.8 ps
   * - Cells
     - 64,850 synthesized, 63,844 placed
     - 77 changed by the ECO (69 slew and capacitance, 4 setup, 4 hold), 0 banned, 63,918
     - 76,222 synthesized, 75,883 placed
   * - Workload, first copy
     - 5,933, 8 cycles
     - 5,933, 8 cycles
     - 7,642, 8 cycles
   * - Power at TT, drop
     - 137.6 mW; 2.43% VDD, 2.92% VSS
     - 138.1 mW; 2.43% VDD, 2.92% VSS
     - 143.4 mW; 2.26% VDD, 2.37% VSS
   * - Macro slack at SS, launched and captured
     - +502.3 ps, +153.2 ps (``make macro-slack``)
     - +494.3 ps, +127.2 ps (``make macro-slack-eco``)
     - +370.1 ps, +52.6 ps (``make macro-slack-l4``)
   * - Own checks
     - all PASS: clock insertion 318.3 ps, skew 50.9 ps over 10,336 sinks, SLVT 25.5% of 63,844
       cells, 32 chains flushed, xcheck 0 misses, reset reach PASS
     - all PASS: no banned cell, macros and pins as frozen, clock insertion 328.2 ps, skew
       54.7 ps over 10,336 sinks, SLVT 25.5% of 63,918 cells, 32 chains flushed, xcheck 0
       misses, reset reach PASS
     - all PASS: no banned cell, floorplan and supply sources, clock insertion 342.7 ps, skew
       61.7 ps over 11,018 sinks, SLVT 21.1% of 75,883 cells, 32 chains flushed, xcheck 0
       misses, reset reach PASS

The views were copied by ``make handoff-update`` and ``make handoff-update-l4`` before the sign-off
runs of ``mcs_eco`` and ``mcs_l4``, whose ``rebuilt`` check compares them with the ones just built.
The macros' captured paths at ``mcs_l4`` keep +52.6 ps (lane 3's pair flag to a bitmap bank's
write data), less than the +70.8 ps of release 1.2 (Specification, Memories).

With runs/signoff.csv recorded, ``signoff run --release`` passed at each level on the same
databases: ``mcs`` with 29 checks, ``mcs_eco`` with 31 and ``mcs_l4`` with 30, each with its record
21 of 21 (runs ``release13_mcs``, ``release13_eco``, ``release13_l4``). The further drc draws
(``make drc-seeds``, ``make drc-seeds-l4``) were not run on these layouts.

Group reads against the re-read
-------------------------------

A group register access that takes the bank of a waiting stage-3 lookup in a re-read cycle leaves
the accessed row at the bank's output, so the lookup must read its bank again before it moves
(Specification, Memories). The lanes mark the banks of their stage-3 lookups for this, and a fault
that set the marks of empty stage-3 slots in place of those of held lookups
(tests/cases/fault_stage3_busy.patch, line 100 of rtl/mcs_lane.sv) passed the twelve runs of the
bench at three lanes (``make sim`` on a copy with the fault, before the test below). In a copy of
the RTL with counters added (not committed), the runs ``backpressure``, ``registers``, ``random``
and ``drops`` made 161 group accesses, and one of them began in a re-read cycle with a stage-3
lookup on its bank; the pipeline stood still in the next cycle too, and the re-read that followed
restored the row. The other eight runs were not counted.

The bench's run ``drops`` now ends with ``table_reads``, after a fresh power-up. Descriptors of four
groups of three pipelines, two in bank 2 and two in bank 5, are offered on every port at full rate
at T = 3, and each egress pipeline takes a copy in 30% to 70% of the cycles, so the pipeline stands
still often and re-reads for its stage-3 jobs in every second cycle of a stall. The register port
reads row 200 of bank 2 or bank 5, 48 times back to back. The rows read hold port 0 of each of the
16 pipelines, which no looked-up group names, so a lookup that moved with a read row's bitmap sends
copies that fit no job.

In the same copy, the test's run of 4,974 cycles made 54 group accesses (6 writes of its groups
and the 48 reads), and 11 of the reads began in a re-read cycle with a stage-3 lookup on their bank and no
empty slot whose stale group named that bank; after 9 of those the pipeline could move in the next
cycle, so that the fault would let a lookup take the read row (run ``table_reads_probe``). With
every egress pipeline ready in every cycle, the test's first draft, none did. A bench built apart
with Verilator's faster settings (``-O0``, split output) ran ``+test=table_reads`` at seeds 1 to 8
at three lanes and 1 to 4 at four lanes: it passed at every seed on the RTL, and failed at every
seed under the fault, each time on copies of port 0 that fit no job (run ``table_reads_seeds``).

``make sim-fault`` builds the bench on a copy of the sources with a patch applied and passes only
when the run fails. With the fault and the run ``drops`` it passed: the run failed at cycle 17,231,
in ``table_reads``, on a copy of port 0 of group 37's pointer that fits no job (run
``fault_stage3_busy``). With a patch that writes the same condition another way, the run passed and
the target failed, as it must (run ``fault_harmless``).

Sign-off's gate-level runs of run r14 ran the bench before this test. The frozen block and the ECO
block were built again from synthesis on the same flow inputs (run ``r14b_mcs``, commit 6c919ee):
the hold ECO ended at +21.50 ps setup and +13.40 ps hold on the flow's view and the ECO changed 77
cells, as in run r14. On them, ``signoff run --only gatesim`` with this bench passed 24 of 24 at
``mcs`` and at ``mcs_eco`` (runs ``gatesim_table_reads_mcs``, ``gatesim_table_reads_eco``). The
derivative's build was stopped in its closure round for time (run ``r14b_l4``), so its gate-level
runs have not been made with this test.
