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

Release 1.3 mends a fault of release 1.2 ([design review](doc/design_review.rst), row 33) and one
that its first mend brought in (row 34), and its three levels are laid out again from synthesis.
Row 33: `accept_enable` came from flops that each reset pin cleared at once, at any point of the
cycle, and it reached the load decisions of the 16 egress queues and of the register port at
different delays from the pin, so a reset falling just before a clock edge could make a copy
transfer twice or acknowledge a read with the previous read's data. Each reset pin now reaches
only the first flop of a two-flop synchronizer, whose second flop is `accept_enable`. The core's
ports close at the third `clk` edge after `rst_n` falls, one edge later than before; a register
access can still start or complete at the first `reg_clk` edge after `reg_rst_n` falls, with
`reg_ack` high until the second ([Interface, Resets](doc/interface.rst)). The reset reach check
(`make reset-reach`, flow/reset_reach.tcl), which lists every flop and clock gate that a reset pin
reaches within a cycle, fails on the synthesized netlist of release 1.2 (362 endpoints) and passes
on this one. Row 34: at power-up, with the register synchronizer's `accept_q`, the port's
`reset_q` and a request all high (every flop at one, say), the port loaded `rdata_q` without an
acknowledge; `finish` now also waits for `reset_q` to fall, as `ack_q` does. Sign-off's gate-level
runs from ones fail without it, and the bench's run `reg_reset` reaches the state with register
resets shorter than the Interface allows (without the mend it fails at four of 25 release times,
and the mend's mutant is caught). The mends of release 1.2 (rows 29 to 32) stand. The record is
[runs/release_1_3.rst](runs/release_1_3.rst).

**Signed off: all three levels of this RTL pass sign-off (SIGNOFF PASS) at the locked limits**,
laid out from synthesis on the flow inputs of commit 42a0e2d (run r14): `mcs` with 28 checks
(`signoff_r14_mcs`), `mcs_eco` with 30 (`signoff_r14_eco`, `frozen` and `rebuilt` among them) and
`mcs_l4` with 29 (`signoff_r14_l4`), each with its own checks passing, the workload at 5,933 and
7,642 copies per 1000 cycles and the first copy at 8 cycles. The committed views in
[handoff/](handoff) and [handoff/l4](handoff/l4), the layout pictures, runs/signoff.csv and the
tables below are those of run r14. The gate-level runs of those sign-off runs (`gatesim`) ran the
bench before the test `table_reads` was added to its run `drops`. With that test, sign-off's
gate-level runs passed 24 of 24 at `mcs` and at `mcs_eco` on the two layouts built again from the
same flow inputs (commit 6c919ee; the hold ECO ended at +21.50 ps setup and +13.40 ps hold on the
flow's view, and the ECO changed 77 cells, as in run r14; runs `gatesim_table_reads_mcs` and
`gatesim_table_reads_eco`). At `mcs_l4` they have not been run with it.

Each level ends with a hold ECO (flow/hold_eco.tcl), which reads the extraction of the routed
result, repairs hold with 10 ps of margin and routes the changed nets; sign-off, the own checks,
the views and the kit update's ECO read its results. Before it, both levels now run a timing ECO
by threshold voltage on the closure round's database (flow/vt_round.tcl; at `mcs` from commit
15c7035). At `mcs_l4` a clock leaf ECO
(flow/gate_eco.tcl) comes before it and gives each leaf driver of the clock tree whose sinks are
later than 345 ps a stronger master of its leaf list, and moves beside its driver any register
whose clock slew at TT, estimated from the slow corner, is over 55 ps (none in run r14_l4).
Release 1.2 is commit ccf2453. The earlier
releases (1.0, commit 2742124; the candidate 1.1.1, commit f6bdccc), with the README text of that
time, are in [runs/earlier_releases.md](runs/earlier_releases.md). All of them carry the fault of
row 33.

