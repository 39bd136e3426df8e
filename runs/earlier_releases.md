# Releases 1.0 to 1.1.1

This record keeps the README of commit e72d439 from its release paragraph to its open list, as it
stood before the RTL mends of release 1.2 (Design review, rows 29 to 32). Its figures are those of
the layouts of the RTL before the mends; the files and runs that it names are in the history at
the commits it gives.

Release 1.0 is the three-lane block, `mcs`, and `mcs_eco` after the kit update, both signed off.
Release 1.1 is release 1.0 unchanged plus the four-lane derivative `mcs_l4`, the same top with
`MCS_LANES` = 4 on the updated kit, routed, closed and signed off. Release 1.1 is commit 6a1afc9:
from two fresh clones of it with no build/ and an empty `HOME`, side by side, `make signoff-l4`
(run `release11_l4`) and `make signoff` (run `release11_released`) each ended with exit 0, with
SIGNOFF PASS at all three levels, every own check passing and runs/signoff.csv unchanged, and
`signoff run --release` gave SIGNOFF PASS at each level in the same clones (runs
`release11_rel_l4`, `release11_rel_eco`, `release11_rel_mcs`).

**Release 1.1 does not repeat and is withdrawn:** a third fresh clone of 6a1afc9 (run
`release11_l4_min`) routed the derivative's closure round to another result and failed `rebuilt`,
because one step of that round took its buffers in an order that the session's memory addresses
decided (section Release 1.1 below). **Release 1.1.1** (commit f6bdccc) fixes that step and carries
the derivative's views and figures from a build with the fix; the round now repeats byte for byte.
A fresh clone of f6bdccc in the minimal environment (run `release111_l4_min`) built and signed it
off with exit 0 and SIGNOFF PASS, `rebuilt` 5 of 5, and a fresh clone's `make signoff` (run
`release111_released`) gave SIGNOFF PASS at both released levels; the second `mcs_l4` clone and the
`--release` runs were stopped by a full disk, so release 1.1.1 stays a candidate (section Release
1.1.1).

![Routed ECO block, run eco_grid2](layout_eco_r111.png)

The picture is the delivered block, the routed database of `mcs_eco` from run `eco_grid2` (commit
bd4c074), as `make layout-picture` draws it: the group table in two rows of four macros (grey,
north and south) with their pin faces in red, the residue store in the west column, cell density in
blue (the lanes, allocator and tracker between the rows, the egress queues in the east band), the
channel mouths kept free of cells (hatched), the M9 supply straps (VDD light red, VSS grey) and the
signal pins in green: ingress on the west edge, egress and return on the east edge, clock, reset,
register port and scan on the south edge. The frozen block before the ECO is drawn the same way in
[layout_mcs_r111.png](layout_mcs_r111.png).

## Release 1.0

Release 1.0 is commit 2742124. The release runs (`signoff run --release`, runs `release_mcs` and
`release_eco` at 6323c1e) and the clean build (`clean_build_4` at 5701235) ran on the same inputs
of every flow, ECO and hand-off stage, since the commits between them and 2742124 changed records,
documents, the ECO's swap case and the drc draws only. `make signoff` from a fresh clone of
2742124, in one invocation with no build/ and an empty `HOME` on an otherwise idle machine (run
`clean_build_5`), finished in 2 h 32 min with exit 0: SIGNOFF PASS for `mcs` (28 checks) and
`mcs_eco` (30 checks), every own check passing, and runs/signoff.csv unchanged by both `--record`
runs. The figures below are those of the release's runs.

Later work keeps release 1.0 buildable with its results unchanged. The lane count now comes from
each level's design file, and the three-lane synthesized netlist is byte-equal to the release's
(sha1 5ba027f3); how the later stages were shown unchanged is in
[runs/released_unchanged.rst](released_unchanged.rst).

## Release 1.1.1

Release 1.1.1 is commit f6bdccc. It replaces release 1.1 for `mcs_l4`; release 1.0 is unchanged.
The closure round's clock rail step now takes the buffers in the order of their names
(flow/closure_clock_rails.tcl), and the round writes its state after each step for the derivative
(flow/closure_digest.tcl), so that two rounds can be compared step by step
(`scripts/closure_compare.py`, `make repeat-l4`). Its runs ([runs/route_l4.rst](route_l4.rst),
sections Release 1.1 did not repeat and after):

