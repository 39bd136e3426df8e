# Barbacena-MCS

Barbacena-MCS is the multicast replication scheduler of a 51.2 Tb/s switch. Each of the four
instances in the switch takes descriptors from four ingress pipelines and returns from the
recirculation path, looks up the multicast group in a table of 2,048 groups, and sends one copy to
every one of the 16 egress pipelines that the group names. Wide groups are served over up to four
generations through recirculation, with handles that carry the residue of the fanout. The block is
a flat ASAP7 design at 900 MHz with three lookup lanes, about 62,000 standard cells at synthesis
and 18 SRAM macros. The specification is in [doc/](doc/index.rst), starting with
[the interface](doc/interface.rst).

![Routed design of run route_grid2_closure](runs/layout_mcs.png)

The picture is the routed database of `mcs` from run `route_grid2_closure` (commit fc86971), as
`make layout-picture` draws it: the group table in two rows of four macros (grey, north and south)
with their pin faces in red, the residue store in the west column, cell density in blue (the
lanes, allocator and tracker between the rows, the egress queues in the east band), the channel
mouths kept free of cells (hatched), the M9 supply straps (VDD light red, VSS grey) and the signal
pins in green: ingress on the west edge, egress and return on the east edge, clock, reset, register
port and scan on the south edge. The ECO block has no routed database yet, so the picture is of the
frozen block.

## Targets and results

The RTL is frozen at commit bb5888d (62,220 cells at synthesis); from there on an RTL change needs
a reason from a report, a review or a failing test. Layout figures are from run `route_grid2`: the
flow to GDS at commit 10ff54e and its closure round `route_grid2_closure` at commit fc86971, whose
whole sign-off run, `signoff run signoff/mcs.toml --record`, gave the figures in
[runs/signoff.csv](runs/signoff.csv) (run `signoff_grid2`), and `make own-checks` on the same
database. Every run is in [runs/runs.csv](runs/runs.csv), with a record of each run that decided
something ([runs/route_grid2.rst](runs/route_grid2.rst), [runs/route_grid.rst](runs/route_grid.rst),
[runs/clock_tree.rst](runs/clock_tree.rst), [runs/route.rst](runs/route.rst)).

| target | limit | `mcs` measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 35 ps | met: worst +16.9 ps at SS in `func` | `signoff_grid2` |
| hold, every mode and corner | no violation | met: worst +5.0 ps in `shift` at FF, +7.0 ps in `func` at FF | `signoff_grid2` |
| slew at SS | 320 ps | met: worst 263.2 ps | `signoff_grid2` |
| register port clock | 10 ns, asynchronous | met | `signoff_grid2` |
| cells | about 50,000 (ceiling 100,000) | 62,220 synthesized, 62,269 standard cells routed (the SLVT check's count, 10,394 scan flops) | `route_grid2_closure` |
| lanes | 3 to 4, nearest 50,000 cells | 3 (four lanes: 72,585 cells) | `synth_lanes3`, `synth_lanes4` |
| throughput | at least 5,700 copies per 1000 cycles | 5,934 | bench, test=workload |
| first copy latency | at most 9 cycles | 8 | bench, test=latency |
| clock insertion, SS | 350 ps | 313.4 ps | `route_grid2_closure`, `make own-checks` |
| clock skew, SS, 10,335 sinks | 80 ps | 52.2 ps | `route_grid2_closure`, `make own-checks` |
| SLVT share | at most 28% | 25.7% | `route_grid2_closure`, `make own-checks` |
| outline | at most 51,000 um2, 1.3 tall to 1 wide | 197.748 x 257.040 um (50,830 um2), 47.4% at placement | `route_grid2` |
| scan | chains of at most 450 flops (limit 500) | 32 chains of 87 to 347 flops, all flushed | `route_grid2_closure`, `make own-checks` |
| power, workload window at TT | no limit | 138.2 mW, an estimate since the macros have typical views only | `signoff_grid2` |
| static IR drop | 3% per rail | 2.43% VDD, 2.90% VSS | `signoff_grid2` |
| DRC | no class beyond a stock block's | 0 markers beyond the 19 rules that stock blocks break too | `signoff_grid2` |
| `mcs_eco`: every target above with the kit update | same limits | not run: no ECO database of the signed-off block yet | - |

## Closed and open

`mcs` is signed off: `signoff run signoff/mcs.toml` gave SIGNOFF PASS on run `route_grid2_closure`
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and every
own check passed on the same database (`make own-checks`: clock insertion and skew, SLVT share,
scan flush through all 32 chains, the four-state check of RTL and netlist). The ECO level
`mcs_eco` is not signed off, so the block as a whole is not signed off.

Closed: the specification, interface and review table; two Murphi models of the handle protocol and
of the reserve pipeline; the Python reference model; the RTL of every unit at full size, frozen at
bb5888d; the self-checking testbench (12 runs), with coverage and mutants in CI; constraints for
the `func` and `shift` modes; the flow from synthesis to GDS with a designed floorplan, pin
placement, a power grid on M8 and M9 across the core, scan swap and stitching (again by leaf group
after the tree), a clock tree built over leaf clock gates, and a closure round on the routed
database. The kit update, the ECO stage, its own checks and the hand-off stage are written and
tried (three ECO trials, the last to GDS on an earlier database of this run with 0 routing
violations and no banned instance).

Open, listed in [signoff/pending](signoff/pending):
- The kit-update ECO level `mcs_eco`: no ECO database of the block that sign-off passed, and no
  sign-off run of `mcs_eco`. The ECO on this run's closure round was started after it and had not
  finished when this revision was written.
- The hand-off views and the release: `make handoff` is in place but has not been run on an ECO
  block that passed, so no views are committed and `signoff run --release` has not been run.
- Static drop: VSS reads 2.90% against the limit of 3% (the plan aimed at 2.5% to leave room for
  the kit update). Over the rows, each M8 strap joins M9 through the two cuts of a core stack at
  each crossing, since a second via set there broke the V8 spacing rule.
- The floorplan stage's input digest was stamped again outside make for this run after the grid change, and
  the closure round rebuilt the grid on the routed database (runs/route_grid2.rst). A run from a
  clean checkout builds the same grid at the floorplan; it has not been run since the change.

## Tools

- `signoff`, the sign-off command installed on the machine, which judges every check.
- OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang,
  Verilator 5, Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through placement, the early sign-off runs of `mcs` and `mcs_eco`, and the floorplan check |
| `make sim` | builds the testbench and runs its 12 runs (`make sim TEST=workload` for one) |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, under `build/flow/` |
| `make closure` | the closure round on the routed database, under the flow's `closure` variant (`make closure-again` runs a further round, which sign-off does not read) |
| `make clock-report` | the latest clock path at SS, stage by stage |
| `make signoff` | both levels: the flow to GDS and the closure round, the whole sign-off run of `mcs` with `--record` and the own checks, the ECO and the hand-off views, then the whole sign-off run of `mcs_eco` with `--record` and the ECO's own checks |
| `make own-checks` | the project's own checks on the routed design |
| `make kit`, `make eco`, `make eco-checks` | the kit update under `build/kit`, the ECO on a copy of the frozen database, and its own checks |
| `make handoff` | the integration views of the ECO block under `build/handoff` (`make handoff-update` copies the committed ones) |
| `make layout-picture` | the picture of a routed database (`HANDOFF_ODB`, by default the ECO's) |

`build/` may be a link to a folder elsewhere; `make` rebuilds every result from the committed
files, and a stage is redone only when the content of its inputs changes.
