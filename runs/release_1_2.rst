Release 1.2: the RTL mends and the new layouts
==============================================

Four faults of the RTL were shown at the ports of ``mcs`` with legal input, at three and at four
lanes (Design review, rows 29 to 32). Each was mended at its cause, each has a bench test, and the
three levels were laid out again from synthesis on with the flows, floorplans, constraints and
limits of release 1.1.1.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Fault
     - Mend
     - Test, in the run
   * - Deadlock with every pair of one parity live
     - ``mcs_residue_store`` raises ``context_blocked`` when the return lane's stage-2 read of a
       context bank keeps a queued write of that bank out, and ``mcs_handle_alloc`` follows such
       a stalled cycle with a re-read even when stage 3 is empty. A re-read does not read the
       context banks, so the queue drains. The bitmap banks write on their own port and the group
       table access takes its bank first, so no other write can be kept out by a repeated read.
     - ``parity_hold``, after ``exhaust`` (``+hold_seed=18``)
   * - Register read met by a core reset after the acknowledge
     - ``mcs_control`` keeps ``acknowledge_q`` through a core reset until the synchronized request
       falls, and its command sequence, which keeps its plain reset, takes no command while the
       acknowledge is up. The command does not run again, and ``response_data`` is fixed while the
       register side can sample it.
     - ``reset_response``, after ``registers``
   * - ``egr<j>_copy`` moving during a core reset
     - The egress queues load their output register only while the core's ``accept_enable`` is
       high, which falls with ``rst_n`` two edges before ``port_enable``.
     - ``reset_copy``, after ``core_reset``
   * - ``reg_rdata`` taking an abandoned access's data
     - ``mcs_regs`` takes read data only at ``finish``, which ``accept_enable`` gates.
     - ``reg_abandon``, after ``reg_reset``, and ``reset_copy``

The bench allows twelve runs, so each test ends the run of its subject after a fresh power-up
(``next_test`` in the bench), and every earlier check of those runs is unchanged. Each test can
also be run alone by its name. The register monitor now holds ``reg_rdata`` through register
resets too, where it relearned the value for four cycles after each.

Before and after
----------------

The bench of commit 6dd8a04 was built twice at each lane count, once on the RTL of e72d439
(before the mends) and once on the mended RTL, and each run that carries a new test was run on
both:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Run
     - 3 lanes, before
     - 4 lanes, before
     - 3 lanes, after
     - 4 lanes, after
   * - ``exhaust +hold_seed=18``
     - FAIL, 6 errors: no transfer for 501 cycles in held phase 1, PAIRS 00030074
     - FAIL, 6 errors: no transfer for 501 cycles in held phase 7, PAIRS 00010072
     - PASS
     - PASS
   * - ``registers``
     - FAIL, 16 errors: CONFIG read gave 00000104 for 8 cycles low and 00000003 for 40
     - FAIL, 16 errors, the same
     - PASS
     - PASS
   * - ``core_reset``
     - FAIL, 20 errors (run stopped): ``reg_rdata`` and ``egr<j>_copy`` changed with no offer
     - FAIL, 20 errors, the same
     - PASS
     - PASS
   * - ``reg_reset``
     - FAIL, 21 errors (run stopped): ``reg_rdata`` changed between acknowledges
     - FAIL, 21 errors, the same
     - PASS
     - PASS

On the branch of each mend, the test alone failed before and passed after at both lane counts:
``parity_hold +seed=275`` (no transfer for 501 cycles, 0 of 253 held returns taken at three lanes,
0 of 252 at four), ``reset_response`` (13 errors at each), ``reg_abandon`` and ``reset_copy`` (20
errors, run stopped, at each; ``reset_copy`` showed 17 changes of ``egr0``, ``egr5`` and
``egr10`` copies with valid low before the run stopped).

All twelve runs pass on the mended RTL at both lane counts. The workload and latency figures are
unchanged by the mends: 5,934 copies per 1000 cycles at three lanes and 7,710 at four, first copy
after 8 cycles at both.

Weaknesses found
----------------