![Routed ECO block of release 1.3, run r14_eco](runs/layout_eco.png)

The picture is the delivered block of release 1.3, the routed database of `mcs_eco` from run
`r14_eco`, as `make layout-picture` draws it: the group table in two rows of four macros (grey,
north and south) with their pin faces in red, the residue store in the west column, cell density
in blue (the lanes, allocator and tracker between the rows, the egress queues in the east band),
the channel mouths kept free of cells (hatched), the M9 supply straps (VDD light red, VSS grey) and
the signal pins in green: ingress on the west edge, egress and return on the east edge, clock,
reset, register port and scan on the south edge. The frozen block and the derivative are drawn the
same way in [runs/layout_mcs.png](runs/layout_mcs.png) and [runs/layout_l4.png](runs/layout_l4.png);
release 1.1.1's pictures are kept as runs/layout_*_r111.png.

## Targets

The targets are those of the requirements and of the locked limits in [signoff/](signoff). Every
setup and hold figure rests on the macros' typical views with an assumed 10% derate, which is not a
figure of the kit, and is an **estimate** (Specification, Memories, which gives the worst setup slack
of the paths that the macros launch and capture at each level: at least +52.6 ps, at `mcs_l4`). Power and drop
rest on the same views. Figures are from the runs named: run `r14` of commit 42a0e2d's flow inputs
(`r14_mcs`, `r14_eco`, `r14_l4`) and their sign-off runs, and for function the function checks of
the bench with `table_reads` (runs `fn_table_reads_mcs` and `fn_table_reads_l4`, with the same
figures as run r14's).

| target | limit | `mcs` (frozen) | `mcs_eco` (delivered) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 35 ps | met (estimate): worst +20.4 ps in `func` | met (estimate): worst +13.1 ps in `func` |
| hold, every mode and corner | no violation | met (estimate): worst +10.7 ps at FF | met (estimate): worst +11.2 ps at FF |
| slew at SS | 320 ps | met: worst 243.5 ps | met: worst 252.9 ps |
| register port clock | 10 ns, asynchronous | met | met |
| cells | about 50,000 (ceiling 100,000) | 64,850 synthesized, 63,844 standard cells placed (10,394 scan flops) | 63,918 standard cells (77 changed by the ECO) |
| lanes | 3 to 4, nearest 50,000 cells | 3 | 3 |
| throughput | at least 5,700 copies per 1000 cycles | 5,933 (bench, test=workload) | 5,933 |
| first copy latency | at most 9 cycles | 8 (bench, test=latency) | 8 |
| function | bench, coverage 90%, mutants 85% and 70% | 12 runs, lines 99.5%, branches 98.9%, mutants 26 of 30 and 16 of 20 (`fn_table_reads_mcs`) | the same |
| clock insertion, SS | 350 ps | 318.3 ps | 328.2 ps |
| clock skew, SS | 80 ps | 50.9 ps over 10,336 sinks | 54.7 ps |
| clock slew, TT | 60 ps | 45.0 ps | 47.5 ps |
| SLVT share | at most 28% | 25.5% | 25.5% |
| banned cells of the kit update | none | - | none (0 found, 0 left) |
| outline | at most 51,000 um2, 1.3 tall to 1 wide | 197.748 x 257.040 um (50,829 um2) | the same, with pins and macros as frozen |
| scan | chains of at most 450 flops | 32 chains of at most 345 flops, all flushed | all 32 flushed |
| power, workload window at TT | no limit | 137.6 mW (estimate) | 138.1 mW (estimate) |
| static IR drop | 3% per rail | 2.43% VDD, 2.92% VSS | 2.43% VDD, 2.92% VSS |
| DRC | no class beyond a stock block's | 0 markers beyond the 17 rules that stock blocks break too, on 104 of 520 windows | the same |
| sign-off | SIGNOFF PASS | PASS, 28 checks (`signoff_r14_mcs`) | PASS, 30 checks (`signoff_r14_eco`) |
| release | SIGNOFF PASS with `--release` | PASS, 29 checks, record 21 of 21 (`release13_mcs`) | PASS, 31 checks, record 21 of 21 (`release13_eco`) |

| target | limit | `mcs_l4` |
|---|---|---|
| core clock at SS | 1.111 ns, setup uncertainty 35 ps | met (estimate): worst +10.1 ps in `func` |
| hold, every mode and corner | no violation | met (estimate): worst +11.1 ps at FF |
| slew at SS | 320 ps | met: worst 248.6 ps |
| throughput | at least 7,600 copies per 1000 cycles | 7,642 (bench, test=workload) |
| first copy latency | at most 9 cycles | 8 (bench, test=latency) |
| cells | ceiling 100,000 | 76,222 synthesized, 75,883 standard cells placed (11,076 scan flops) |
| function | bench, coverage 90%, mutants 85% and 70% | 12 runs, lines 99.5%, branches 98.9%, mutants 26 of 30 and 16 of 20 (`fn_table_reads_l4`) |
| outline | at most 54,500 um2, 1.3 tall to 1 wide | 204.39 x 265.68 um (54,302 um2) |
| clock insertion, SS | 350 ps | 342.7 ps (own check on the database of `signoff_r14_l4`) |
| clock skew, SS | 80 ps | 61.7 ps over 11,018 sinks |
| clock slew, TT | 60 ps | 47.8 ps |
| SLVT share | at most 28% | 21.1% |
| banned cells of the kit update | none | none (0 found) |
| scan | chains of at most 450 flops | 32 chains of at most 366 flops, all flushed |
| power, workload window at TT | no limit | 143.4 mW (estimate) |
| static IR drop | 3% per rail | 2.26% VDD, 2.37% VSS |
| DRC | no class beyond a stock block's | 0 markers beyond the 18 rules that stock blocks break too, on 114 of 567 windows |
| sign-off | SIGNOFF PASS | PASS, 29 checks, `rebuilt` 5 of 5 (`signoff_r14_l4`) |
| release | SIGNOFF PASS with `--release` | PASS, 30 checks, record 21 of 21 (`release13_l4`) |

## Closed and open

Closed in this tree: the mend of the reset's fall, a two-flop synchronizer whose first flop alone
sees each pin, with the reset reach check, which fails on the synthesized netlist of release 1.2 and
passes on this one, with its own cases in CI; the mend of row 34, `finish` waiting for the port's
`reset_q`, with the bench's short register resets in `test=reg_reset`, which fail without it and
catch its mutant; `make sim-power-up`, a bench run from 64 random power-up states (outside CI); a
bench test of every row address bit of every bank of the group table (`table_rows`, in the run
`drops`); a bench test of group register reads against the re-read (`table_reads`, in the run
`drops`), in which descriptors of groups in banks 2 and 5 meet random egress stalls while the
register port reads other rows of those banks back to back, so that a read whose first cycle is a
re-read must stall the pipeline once more before a stage-3 lookup on its bank moves (Specification,
Memories), with `make sim-fault`, which runs the bench against a fault of the RTL given as a patch
and passes only when the run fails; the frozen block's timing ECO by threshold voltage; the clock
leaf ECO's far-sink step at `mcs_l4`; the flow's entry no longer copies the SDC over synthesis's
copy, which had made every entry redo the whole flow; the layouts of all three levels, signed off
(run r14), with their views in [handoff/](handoff) and [handoff/l4](handoff/l4), pictures and
runs/signoff.csv.

Still closed from the earlier releases and unchanged here: the mends of release 1.2 with their
tests; the specification, interface and review table; two Murphi models of the handle protocol
and of the reserve pipeline; the Python reference model; constraints for the `func` and `shift`
modes; the flows from synthesis to GDS of both sizes with their floorplans, pin placement, power
grids, scan swap and stitching, clock trees, closure rounds, the derivative's timing ECO by
threshold voltage and clock leaf ECO, the hold ECO of each level, the kit update and the ECO stage
with its own checks; the own checks and their bad cases; the flow's re-dating of a build's
results in their own order.

CI: `make ci` runs in five parts side by side (flow/ci.mk): the flow of each size through
placement with its early sign-off and the reset reach check of its synthesized netlist, the
function checks of each size and the self-tests. On commit 775fe9f, which carries this tree's RTL,
bench, constraints and flow, it passed from a fresh clone with an empty home folder in 1,511 s
beside the layouts' sign-off runs (run `ci_775fe9f`), with 26 of 30 and 16 of 20 mutants caught at
each size. On commit d16280b, with run r14's views and records, it passed again from a fresh clone
in 889 s (run `ci_d16280b`), and on commit 0d5f8ee, which changes one sentence of this README, in
892 s (run `ci_0d5f8ee`). On commit ebce941, which adds the bench test `table_reads` and `make
sim-fault`, it passed from a fresh clone in 1,218 s (run `ci_ebce941`), beside the gate-level runs
above; the later commit adds records and text only.

Open (the list of open sign-off items, [signoff/pending](signoff/pending), is empty):
- `make sim-power-up` fails 1 of 64 seeds (seed 4): `reg_ack` is high across the first two
  `reg_clk` edges of the power-up reset, and the bench's monitor flags a pulse of more than one
  cycle there, although the Interface (Resets) leaves the handshake outputs unknown until the
  second edge. The monitor has not been changed; sign-off's `gatesim` draws its own power-up
  states and could meet the same case (it passed 24 of 24 at each level of run r14).
- The bench run that catches the mutant of row 34's mend uses register resets of one `reg_clk`
  edge, shorter than the 8 cycles that the Interface asks for, since no legal input after the
  first reset reaches the state; with legal input the mend shows only at power-up, which the
  bench's runs do not draw (`make sim` starts each run from one power-up state).
- `table_reads` is a random test. The fault of
  [tests/cases/fault_stage3_busy.patch](tests/cases/fault_stage3_busy.patch) shows only where a
  read's first cycle is a re-read with a stage-3 lookup on its bank and the pipeline can move in
  the next cycle: 9 of its 48 reads did so in a copy of the RTL with counters (run
  `table_reads_probe`), and the test failed under the fault at every seed tried (1 to 8 at three
  lanes, 1 to 4 at four, run `table_reads_seeds`); no proof covers the other timings. The
  derivative's gate-level runs have not been made with this test: its layout was being built again
  for them and was stopped in its closure round for time (run `r14b_l4`).
- The far-sink step of the clock leaf ECO estimates the slew at TT from the slow corner with a
  factor (0.65) read on one layout (run r13c_l4). In run r14_l4 it moved no flop, so a moved flop
  has not yet been routed and signed off; its trial on the layout of run r13c_l4 was stopped
  before routing, for memory.
- Four mutants of the three-lane draw survive the bench (a context write bit inverted, an order
  tracker count bit stuck at 1, an inverted clock on one slot gate, and a constant bit of one of the
  allocator's comparisons), and four of the control draw (run `fn_r14_mcs`).
- In the register domain the synchronizer's second flop takes the falling edge of `reg_clk`, so the
  first flop has half of the 10 ns cycle to settle; a request raised on the register port between a
  fall of `reg_rst_n` and the next rising edge can still start at that edge, as one raised just
  before the fall would.
- The fault of row 33 was shown by gate-level simulation with cell delays; the project's test of
  the mend is the structural reset reach check, and no gate-level simulation of a reset swept
  across a clock edge has been run on the mended netlist.
- The parity hold test catches the deadlock only with some random sequences (seed 18 in the run
  list stops the unmended block at both lane counts), and the Murphi model of the reserve pipeline
  cannot show that deadlock ([runs/release_1_2.rst](runs/release_1_2.rst)).
- `make signoff` can redo the ECO once (about 35 minutes, same result) when the background
  sign-off of `mcs` re-dates the flow build after the ECO's input was copied; not fixed.
- The reference model takes the lowest free pair when it grants, while the RTL's candidate of a
  parity stays until granted; the pair numbers can differ between them, the throughput figures do
  not depend on it.
- The four-lane workload meets 7,600 by 0.55% (7,642, run `sim_r13`; 7,710 in release 1.2), so
  later changes must be checked against it.
- The ECO's swap and rebuild of banned cells did not run on this block, which has none. That code
  runs in `make eco-swap` (in CI) on a case of one instance of each of the 132 banned masters; no
  placed block with a rebuilt gate has been through the ECO's repair and routing or sign-off's
  equivalence ([runs/eco.rst](runs/eco.rst)).
- Sign-off's drc runs its deck on a draw of the die's windows: on the layouts of run r14 it ran on
  104 of 520 windows of `mcs` and of `mcs_eco` and 114 of 567 of the derivative, with no marker beyond
  the stock rules. The further draws (`make drc-seeds`, `make drc-seeds-l4`) were run on release
  1.2's layouts only (214 of 520 and 251 of 567 windows, runs `drc_seeds_r12b_eco`,
  `drc_seeds_r12c_l4`); the rest of the die has not been run through the deck.

## Tools

- `signoff`, the sign-off command installed on the machine, which judges every check.
- OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`) and the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang,
  Verilator 5, Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in five parts side by side: the flow of each size through placement, then its early sign-off runs (`mcs` and `mcs_eco`, or `mcs_l4`) and floorplan check side by side, with the lane check's bad case in the released part; bench, coverage and mutants through `signoff` at three and at four lanes; the self-tests of the own checks and the ECO's swap case |
| `make sim` | builds the testbench and runs its 12 runs (`make sim TEST=workload` for one; `BENCH_JOBS` sets the build's jobs) |
| `make sim-fault` | a bench run (`FAULT_TEST`, by default `drops`) against a fault of the RTL given as a patch (`FAULT`, by default [tests/cases/fault_stage3_busy.patch](tests/cases/fault_stage3_busy.patch)), built on its own under `build/bench/fault`; passes only when the run fails (outside CI) |
| `make sim-power-up` | the bench's run `registers` (or `TEST`) from 64 random power-up states (`BENCH_POWER_SEEDS`), each failing seed with its first error (outside CI; 1 of 64 seeds fails on this RTL, see Open) |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, under `build/flow/` |
| `make closure` | the closure round on the routed database, under the flow's `closure` variant (`make closure-again` runs a further round, which sign-off does not read) |
| `make hold-eco` | the timing ECO by threshold voltage on the closure round's database (`make vt-round`, variant `vt`), then the hold ECO on that, under the variant `hold`: the frozen block's last stage, which sign-off, the own checks and the ECO read |
| `make clock-report` | the latest clock path at SS, stage by stage |
| `make macro-slack`, `make macro-slack-eco`, `make macro-slack-l4` | the worst setup slack at SS of the paths that the macros launch and capture, on each level's final database |
| `make signoff` | both levels: the flow to GDS, the closure round and the hold ECO, the whole sign-off run of `mcs` with `--record` and the own checks, the ECO and the hand-off views, then the whole sign-off run of `mcs_eco` with `--record` and the ECO's own checks |
| `make own-checks` | the project's own checks on the routed design, the reset reach check among them |
| `make reset-reach`, `make reset-reach-synth`, `make reset-reach-synth-l4`, `make reset-reach-selftest` | the reset reach check (flow/reset_reach.tcl): every flop and clock gate that a reset pin reaches within a cycle in functional mode, which must be the synchronizer's first flop alone, on a level's final netlist, on the synthesized netlist of each size (in CI), and on its three cases (in CI) |
| `make signoff-mcs`, `make signoff-eco` | one level's whole sign-off run with `--record` and its own checks, on what is built |
| `make kit`, `make eco`, `make eco-checks` | the kit update under `build/kit`, the ECO on a copy of the frozen database, and its own checks |
| `make eco-swap`, `make eco-selftest` | the ECO's swap and rebuild code on a case of every banned master, and each ECO check on its bad case (both in CI) |
| `make drc-seeds` | further draws of sign-off's drc windows on the ECO block (`--seed` 1 to 3) and the count of windows covered |
| `make eco-table` | the table of the cells that the ECO changed, with their slack before and after ([runs/eco_changes.rst](runs/eco_changes.rst)) |
| `make handoff` | the integration views of the ECO block under `build/handoff` (`make handoff-update` copies the committed ones) |
| `make layout-picture` | the picture of a routed database (`HANDOFF_ODB`, by default the ECO's, into `LAYOUT_PICTURE`, by default runs/layout_eco.png) |
| `make sim-l4`, `make synth-l4`, `make floorplan-l4`, `make place-l4`, `make cts-l4`, `make route-l4` | the four-lane bench and flow stages, under `build/bench_l4` and `build/flow_l4` |
| `make closure-l4`, `make vt-l4`, `make gate-l4`, `make hold-l4` | the derivative's closure round, which also moves its macro clock buffers beside supply stacks and splits the loads of nets whose wire nears the slew limit, its timing ECO by threshold voltage, its clock leaf ECO, which gives late leaf drivers of the clock tree stronger masters and moves far sinks beside their drivers, and the hold ECO on that, which sign-off reads |
| `make place-report-l4`, `make loop-report-l4`, `make drop-l4`, `make check-floorplan-l4` | the derivative's placement report, reserve loop slack, static drop before routing (`DROP_STAGE=4_cts` and `LOOP_STAGE=4_cts` after the tree; `make drop-place` for the released block) and floorplan check |
| `make handoff-l4`, `make handoff-update-l4` | the derivative's views under `build/handoff_l4`, and the copy of the committed ones to [handoff/l4](handoff/l4) |
| `make l4-checks`, `make drc-seeds-l4` | the own checks on the derivative's final database, and further drc draws on its GDS |
| `make signoff-l4` | the derivative from a clean checkout in one invocation: flow to GDS, closure round, timing ECO, clock leaf ECO, hold ECO, hand-off views, the whole sign-off run with `--record`, own checks and drc draws |
| `make final-l4` | the derivative's routed database before its closure round, the round's input |
| `make repeat-l4 REPEAT=name` | the repeat test: the derivative's closure round and timing ECO again from the build's routed input, in variants `closure_name` and `vt_name`, with the round's state written after each step (`make repeat-round REPEAT=name` does the round of the level that `FLOW_BUILD` holds) |
| `scripts/closure_compare.py A B` | compares two rounds' results folders: names the first step whose state differs, then compares the final database, netlist, extraction and GDS; exit 0 only when all are equal |
| `scripts/clock_rails_env.sh DB STEP OUT` | the clock rail step alone on a routed database in 20 sessions of different environments and address layouts; fails unless all make the same moves |

To rebuild and hand off: `make signoff` from a clean checkout builds both levels to GDS and signs
them off, then `make handoff` has written the views of the ECO block into `build/handoff` (GDS,
LEF, Liberty at SS, TT and FF, pin order, netlist, SPEF at each corner and the integration SDC).
The LEF, Liberty and pin order are committed in [handoff/](handoff), and sign-off fails when the
rebuilt ones differ; [doc/integration.rst](doc/integration.rst) says how the views are used. The
flow holds its thread counts fixed (11 for the flow, 14 for the closure round and the hold ECO, 8
for the ECO, 14 for the derivative), since the router gives the same result again only at the same count.

`build/` may be a link to a folder elsewhere; `make` rebuilds every result from the committed
files, and a stage is redone only when the content of its inputs changes.