| run | what | result |
|---|---|---|
| `clock_rails_env_new` | the new step alone, 20 sessions of different environments and address layouts | one order and one placement in all 20 (the old step: four placements, `clock_rails_env_old`) |
| `final_l4_r` | the derivative's routed input, `make final-l4` at 3f523dc | base route as in every build (55,692 / 16,100 / ... / 0) |
| `closure_l4_r0`, `closure_l4_r1` | two closure rounds and timing ECOs from that input at 14 threads | equal at every step (cells, nets, global route guides, routed DEF); final database, netlist, extraction and GDS equal byte for byte; setup -0.63 to +7.57 ps on the flow's extraction with two swaps |
| `signoff_l4_j` | `make signoff-l4` on `closure_l4_r0`'s build with its views in handoff/l4 | SIGNOFF PASS `mcs_l4`, 29 checks (`rebuilt` 5 of 5), every own check passing; its `--record` wrote the `mcs_l4` rows of runs/signoff.csv |
| `release111_a` | `make signoff-l4` from a fresh clone of 54f4f93 (flow inputs of f6bdccc) in the minimal environment, read up to its views | routed input, closure round and timing ECO byte-equal to `closure_l4_r0`'s; views byte-equal to f6bdccc's |
| `released_repeat` | `make signoff` from a fresh clone of 3f523dc | exit 0 in 2 h 55 min, SIGNOFF PASS `mcs` (28) and `mcs_eco` (30), every own check passing, runs/signoff.csv unchanged |
| `released_round_r1`, `released_round_r2` | two more closure rounds of `mcs` from that build's input | equal to each other at every step and to the build's own round in every view: the released round repeats |
| `release111_l4_min` | `make signoff-l4` from a fresh clone of f6bdccc, no build/, empty `HOME`, only `PATH`, `HOME`, `FLOW_HOME`, `PYTHON_EXE` and `TERM` set, nice 2, beside the two runs below | exit 0 in 3 h 37 min, peak 20.3 GB: SIGNOFF PASS `mcs_l4`, 29 checks, `rebuilt` 5 of 5, every own check passing, drc draws 254 of 567 windows; checkout unchanged (runs/signoff.csv unchanged); base route, closure round (every step) and timing ECO byte-equal to `closure_l4_r0`'s |
| `release111_released` | `make signoff` from a fresh clone of f6bdccc, empty `HOME` | exit 0 in 3 h 45 min, peak 20.0 GB: SIGNOFF PASS `mcs` (28) and `mcs_eco` (30), every own check passing, checkout unchanged |
| `release111_l4` | `make signoff-l4` from a second fresh clone of f6bdccc, empty `HOME`, this shell's environment | base route, closure round (every step), timing ECO and views byte-equal to the above; its sign-off run stopped on a full disk (no verdict) |
| `release111_rel_l4`, `release111_rel_mcs`, `release111_rel_eco` | `signoff run --release` in those clones | stopped on the same full disk within six minutes (no verdict) |

The disk filled at about 10:09 on 2026-12-23 while `release111_l4` was in its sign-off run and the
three `--release` runs had just begun: the machine's swap had been enlarged by two files (44 GB)
to carry three builds' detailed routes side by side, and with three build folders that left too
little room. Every run that was writing then stopped on "No space left on device"; none gave a
verdict. So still to run for release 1.1.1: the sign-off run of a second fresh clone of f6bdccc
(`make signoff-l4`, whose builds up to the views are already shown byte-equal) with figures equal
to `release111_l4_min`'s, and `signoff run --release` at the three levels. Until they pass,
release 1.1.1 is a candidate.

Observed in `release111_l4_min` against `signoff_l4_j` (same design, same views): every figure of
sign-off's report is equal but two that `--record` does not write. The mutant check's control
draw set mutant 109 aside by its rule and drew another, which was caught (16 of 20, 80%), where
`signoff_l4_j` kept 109 as a survivor (15 of 20, 75%); both pass the bar of 70%. The tests named
as catching each mutant differ too (the first of the parallel runs to catch it). These are the
sign-off command's own choices; the project's files and builds do not enter them.

