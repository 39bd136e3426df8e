# Barbacena-MCS

Barbacena-MCS is the multicast replication scheduler of a 51.2 Tb/s switch. Each of the four
instances in the switch takes descriptors from four ingress pipelines and returns from the
recirculation path, looks up the multicast group in a table of 2,048 groups, and sends one copy to
every one of the 16 egress pipelines that the group names. Wide groups are served over up to four
generations through recirculation, with handles that carry the residue of the fanout. The block is
a flat ASAP7 design at 900 MHz with three lookup lanes, about 64,000 standard cells at synthesis
and 18 SRAM macros, and a four-lane derivative `mcs_l4`. The specification is in
[doc/](doc/index.rst), starting with [the interface](doc/interface.rst).

## Status

This tree is release 1.2 in progress. Its RTL mends four faults that every earlier release
carries ([design review](doc/design_review.rst), rows 29 to 32): a deadlock once every pair of
one parity is live, a register read met by a core reset after the core's acknowledge, and two
outputs (`egr<j>_copy`, `reg_rdata`) that moved during a reset. Each mend has a bench test that
fails on the RTL before it and passes after it at three and at four lanes, and all twelve bench
runs pass at both lane counts with the workload and latency figures unchanged
([runs/release_1_2.rst](runs/release_1_2.rst)).

**No level of the current RTL is laid out or signed off.** The first layout of the mends (run
`r12a`, commit d469aef) failed sign-off at `mcs` on its `rtl`, `power` and `ir` checks: the mend
of the register read had made the reset of the control sequence depend on its state, which
synthesis maps with no way out of an all-zero start. That mend was redone (commit 8b4c168) and the
layouts of all three levels were started again (run `r12b`); they had not reached their closure
rounds when this was landed. Until they are signed off:

- The committed hand-off views in [handoff/](handoff) and [handoff/l4](handoff/l4), the layout
  pictures and the figures of [runs/signoff.csv](runs/signoff.csv) are those of release 1.1.1's
  layouts of the RTL before the mends, so `signoff run` at `mcs_eco` or `mcs_l4` on a new build of
  this tree fails its `rebuilt` check, and `--record` writes the new figures.
- The signed-off releases are 1.0 (commit 2742124: `mcs` and `mcs_eco`) and the candidate 1.1.1
  (commit f6bdccc, which adds `mcs_l4`), built by `make signoff` and `make signoff-l4` at those
  commits. Their records and figures, with the README text of that time, are in
  [runs/earlier_releases.md](runs/earlier_releases.md). They carry the four faults.

No flow step, ECO script or patch of the earlier releases became unneeded: the layouts of release
1.2 run every step of the flows, whose floorplans, constraints and limits are unchanged.

![Routed ECO block of release 1.1.1, run eco_grid2](runs/layout_eco_r111.png)

The picture is release 1.1.1's delivered block, the routed database of `mcs_eco` from run
`eco_grid2` (commit bd4c074), as `make layout-picture` draws it: the group table in two rows of
four macros (grey, north and south) with their pin faces in red, the residue store in the west
column, cell density in blue (the lanes, allocator and tracker between the rows, the egress queues
in the east band), the channel mouths kept free of cells (hatched), the M9 supply straps (VDD
light red, VSS grey) and the signal pins in green: ingress on the west edge, egress and return on
the east edge, clock, reset, register port and scan on the south edge. The frozen block and the
derivative are drawn the same way in [runs/layout_mcs_r111.png](runs/layout_mcs_r111.png) and
[runs/layout_l4_r111.png](runs/layout_l4_r111.png).

## Targets

The targets are those of the requirements and of the locked limits in [signoff/](signoff): for
`mcs` and `mcs_eco` a core clock of 1.111 ns at SS with 35 ps of setup uncertainty, no hold
violation in any mode and corner, slew within 320 ps, about 50,000 cells, at least 5,700 copies
per 1000 cycles and a first copy within 9 cycles, clock insertion within 350 ps and skew within
80 ps, at most 28% SLVT, no banned cell of the kit update, an outline of at most 51,000 um2,
chains of at most 450 flops, static drop within 3% per rail, no drc class beyond a stock block's,
and SIGNOFF PASS; for `mcs_l4` the same with at least 7,600 copies per 1000 cycles and an outline
of at most 54,500 um2. Every setup and hold figure rests on the macros' typical views with an
assumed 10% derate, which is not a figure of the kit, and is an estimate (Specification,
Memories, which gives the worst setup slack of the paths that the macros launch and capture).