* The parity hold reaches the deadlock only with some random sequences. On the RTL before the mend,
  of the first eight seeds that stopped the chained run at three lanes (275, 7, 8, 12, 14, 18, 30
  and 37), only 18 stopped it at four lanes as well; seed 275, which stops the test run alone at
  both, did not stop the chained run at four lanes. A change to the bench's random sequence can lose the catch while the run still
  passes. The Murphi model of the reserve pipeline lets the return lane keep a context write out
  only in the cycle that the return arrives, so it could not show this deadlock.
* ``accept_enable`` falls straight from ``rst_n``. A reset that falls inside the setup window of a
  ``clk`` edge can leave the egress load of that edge undecided, as it can the register port's
  start and finish on ``reg_clk``. The path from ``rst_n`` is bounded to one core period by the
  constraints.
* A transfer at the first edge after ``rst_n`` falls no longer reloads the output register, so
  that queue offers nothing at the second edge. The Interface allows a transfer at those edges and
  does not require one.
* ``reset_response`` sweeps the fall of ``rst_n`` at one phase of ``reg_clk`` against ``clk``.

The first layout, run r12a
--------------------------

Commit d469aef (the four mends as first made) was laid out at both sizes from synthesis on,
``make closure`` then ``make eco handoff`` for the released levels in the working build and
``make handoff-l4`` in a clone, side by side with the bench builds above.

* ``r12a_mcs``: the flow to GDS and the closure round ended at 01:48 after 2 h 22 min. The base
  route had no violation, with setup -44.8 ps before the round, and the round's route ended with
  no violation and setup +6.9 ps, hold +11.2 ps on the flow's extraction.
* ``signoff_r12a_mcs`` (``signoff run signoff/mcs.toml --record``): **SIGNOFF FAIL**, 25 passed,
  failed ``rtl``, ``power`` and ``ir``. Setup +8.7 ps (``func`` at SS), hold +2.6 ps (``shift``
  at FF), no router or drc violation, 64,753 cells at synthesis. The ``rtl`` comparison found
  5,093 of 10,366 registers whose next states differ from the RTL, and the power run of the
  workload on the final netlist, which starts from zeros, had no ``reg_ack`` within 16 cycles
  for its first write.
* ``r12a_l4``: its detailed route was stopped by the kernel's out-of-memory killer at 00:30 (the
  route held 13.5 GB beside the other build's route and four bench builds), resumed from the
  global route, and stopped by hand in its closure round once the fault below was found. Its
  ECO and sign-off did not run, nor did the released level's ECO.

The cause was the mend of the register read as first made: the command sequence was reset only
when it was not acknowledging (``reset_q & (state_q != ACKNOWLEDGE)``). Synthesis maps the
sequence as a one-hot state machine in both forms, but with a reset that depends on the state it
has no transition out of the all-zero state, so a start from zeros never leaves it. Gate-level
simulation from three random starts and from all ones passed, and the bench on the RTL passed.
The mend now keeps the acknowledge in its own flop outside the sequence (commit 8b4c168), and the
sequence keeps the plain reset of release 1.1.1. The bench passes all twelve runs at both lane
counts on it, with the same workload and latency figures.

Sign-off's function checks on commit 8b4c168 (``signoff run signoff/<level>.toml --only
lock,design,bench,coverage,mutants -j 3``, runs ``func_final`` and ``func_final_l4``) passed:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``mcs``
     - 99.3% (810 of 816)
     - 98.6% (275 of 279)
     - 26 of 30
     - 16 of 20
   * - ``mcs_l4``
     - 99.3% (836 of 842)
     - 98.6% (277 of 281)
     - 27 of 30
     - 16 of 20

The four-state simulation of the RTL (``make xcheck``) passed on the same commit, with no unknown
value on any of its 54 control outputs after reset, although the core's acknowledge flop now has
no reset of its own and is cleared by the falling request.

The second layout, run r12b
---------------------------

Commit 8b4c168 was started at both sizes in the same way at 03:14 and stopped with the session at
03:55, the released level in its base route and the derivative in its global route. Both were
resumed from their saved stages with the flow inputs of 15aa56b, which equal 8b4c168's, the
released level in the working build and the derivative in a clone.