Seen in `release111_released`: `make signoff` ran the ECO twice. The background sign-off of `mcs`
enters the flow's stages again, whose first step dates every file of the flow build anew
(flow/synth.mk, flow-inputs), while the foreground copied the closure round's database into the
ECO; the copy came out older than its source, and `make signoff-eco` redid the ECO (about 35
minutes). The second ECO's views were rebuilt equal to the committed ones (`rebuilt` 5 of 5 in
SIGNOFF PASS `mcs_eco`), so the result is unchanged; the race costs time only and is not fixed.

## Release 1.1

**Release 1.1 did not repeat in a later clean build, and its claim of SIGNOFF PASS for `mcs_l4`
from a clean checkout does not hold.** A third fresh clone of 6a1afc9, built as a new user would
(no build/, an empty `HOME`, only `PATH`, `HOME`, `FLOW_HOME`, `PYTHON_EXE` and `TERM` set, nice 2,
beside `make signoff` in a fourth clone; run `release11_l4_min`), ended `make signoff-l4` with exit 2
in 2 h 54 min: SIGNOFF FAIL `mcs_l4`, 28 passed, `rebuilt` failed on one entry of the SS view
(`ret_desc[3]` setup constraint -109.896 against the committed -108.722 ps), and its `--record` run
changed runs/signoff.csv (setup +7.387 ps against +7.155, hold +4.617 ps against +5.154, wire
982,538 um against 982,545). Every step
up to the closure round matched the records; the round's detailed route began from 12,037
violations and routed to a third result. The same inputs have given three routed results in four
builds: the working build's (982,521 um, +7.4 ps), `fresh_l4`'s and `release11_l4`'s (982,545 um,
+7.155 ps), and this one. So a clean build of 6a1afc9 passes or fails `rebuilt` by chance. The
same build's `make signoff` (2 h 59 min, exit 0) gave SIGNOFF PASS for `mcs` and `mcs_eco` with
the release 1.0 figures, as every clean build has.

The cause ([runs/route_l4.rst](route_l4.rst), section Release 1.1 did not repeat): the
derivative's closure round first moves its 26 macro clock buffers beside supply stacks, each
claiming the nearest free stack, and took them in the order of `lsort` over their database
handles, whose text holds each object's memory address. The addresses follow the size of the
process environment, which Tcl copies onto the heap before the database is read, and the
randomized address layout. On one routed input the old step placed the buffers in four different
ways in 20 sessions that differed only in one environment variable's length (run
`clock_rails_env_old`), and two closure rounds started from the same command in two environments
first differed at that step (`closure_l4_old_pad0`, `closure_l4_old_pad112`). The builds of
`fresh_l4` and `release11_l4` were launched by the same command, so they agreed; the minimal
environment of `release11_l4_min` did not.

Release 1.1 is commit 6a1afc9. Its runs, each from a fresh clone of that commit with no build/ and
an empty `HOME`, the two builds side by side at nice 2 on 15 cores
([runs/route_l4.rst](route_l4.rst), section Release 1.1):

| run | command | result |
|---|---|---|
| `release11_l4` | `make signoff-l4` | exit 0 in 3 h 16 min: SIGNOFF PASS `mcs_l4` (29 checks with `--record`, its committed views rebuilt equal), every own check passing, drc draws of seeds 1 to 3 passing |
| `release11_released` | `make signoff` | exit 0 in 2 h 46 min: SIGNOFF PASS `mcs` (28 checks) and `mcs_eco` (30 checks), every own check passing |
| `release11_rel_l4` | `signoff run signoff/mcs_l4.toml --release` | SIGNOFF PASS, 30 checks (record 21 of 21), 27 min 38 s at 7 threads after `release11_l4` |
| `release11_rel_eco`, `release11_rel_mcs` | `signoff run --release` at the released levels | SIGNOFF PASS: `mcs_eco` 31 checks, `mcs` 29 checks (record 21 of 21 each), one after the other at 7 threads in `release11_released`'s clone |

