# Barbacena-MCS

Barbacena-MCS is the multicast replication scheduler of a 51.2 Tb/s switch. Each of the four
instances in the switch takes descriptors from four ingress pipelines and returns from the
recirculation path, looks up the multicast group in a table of 2,048 groups, and sends one copy to
every one of the 16 egress pipelines that the group names. Wide groups are served over up to four
generations through recirculation, with handles that carry the residue of the fanout. The block is
a flat ASAP7 design at 900 MHz with three lookup lanes, about 62,000 standard cells at synthesis
and 18 SRAM macros. The specification is in [doc/](doc/index.rst), starting with
[the interface](doc/interface.rst).

![Placed design of run route_grid](runs/place_grid.png)

The picture is the placed design of run `route_grid` (commit 8452262), as `make place` draws it:
the group table in two rows of four macros (grey, north and south) with their pin faces in red, the
residue store in the west column, cell density in blue (the lanes, allocator and tracker between
the rows, the egress queues in the east band), and the channel mouths kept free of cells (hatched).
The ingress pins are on the west edge, the egress and return pins on the east edge.

## Targets and results

The RTL is frozen at commit bb5888d (62,220 cells at synthesis); from there on an RTL change needs
a reason from a report, a review or a failing test. Layout figures are from run `route_grid`
(commit 8452262 for the flow to GDS, fd3e25e for the first closure round `route_grid_closure_1`,
whose whole sign-off run, `signoff run signoff/mcs.toml --record`, gave the figures in
[runs/signoff.csv](runs/signoff.csv), and `make own-checks`). The sign-off configuration now reads
a second closure round, which has not finished yet (see below). Every run is in
[runs/runs.csv](runs/runs.csv), with a record of each run that decided something
([runs/route_grid.rst](runs/route_grid.rst), [runs/clock_tree.rst](runs/clock_tree.rst),
[runs/route.rst](runs/route.rst)).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 35 ps | -7.8 ps at SS in `func` (6 endpoints): open | `route_grid_closure_1` |
| hold, every mode and corner | no violation | met in `func` and `shift` at SS and FF | `route_grid_closure_1` |
| slew at SS | 320 ps | 3 pins at 351 to 357 ps: open | `route_grid_closure_1` |
| register port clock | 10 ns, asynchronous | met | `route_grid_closure_1` |
| cells | about 50,000 (ceiling 100,000) | 62,220 synthesized, 62,142 placed and routed without fill (10,394 scan flops) | `route_grid` |
| lanes | 3 to 4, nearest 50,000 cells | 3 (four lanes: 72,585 cells) | `synth_lanes3`, `synth_lanes4` |
| throughput | at least 5,700 copies per 1000 cycles | 5,934 | bench, test=workload |
| first copy latency | at most 9 cycles | 8 | bench, test=latency |
| clock insertion, SS | 350 ps | 311.2 ps | `route_grid_closure_1`, `make own-checks` |
| clock skew, SS, 10,335 sinks | 80 ps | 49.7 ps | `route_grid_closure_1`, `make own-checks` |
| SLVT share | at most 28% | 25.7% | `route_grid_closure_1` |
| outline | at most 51,000 um2, 1.3 tall to 1 wide | 197.748 x 257.040 um (50,830 um2), 47.4% at placement | `place_grid` |
| scan | chains of at most 450 flops (limit 500) | 32 chains of 87 to 347 flops, all flushed | `route_grid_closure_1` |
| power, workload window at TT | no limit | 138.2 mW, an estimate since the macros have typical views only | `route_grid_closure_1` |
| static IR drop | 3% per rail | 1.97% VDD, 1.67% VSS | `route_grid_closure_1` |
| DRC | no class beyond a stock block's | 14,214 markers of two V8 rules at the new M8 to M9 vias: open (the 35 M6.W.2 markers are gone) | `route_grid_closure_1` |

## Closed and open

Closed: the specification, interface and review table; two Murphi models of the handle protocol and
of the reserve pipeline; the Python reference model; the RTL of every unit at full size, frozen at
bb5888d; the self-checking testbench (12 runs), with coverage and mutants in CI; constraints for
the `func` and `shift` modes; the flow from synthesis to GDS with a designed floorplan, pin
placement, a power grid on M8 and M9 across the core, scan swap and stitching (again by leaf group
after the tree), a clock tree built over leaf clock gates, and closure rounds on the routed
database. In the whole sign-off run of the first closure round, 24 checks pass:
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power (the workload's window), LVS, parasitics, corners, clocks, sdc, constrained,
exceptions and goals. The static drop is within its limit (1.97% VDD, 1.67% VSS); the run lists it
as failed only because signoff/pending still held its row, which is now removed. Antennas are not applicable, since the kit has no antenna rules.

Open, listed in [signoff/pending](signoff/pending):
- DRC: 14,202 markers of V8.S.1-2 and 12 of V8.W.1. The new grid's M8 to M9 via arrays stand
  0.114 um apart, closer than the deck allows in an array, and the VSS M8 strap on the core's
  lower edge takes clipped cuts. The fix is a wider cut pitch and the edge strap moved in, which
  rebuilds the floorplan and everything after it.
- Setup -7.8 ps at SS and slew on 3 pins at SS in the first closure round, whose rerouted scan
  enable nets moved its timing after repair. The second round repairs both with margins.
- The second closure round (15 ps of setup margin, 25% of slew margin) changed 92 cells, and the
  flow's extraction then read +19.7 ps of setup. Its incremental detailed route stopped on a scan
  enable pin without an access point (DRT-1231), as the first round's had, and it was routing the
  scan enable nets again when the session ended. It has no sign-off run.
- The kit-update ECO level `mcs_eco`: the kit update, the ECO stage, its sign-off configuration
  and checks are in place, but the ECO has not been run to a routed database. A trial on the first
  closure round stopped in detailed routing ([runs/route_grid.rst](runs/route_grid.rst)).
- The hand-off views and the release: `make handoff` is in place but has not been run on the ECO
  block, so no views are committed.

The design is not signed off.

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
| `make closure` | the two closure rounds on the routed database, under the flow's `closure` and `closure2` variants |
| `make clock-report` | the latest clock path at SS, stage by stage |
| `make signoff` | the flow to GDS and the closure rounds, the whole sign-off run with `--record`, then the project's own checks |
| `make own-checks` | the project's own checks on the routed design |
| `make kit`, `make eco`, `make eco-checks` | the kit update under `build/kit`, the ECO on a copy of the frozen database, and its own checks |
| `make handoff` | the integration views of the ECO block under `build/handoff` (`make handoff-update` copies the committed ones) |

`build/` may be a link to a folder elsewhere; `make` rebuilds every result from the committed
files, and a stage is redone only when the content of its inputs changes.