* **Stale route of the derivative.** The flow's date rules took the derivative's global route of
  run r12a, left in the build behind the clock tree that r12b had redone, as current, and went
  straight to the views: the flow's re-dating gave every result one time with one ``touch``. That
  entry was stopped, the stale route and everything after it were deleted by hand, and the
  derivative was resumed from its clock tree. ``flow-inputs`` now dates the results in the order of
  their dates, ties kept (scripts/redate.py, commit 7bb076d); a toy case with a result older than
  its input passed as up to date under the old dating and is redone under the new.
* ``r12b_mcs``, closure round: the base route ended with no violation, and ``make closure`` ended
  1 h 28 min after the resumption. The round changed 134 cells (no clock group upsized) and routed
  their nets and the 295 scan enable nets again.
* ``signoff_r12b_closure`` (``signoff run signoff/mcs.toml --record`` on that round): ``slack``
  **failed**: hold -1.3 ps in ``func`` at FF (a lane's stage-3 pointer to a return entry's scan
  input) and -2.2 ps in ``shift`` at SS (``scan_in[19]`` to an egress payload flop's scan input), 1
  endpoint each. Every other check that finished passed, among them ``power`` and ``ir``, which
  failed on r12a. The run was stopped before ``rtl`` had ended,
  and its rows of runs/signoff.csv were not kept. The flow's own extraction of the round gave the
  same -1.29 ps: the round repairs hold with 5 ps of margin on the extraction of the route before
  it, and its own route of the changed nets and the scan enable nets moved these paths by more.
* **Hold ECO** (flow/hold_eco.tcl, commit f016167): the last stage of ``mcs`` after the closure
  round and of ``mcs_l4`` after the timing ECO. It reads its input's extraction, repairs hold only,
  with 10 ps of margin, in ``func`` at both corners and in ``shift``, legalizes the changed cells
  and routes their nets and the scan enable nets again. At ``mcs`` it added 6 buffers (4 in
  ``func``, 2 in ``shift``) and routed to 0 violations in 17 min 22 s. Its script was edited while
  that run was in its route (a comment and the choice of RC file, which for ``mcs`` is the
  platform's as before); OpenROAD reads its script as it goes, so after writing ``6_1_fill.odb``
  and its SDC the session ran a fragment of the new text and stopped with an error. The database
  had been written, so its inputs' digest was written by hand and the stage's final views were
  made from it; a clean build runs the stage from the start.
* ``signoff_r12b_mcs``: **SIGNOFF PASS**, 28 checks. Setup +17.5 ps (``func`` at SS), hold +6.8 ps
  (``shift`` at FF), worst slew 265.9 ps, 64,832 cells at synthesis, 64,094 placed, power
  137.9 mW, drop 2.43% VDD and 2.90% VSS, no router or drc violation beyond the 18 rules that stock
  blocks break. Own checks all pass: insertion 323.2 ps, skew 64.5 ps, SLVT 25.6%, 32 chains
  flushed, four-state simulation 0 misses.
* ``r12b_eco`` (``make eco`` on the hold ECO's database): 94 cells changed (77 for slew and
  capacitance, 15 for setup, 2 for hold), 0 banned cells, 496 nets routed again incrementally.
* ``signoff_r12b_eco``: **SIGNOFF PASS**, 30 checks, ``frozen`` and ``rebuilt`` passing. Setup
  +14.5 ps, hold +8.2 ps, worst slew 241.0 ps, power 138.4 mW, drop 2.43% and 2.90%. ECO checks all
  pass: no banned instance, macros and pins as frozen, insertion 333.8 ps, skew 68.6 ps, SLVT 25.7%.
* ``r12b_l4``: the closure round changed 319 cells (26 macro clock buffers moved beside supply
  stacks, 7 clock buffers upsized) and left setup -33.8 ps and hold -4.4 ps on its own extraction;
  the timing ECO swapped 25 cells (setup +11.7 ps) and left hold at -4.4 ps, since it adds no
  cell. The hold ECO found 178 endpoints under its margin and added 168 buffers; its route ended
  with no violation.
* ``signoff_r12b_l4``: **SIGNOFF PASS**, 29 checks, ``rebuilt`` 5 of 5. Setup +11.7 ps, hold
  +8.4 ps, worst slew 252.2 ps, 75,921 cells at synthesis, 75,675 placed, power 143.7 mW, drop
  2.62% VDD and 2.38% VSS. Own checks: all pass but the clock tree: **insertion 352.9 ps against
  the 350 ps of the requirements** (skew 69.0 ps). The latest sinks are the 16 capture flops of
  the group table's read data (350.9 to 352.8 ps), clocked through one clock gate (ICGx4, LVT) 40 um
  from its leaf buffer, which is already a BUFx24; the gate's output is at 349.0 ps. The timing
  ECO's database gives the same 352.8 ps, so the hold ECO did not cause it. The closure round's
  upsizing of late clock groups cannot act on a group whose buffer is the largest, and the kit
  update bans the SLVT clock gates. Run r12c (below) mended it. A study on the final database with its wires as
  they are (the gate's master swapped in a session of its own, nothing written) put the 16 flops
  at 353.3 ps with an ICGx5 and at 342.5 ps with an ICGx6p67DC, which is 2.59 um wide against the
  ICGx4's 1.13 um and so needs legalizing and new wires; the next latest flops are lane 3's at
  348.7 ps.

The worst setup slack at SS of the paths that the macros launch and capture, on each final
database with the flow's extraction (``make macro-slack``, ``macro-slack-eco``, ``macro-slack-l4``):
``mcs`` +402.7 ps and +102.9 ps, ``mcs_eco`` +380.2 ps and +65.3 ps, ``mcs_l4`` +420.7 ps and
+70.9 ps (Specification, Memories).

Layout pictures of the three final databases are runs/layout_mcs.png, runs/layout_eco.png and
runs/layout_l4.png (``make layout-picture`` with ``HANDOFF_ODB`` set for the frozen block and the
derivative).

``signoff run --release`` on the working builds at commit 98253cf: ``release12_mcs`` SIGNOFF
PASS, 29 checks, and ``release12_eco`` SIGNOFF PASS, 31 checks, side by side at 6 threads each;
and ``release12_l4`` on the derivative's build in its clone at the same commit, SIGNOFF PASS, 30
checks, at 3 threads beside them. Each ``record`` check found the committed figures equal.

The derivative's clock leaf ECO, run r12c
-----------------------------------------

The derivative's insertion delay of 352.9 ps on run r12b was mended by a stage of its own between
the timing ECO and the hold ECO (flow/gate_eco.tcl, commit 0b9ffc7, ``make gate-l4``). It reads
the timing ECO's database and extraction, takes the leaf drivers of every ``clk`` sink later than
345 ps, latest first, and gives each the master of its leaf list that leaves the latest sink of
its group (every leaf on the same tree net) the earliest, if that gains at least 1 ps. The
changed cells are legalized with every other cell locked, and their nets and the scan enable nets
are routed again. The hold ECO then ran again on its result. Both ran on the kept build of run
r12b in the derivative's clone (``make gate-eco-round`` and ``make hold-eco-round``, since the
closure round's digest there already counted the comment change of flow/pnr.mk), at 14 threads.

* ``r12c_l4`` (clock leaf ECO): on the timing ECO's extraction, 32 sinks were later than 345 ps,
  below two leaf drivers. The group table's capture gate went from ICGx4 to ICGx6p67DC (its
  group's latest sink from 352.8 to 347.2 ps; ICGx5 gave 353.2 ps, ICGx8DC the same 347.2 ps), and
  lane 3's stage gate from ICGx5 to ICGx6p67DC (348.7 to 341.1 ps). In a second pass the only sink
  left over 345 ps was a group table macro's clock pin (347.2 ps) below the macro buffer
  ``clock_leaf_159``, which a BUFx16f or BUFx24 made later (349.6 and 355.1 ps), so it was left.
  Legalizing moved the two gates 7.6 um and 1.3 um; 8 net pins and 359 scan enable nets were
  routed again, to 0 violations, in 22 min with the final views. Hold was -9.5 ps on the input's
  extraction after the swaps, since the flops behind the gates are clocked earlier.
* ``r12c_l4`` (hold ECO): -3.5 ps of hold on the clock leaf ECO's extraction, 132 endpoints under
  the margin, 114 buffers added, routed to 0 violations, 25 min with the final views.
* Own checks (``make l4-checks``): all pass. Insertion 338.5 ps, skew 54.7 ps over 11,019 sinks,
  port registers at a mean of 309.1 ps; SLVT 21.2%; 32 chains flushed; four-state simulation 0
  misses; no banned instance.
* ``signoff_r12c_l4``: the first run was started before the new views were copied into
  handoff/l4, its ``rebuilt`` check failed on the three Liberty models (the ``clk`` arcs moved by
  the earlier clocks, 320.6 against 307.0 ps at SS), and it was stopped. After ``make
  handoff-update-l4`` the run gave **SIGNOFF PASS**, 29 checks, ``rebuilt`` 5 of 5. Setup +11.7 ps
  (``func`` at SS), hold +6.2 ps (FF), worst slew 251.0 ps, 75,621 cells placed, power 143.7 mW,
  drop 2.62% VDD and 2.38% VSS, no drc marker beyond the 18 stock rules on 114 of 567 windows.
* Macro path slack on its database (``make macro-slack-l4``): launched +424.5 ps, captured
  +70.8 ps.
* ``release12c_l4``: ``signoff run signoff/mcs_l4.toml --release -j 8`` in the derivative's clone at
  commit 12935f3, beside the drc draws: **SIGNOFF PASS**, 30 checks, ``record`` 21 of 21, in 25 min.

The hold ECO of ``mcs`` again
-----------------------------

The hold ECO of ``mcs`` in run r12b stopped with an error after writing its database, and its
inputs' digest was written by hand. The stage was run again from the start with the hold ECO
script of this tree (which differs from the run's only in a comment), on a copy of the closure
round's results in a build folder of its own (``make hold-eco-round FLOW_BUILD=...``, 14 threads;
run ``holdcheck_r12b_mcs``). ``scripts/closure_compare.py`` found its ``6_1_fill.odb``,
``6_final.odb``, ``6_final.v``, ``6_final.spef`` and ``6_final.gds`` equal to those of run r12b,
so the signed-off database is the one that the stage gives.

Further drc draws
-----------------

Sign-off's drc runs its deck on a draw of the die's windows. Three further draws ran at each size
(``signoff run <level>.toml --only drc --seed 1`` to ``3`` at 4 threads, then
``scripts/drc_windows.py``), each with drc passing and no marker beyond the 18 rules that stock
blocks break too:

* ``drc_seeds_r12b_eco``, on the ECO block of run r12b: 55, 33 and 22 windows not drawn before,
  214 of the die's 520 windows (41.2%) with the sign-off run, about 16 min a draw.
* ``drc_seeds_r12c_l4`` (``make drc-seeds-l4``), on the derivative of run r12c: 66, 49 and 22 new
  windows, 251 of 567 (44.3%), 16 to 17 min a draw.

The rest of each die has not been run through the deck.

The derivative's rounds again
-----------------------------

On the derivative's kept build, ``make repeat-l4 REPEAT=r12c`` ran the closure round and the
timing ECO again from the routed input, in variants ``closure_r12c`` and ``vt_r12c`` (run
``repeat_r12c_l4``, 31 min at 14 threads, beside CI). ``scripts/closure_compare.py`` found every
step of the round (00_loaded to 09_detailed_route) and the final database, netlist, extraction
and GDS of both stages equal to those of the build. The clock leaf ECO and the hold ECO then ran
again on a copy of the timing ECO's results in a build folder of their own (``make
gate-eco-round`` and ``make hold-eco-round`` with ``FLOW_BUILD`` set, run ``gatecheck_r12c_l4``,
44 min), with the same two swaps, and their final database, netlist, extraction and GDS were equal
to those of run r12c.

Not run on release 1.2: a build from a fresh clone.