Neither clone's checkout changed (`git status` clean), so runs/signoff.csv was unchanged by all
three `--record` runs. The figures of every level are those of release 1.0 and of the derivative's
earlier fresh-clone build (`fresh_l4`), to the last digit that sign-off reports.

## Targets and results

The RTL is frozen at commit bb5888d (62,220 cells at synthesis); from there on an RTL change needs
a reason from a report, a review or a failing test. The frozen block `mcs` is run `route_grid2`:
the flow to GDS at commit 10ff54e and its closure round `route_grid2_closure` at commit fc86971,
signed off by run `signoff_grid2` (`signoff run signoff/mcs.toml --record`). The delivered block
`mcs_eco` is the kit update by ECO on that closure round, run `eco_grid2` at commit bd4c074, signed
off by run `signoff_eco_grid2` (`signoff run signoff/mcs_eco.toml --record`). Both runs' figures are
in [runs/signoff.csv](signoff.csv); the own checks are `make own-checks` and `make eco-checks`
on the same databases. The release runs (`signoff run --release`) at both levels are
`release_mcs` and `release_eco` at commit 6323c1e. Every run is in [runs/runs.csv](runs.csv), with a record of
each run that decided something ([runs/release.rst](release.rst), [runs/eco.rst](eco.rst), [runs/route_grid2.rst](route_grid2.rst),
[runs/route_grid.rst](route_grid.rst), [runs/clock_tree.rst](clock_tree.rst),
[runs/route.rst](route.rst)).

| target | limit | `mcs` (frozen) | `mcs_eco` (delivered) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 35 ps | met: worst +16.9 ps in `func` | met: worst +6.5 ps in `func` |
| hold, every mode and corner | no violation | met: worst +5.0 ps in `shift` at FF | met: worst +5.9 ps in `shift` at FF |
| slew at SS | 320 ps | met: worst 263.2 ps | met: worst 254.2 ps |
| register port clock | 10 ns, asynchronous | met | met |
| cells | about 50,000 (ceiling 100,000) | 62,220 synthesized, 62,269 standard cells routed (10,394 scan flops) | 62,342 standard cells (82 changed by the ECO) |
| lanes | 3 to 4, nearest 50,000 cells | 3 (four lanes: 72,585 cells, runs `synth_lanes3`, `synth_lanes4`) | 3 |
| throughput | at least 5,700 copies per 1000 cycles | 5,934 (bench, test=workload) | 5,934 |
| first copy latency | at most 9 cycles | 8 (bench, test=latency) | 8 |
| clock insertion, SS | 350 ps | 313.4 ps | 322.8 ps |
| clock skew, SS, 10,335 sinks | 80 ps | 52.2 ps | 54.5 ps |
| SLVT share | at most 28% | 25.7% | 25.7% |
| banned cells of the kit update | none | - | none (0 found, 0 left) |
| outline | at most 51,000 um2, 1.3 tall to 1 wide | 197.748 x 257.040 um (50,830 um2) | the same, with pins and macros as frozen |
| scan | chains of at most 450 flops (limit 500) | 32 chains of 87 to 347 flops, all flushed | all 32 flushed |
| power, workload window at TT | no limit | 138.2 mW | 138.7 mW (estimates: the macros have typical views only) |
| static IR drop | 3% per rail | 2.43% VDD, 2.90% VSS | 2.43% VDD, 2.90% VSS |
| DRC | no class beyond a stock block's | 0 markers beyond the 19 rules that stock blocks break too | 0 markers beyond them |
| sign-off | SIGNOFF PASS | PASS, 28 checks (`signoff_grid2`) | PASS, 30 checks (`signoff_eco_grid2`) |
| release | SIGNOFF PASS with `--release` | PASS, 29 checks (`release_mcs`) | PASS, 31 checks (`release_eco`) |

## Four-lane derivative `mcs_l4`