| target | limit | release 1.2 (this tree) | release 1.1.1 (f6bdccc) |
|---|---|---|---|
| function, three lanes | bench, coverage 90%, mutants 85% and 70% | PASS: 12 runs, lines 99.3%, branches 98.6%, mutants 26 of 30 and 16 of 20 (run `func_final`) | see the earlier record |
| function, four lanes | the same | PASS: 12 runs, lines 99.3%, branches 98.6%, mutants 27 of 30 and 16 of 20 (run `func_final_l4`) | see the earlier record |
| throughput | 5,700 (three lanes), 7,600 (four) | 5,934 and 7,710 (bench, test=workload) | 5,934 and 7,710 |
| first copy latency | at most 9 cycles | 8 at both lane counts (bench, test=latency) | 8 |
| layout and sign-off of `mcs`, `mcs_eco`, `mcs_l4` | SIGNOFF PASS | not yet: run `r12b` in progress; run `r12a` failed (`rtl`, `power`, `ir`) | PASS at all three (runs `signoff_grid2`, `signoff_eco_grid2`, `signoff_l4_j`) |

## Closed and open

Closed in this tree: the four mends with their tests, failing before and passing after at both
lane counts; the bench's twelve runs at both lane counts; the documents brought to the mended
design (the reset synchronizers kept off the chains, `reg_clk` at most 100 MHz and free to stop
between accesses, the workload's group set, the bound on an egress stall, the rule for
`egr<j>_copy`); the setup and hold figures marked as estimates on an assumed macro derate.

Still closed from the earlier releases and unchanged here: the specification, interface and
review table; two Murphi models of the handle protocol and of the reserve pipeline; the Python
reference model; constraints for the `func` and `shift` modes; the flows from synthesis to GDS of
both sizes with their floorplans, pin placement, power grids, scan swap and stitching, clock
trees, closure rounds, the derivative's timing ECO by threshold voltage, the kit update and the
ECO stage with its own checks; the own checks and their bad cases.

CI: `make ci` runs in five parts side by side (flow/ci.mk): the flow of each size through
placement with its early sign-off, the function checks of each size and the self-tests. `.ci/run`
in a fresh clone of f259e5c with an empty `HOME` passed in 1,370 s (22.8 min, run `ci_f259e5c`), beside
the two layout builds of run `r12b` at nice 2, against 993 s on an otherwise idle machine before
the mends (run `ci_5d70c81`); it has not been timed on an idle machine with the mends.

Open (the list of open sign-off items, [signoff/pending](signoff/pending), is empty):
- The layouts of the current RTL at `mcs`, `mcs_eco` and `mcs_l4`, their sign-off with
  `--record`, their own checks, the new hand-off views and pictures, and the release runs
  (`signoff run --release`) and fresh-clone builds of release 1.2.
- The worst setup slack at SS of the paths that the macros launch and capture is given for `mcs`
  on run `r12a_mcs` only (Specification, Memories); `make macro-slack-eco` and `make
  macro-slack-l4` have not run on a database of the current RTL.
- The parity hold test catches the deadlock only with some random sequences (seed 18 in the run
  list stops the unmended block at both lane counts), and the Murphi model of the reserve pipeline
  cannot show that deadlock ([runs/release_1_2.rst](runs/release_1_2.rst)).
- `accept_enable` falls straight from `rst_n`, so a core reset that falls inside the setup window
  of a `clk` edge can leave that edge's egress loads undecided, as a register reset can the
  register port's start and finish; the path is bounded to one core period by the constraints.
- The first layout's fault was found only by sign-off's `rtl` check and its power run from zeros:
  the bench on the RTL and gate-level simulation from random starts and from all ones passed.
- `make signoff` can redo the ECO once (about 35 minutes, same result) when the background
  sign-off of `mcs` re-dates the flow build after the ECO's input was copied; not fixed.
- The reference model takes the lowest free pair when it grants, while the RTL's candidate of a
  parity stays until granted; the pair numbers can differ between them, the throughput figures do
  not depend on it.
- The four-lane workload meets 7,600 by 1.4% (7,710), so later changes must be checked against it.
- The ECO's swap and rebuild of banned cells did not run on this block, which has none. That code
  runs in `make eco-swap` (in CI) on a case of one instance of each of the 132 banned masters; no
  placed block with a rebuilt gate has been through the ECO's repair and routing or sign-off's
  equivalence ([runs/eco.rst](runs/eco.rst)).

## Tools

- `signoff`, the sign-off command installed on the machine, which judges every check.
- OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang,
  Verilator 5, Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in five parts side by side: the flow of each size through placement, then its early sign-off runs (`mcs` and `mcs_eco`, or `mcs_l4`) and floorplan check side by side, with the lane check's bad case in the released part; bench, coverage and mutants through `signoff` at three and at four lanes; the self-tests of the own checks and the ECO's swap case |