`mcs_l4` is the same top with `MCS_LANES` = 4 ([design_l4.json](../design_l4.json)), built on the kit
update from synthesis on, in build/flow_l4. Its RTL is frozen at commit 59635d9: the three-lane
netlist is byte-equal to the release's (sha1 5ba027f3), and a later RTL change needs a reason from
a report, a review or a failing test. Its limits are
[signoff/mcs_l4.limits.toml](../signoff/mcs_l4.limits.toml). The placement record is
[runs/place_l4.rst](place_l4.rst) and the record from the grid to sign-off is
[runs/route_l4.rst](route_l4.rst) (run `route_l4`: grid and placement at 068e6e8, tree and
route at 9263138; the first closure round `closure_l4_d` and its failed sign-off `signoff_l4_r1`,
and a second round `closure_l4_e`, tried and not kept; the closure round with the load-slew repair
`closure_l4_f` and the timing ECO `vt_l4` at cfc1d0b, signed off by `signoff_l4_h` at 2bee0d8 with
its own checks `checks_l4_h`; rebuilt from a fresh clone of 0007985 as run `fresh_l4`, signed
off on that build by `signoff_l4_i` and `release_l4` at 9c60171; rebuilt again from a fresh clone
of 6a1afc9 for release 1.1 as run `release11_l4`, with the same result, and by `release11_l4_min`
with another; for release 1.1.1 the closure round with the clock rail step in name order,
`closure_l4_r0` and its repeat `closure_l4_r1`, signed off by `signoff_l4_j` at f6bdccc's views).
The figures below are those of `signoff_l4_j` on `closure_l4_r0`'s timing ECO database, which
sign-off, the views and the own checks read.

![Routed four-lane block, run route_l4](layout_l4_r111.png)

The picture is the routed derivative after its timing ECO (run `fresh_l4`), drawn as the released block's:
the same macro rows and residue column on a larger die, the lanes between the table rows and the
egress queues in the east band. The empty area south of the north row's east channel is explained in
the record.

| target | limit | `mcs_l4` |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 35 ps | met: worst +7.6 ps in `func` |
| hold, every mode and corner | no violation | met: worst +4.6 ps in `shift` at FF |
| slew at SS | 320 ps | met: worst 249.1 ps |
| throughput | at least 7,600 copies per 1000 cycles | 7,710 (bench, test=workload); model 7,680 |
| first copy latency | at most 9 cycles | 8 (bench, test=latency) |
| cells | ceiling 100,000 | 74,701 synthesized, 74,781 standard cells routed (11,076 scan flops) |
| coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | lines 99.5%, branches 98.9%, mutants 27 of 30, 15 of 20 in control logic |
| outline | at most 54,500 um2, 1.3 tall to 1 wide | 204.39 x 265.68 um (54,302 um2), 47.5% at the floorplan |
| clock insertion, SS | 350 ps | 335.3 ps (own check on the extraction) |
| clock skew, SS, 11,017 sinks | 80 ps | 61.5 ps |
| SLVT share | at most 28% | 23.7% |
| banned cells of the kit update | none | none (0 found) |
| scan | chains of at most 450 flops | 32 chains, longest 366 flops, all flushed |
| power, workload window at TT | no limit | 143.4 mW (estimates: the macros have typical views only) |
| static IR drop | 3% per rail (aim 2.5%) | 2.36% VDD, 2.37% VSS |
| DRC | no class beyond a stock block's | 0 markers beyond the 19 rules that stock blocks break too (90,764 markers in those), on 114 of 567 windows; with `make drc-seeds-l4` 254 of 567 (44.8%, `signoff_l4_j`) |
| sign-off | SIGNOFF PASS | PASS, 29 checks with `--record` (`signoff_l4_j`, `make signoff-l4` on the working build of release 1.1.1), and from a fresh clone of f6bdccc in the minimal environment (`release111_l4_min`, runs/signoff.csv unchanged); the second clone's sign-off run did not finish (`release111_l4`, full disk) |
| release | SIGNOFF PASS with `--release` | not yet on release 1.1.1's build (`release111_rel_l4` stopped on a full disk); PASS, 30 checks, on release 1.1's (`release11_rel_l4`) |

## Closed and open

Release 1.0 is signed off: SIGNOFF PASS for `mcs` (run `signoff_grid2`) and for `mcs_eco` (run
`signoff_eco_grid2`), with every own check passing on each database (`make own-checks`, `make
eco-checks`), and `signoff run --release` gave SIGNOFF PASS at both levels (runs `release_mcs` and
`release_eco`, [runs/release.rst](release.rst)). `make signoff` from a fresh clone of 2742124
rebuilt both levels in one invocation and gave SIGNOFF PASS at each (run `clean_build_5`), as did
the earlier resumed clean build (`clean_build_4`, [runs/clean_build.rst](clean_build.rst)).
After the lane define, `make signoff` in a fresh clone of f17c328 (run `released_check`,
[runs/released_unchanged.rst](released_unchanged.rst)) repeated the release stage by stage
and gave SIGNOFF PASS for `mcs` (28 checks) and `mcs_eco` (30 checks) with runs/signoff.csv
unchanged by both `--record` runs. Its own clock tree check failed there on a fault of the flow
settings' reading, fixed in dcda460 and passing since on both rebuilt databases with the release's
figures. `make signoff` from fresh clones of 0007985 (run `fresh_released`) and of 6a1afc9 (run
`release11_released`, release 1.1) gave SIGNOFF PASS for both levels with every own check passing,
the release's figures and runs/signoff.csv unchanged.

Closed for release 1.0: the specification, interface and review table; two Murphi models of the
handle protocol and of the reserve pipeline; the Python reference model; the RTL of every unit at
full size, frozen at bb5888d for three lanes; the self-checking testbench (12 runs), with coverage
and mutants in CI; constraints for the `func` and `shift` modes; the flow from synthesis to GDS
with a designed floorplan, pin placement, a power grid on M8 and M9 across the core, scan swap and
stitching (again by leaf group after the tree), a clock tree built over leaf clock gates, and a
closure round on the routed database; the kit update, the ECO stage (82 cells changed, no banned
instance found or left) and its own checks; the hand-off views, committed in [handoff/](../handoff)
and compared by sign-off.

Closed for `mcs_l4`: the lane count from each level's design file, with the netlist's lane check
and its bad case in CI; the four-lane egress hold and intake arbiter, chosen by LANES, with the
reference model's figures in the specification (Intake and arbitration, Ordering and the egress
side, Throughput), and the allocator's grant order stated as the RTL makes it (Handles and
returns); the bench, coverage and mutants at four lanes; the derivative's flow on the kit update
to GDS, with its floorplan, a grid reworked for the centre band (M9 straps from 0.9 um), placement,
the released tree, routing, a closure round that splits the loads of nets whose wire alone nears
the slew limit, a timing ECO by threshold voltage, and hand-off views (committed in
[handoff/l4](../handoff/l4) and compared by its sign-off); SIGNOFF PASS with `--record` on the
working build of release 1.1.1 (run `signoff_l4_j`, which wrote its rows of runs/signoff.csv); a
closure round that repeats byte for byte from one input (`closure_l4_r0`, `closure_l4_r1`), with
the cause of release 1.1's different results found and fixed; its own checks on the final database
(`make l4-checks`: four-state simulation of the RTL and the netlist, SLVT share, clock tree, scan
flush of all 32 chains, banned masters, floorplan); review rows 24 to 28 in
[doc/design_review.rst](../doc/design_review.rst), with the runs that now cover them.

CI: `make ci` runs in five parts side by side (flow/ci.mk). Its whole run took 1,009 s (16.8 min)
on the landing of 6a1afc9, `.ci/run` in a fresh clone of 74d69b0 with an empty `HOME` on this
otherwise idle machine took 1,048 s (17.5 min, run `ci_74d69b0`), and in a fresh clone of 5d70c81
993 s (16.6 min, run `ci_5d70c81`, with the repeat comparison's bad case in its self-tests), under
the requirements' aim of 20 minutes; the run of 647c042 had taken
1,592 s, and 2,546 s before the parts. By this machine's stage times its longest part is the
four-lane flow through placement with its early sign-off; the CI run's own part times are not on
record, and no check was left out to shorten it.

Open (the list of open sign-off items, [signoff/pending](../signoff/pending), is empty):
- Release 1.1.1 is a candidate. From fresh clones of f6bdccc, `make signoff-l4` in the minimal
  environment (`release111_l4_min`) and `make signoff` (`release111_released`) passed with
  runs/signoff.csv unchanged; the second `make signoff-l4` clone (`release111_l4`) and the
  `--release` runs at the three levels stopped on a full disk and must run again. Release 1.1
  (6a1afc9) is withdrawn: its clean builds pass or fail `rebuilt` by the environment they run in.
- `make signoff` can redo the ECO once (about 35 minutes, same result) when the background
  sign-off of `mcs` re-dates the flow build after the ECO's input was copied
  (`release111_released`); not fixed.
- Sign-off's mutant check set the derivative's control mutant 109 aside in `release111_l4_min`
  and not in `signoff_l4_j` (80% against 75%, bar 70%); the figure is not recorded, and the
  choice is the sign-off command's.
- The earlier different routed results are explained by the clock rail step's address order
  (runs/route_l4.rst): shown on this session's routed input for the old step, not by replaying the
  earlier builds, whose environments were not kept. The first-iteration counts once quoted for
  `fresh_l4` and `release11_l4` (8,761 and 12,115) were probably the iteration's last progress line
  and its total; their logs are gone.
- runs/route_l4.rst quotes the working build's sign-off (`signoff_l4_h`) and checks in its
  earlier sections; the released figures are in its later sections, the last being release
  1.1.1's.
- The closure round's 15 ps setup margin was used up by the routing of its own changes, on the
  derivative as on the first round (-0.82 ps on the routed round, run `closure_l4_f`), since its
  repairs time new nets without wires; the timing ECO by threshold voltage (`make vt-l4`) brought
  it to +7.6 ps with two cells in release 1.1.1's build (`signoff_l4_j`; +7.2 ps in release 1.1),
  and stopped at a lane 3 stage gate's enable path whose cells are all SLVT already. Hold is met
  by +4.6 ps (`shift` at FF).
- The released levels' closure round and ECO read closure.tcl and wire_slew.tcl, which changed
  after the release: moved cells are routed again, the wire-slew repair skips taken names, and
  the load-slew repair exists but is off for them. With those paths off they take the same steps
  as before; their results are shown unchanged by the fresh-clone runs above and by
  `released_repeat` (3f523dc), whose closure round two further rounds repeated byte for byte.
- The empty area south of the north row's east channel (x = 104 to 132 um, y = 160 to 178 um) is
  left: it is not kept empty by any rule, and the lanes are not drawn into it by their nets; a
  placer density of 0.55 spread the centre band but did not fill it (runs/route_l4.rst).
- The derivative's GDS of release 1.1.1 was checked by the deck on 254 of its 567 windows (44.8%:
  the sign-off draw and `make drc-seeds-l4`, seeds 1 to 3, all passing, in `signoff_l4_j`); the
  other 313 were not checked.