| `make sim` | builds the testbench and runs its 12 runs (`make sim TEST=workload` for one; `BENCH_JOBS` sets the build's jobs) |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, under `build/flow/` |
| `make closure` | the closure round on the routed database, under the flow's `closure` variant (`make closure-again` runs a further round, which sign-off does not read) |
| `make clock-report` | the latest clock path at SS, stage by stage |
| `make macro-slack`, `make macro-slack-eco`, `make macro-slack-l4` | the worst setup slack at SS of the paths that the macros launch and capture, on each level's final database |
| `make signoff` | both levels: the flow to GDS and the closure round, the whole sign-off run of `mcs` with `--record` and the own checks, the ECO and the hand-off views, then the whole sign-off run of `mcs_eco` with `--record` and the ECO's own checks |
| `make own-checks` | the project's own checks on the routed design |
| `make signoff-mcs`, `make signoff-eco` | one level's whole sign-off run with `--record` and its own checks, on what is built |
| `make kit`, `make eco`, `make eco-checks` | the kit update under `build/kit`, the ECO on a copy of the frozen database, and its own checks |
| `make eco-swap`, `make eco-selftest` | the ECO's swap and rebuild code on a case of every banned master, and each ECO check on its bad case (both in CI) |
| `make drc-seeds` | further draws of sign-off's drc windows on the ECO block (`--seed` 1 to 3) and the count of windows covered |
| `make eco-table` | the table of the cells that the ECO changed, with their slack before and after ([runs/eco_changes.rst](runs/eco_changes.rst)) |
| `make handoff` | the integration views of the ECO block under `build/handoff` (`make handoff-update` copies the committed ones) |
| `make layout-picture` | the picture of a routed database (`HANDOFF_ODB`, by default the ECO's) |
| `make sim-l4`, `make synth-l4`, `make floorplan-l4`, `make place-l4`, `make cts-l4`, `make route-l4` | the four-lane bench and flow stages, under `build/bench_l4` and `build/flow_l4` |
| `make closure-l4`, `make vt-l4` | the derivative's closure round, which also moves its macro clock buffers beside supply stacks and splits the loads of nets whose wire nears the slew limit, and its timing ECO by threshold voltage, which sign-off reads |
| `make place-report-l4`, `make loop-report-l4`, `make drop-l4`, `make check-floorplan-l4` | the derivative's placement report, reserve loop slack, static drop before routing (`DROP_STAGE=4_cts` and `LOOP_STAGE=4_cts` after the tree; `make drop-place` for the released block) and floorplan check |
| `make handoff-l4`, `make handoff-update-l4` | the derivative's views under `build/handoff_l4`, and the copy of the committed ones to [handoff/l4](handoff/l4) |
| `make l4-checks`, `make drc-seeds-l4` | the own checks on the derivative's final database, and further drc draws on its GDS |
| `make signoff-l4` | the derivative from a clean checkout in one invocation: flow to GDS, closure round, timing ECO, hand-off views, the whole sign-off run with `--record`, own checks and drc draws |
| `make final-l4` | the derivative's routed database before its closure round, the round's input |
| `make repeat-l4 REPEAT=name` | the repeat test: the derivative's closure round and timing ECO again from the build's routed input, in variants `closure_name` and `vt_name`, with the round's state written after each step (`make repeat-round REPEAT=name` does the round of the level that `FLOW_BUILD` holds) |
| `scripts/closure_compare.py A B` | compares two rounds' results folders: names the first step whose state differs, then compares the final database, netlist, extraction and GDS; exit 0 only when all are equal |
| `scripts/clock_rails_env.sh DB STEP OUT` | the clock rail step alone on a routed database in 20 sessions of different environments and address layouts; fails unless all make the same moves |

To rebuild and hand off: `make signoff` from a clean checkout builds both levels to GDS and signs
them off, then `make handoff` has written the views of the ECO block into `build/handoff` (GDS,
LEF, Liberty at SS, TT and FF, pin order, netlist, SPEF at each corner and the integration SDC).
The LEF, Liberty and pin order are committed in [handoff/](handoff), and sign-off fails when the
rebuilt ones differ; [doc/integration.rst](doc/integration.rst) says how the views are used. The
flow holds its thread counts fixed (11 for the flow, 14 for the closure round, 8 for the ECO, 14
for the derivative), since the router gives the same result again only at the same count.

`build/` may be a link to a folder elsewhere; `make` rebuilds every result from the committed
files, and a stage is redone only when the content of its inputs changes.