- The reference model takes the lowest free pair when it grants, while the RTL's candidate of a
  parity stays until granted; the pair numbers can differ between them, the throughput figures do
  not depend on it.
- The four-lane workload meets 7,600 by 1.4% (7,710), so later changes must be checked against it.
  Four-lane control mutants 95, 99, 101, 103 and 109 survive (15 of 20, bar 14); the three-lane
  mutants stand at 26 of 30, exactly at the 85% bar.
- Static drop: VSS reads 2.90% against the limit of 3% at both released levels (the plan aimed at
  2.5% to leave room). Over the rows, each M8 strap joins M9 through the two cuts of a core stack
  at each crossing, since a second via set there broke the V8 spacing rule.
- The ECO's swap and rebuild of banned cells did not run on this block, which has none. That code
  runs in `make eco-swap` (in CI) on a case of one instance of each of the 132 banned masters:
  none left, the xp33 case proved equal before and after by SAT, the sequential replacements equal
  in Liberty (run `eco_swap_1`). No placed block with a rebuilt gate has been through the ECO's
  repair and routing or sign-off's equivalence ([runs/eco.rst](eco.rst)).
- Sign-off's drc runs the deck on a draw of 104 of the die's 520 windows. Three further draws on
  the ECO block's GDS (`make drc-seeds`, runs `drc_eco_seed1` to `3`, `--seed` 1 to 3) passed with
  no marker beyond the stock rules; with the sign-off run's draw they covered 220 of the 520 windows
  (42.3%, counted by `scripts/drc_windows.py`). The other 300 windows have not been checked by the
  deck, and the frozen block's GDS was checked only in its sign-off draw.

