# Barbacena-MCS

Barbacena-MCS is the multicast replication scheduler of a 51.2 Tb/s switch. Each of the four
instances in the switch takes descriptors from four ingress pipelines and returns from the
recirculation path, looks up the multicast group in a table of 2,048 groups, and sends one copy to
every one of the 16 egress pipelines that the group names. Wide groups are served over up to four
generations through recirculation, with handles that carry the residue of the fanout. The block is
a flat ASAP7 design at 900 MHz with three lookup lanes, about 62,000 standard cells at synthesis
and 18 SRAM macros. The specification is in [doc/](doc/index.rst), starting with
[the interface](doc/interface.rst).

![Routed design](runs/route.png)

The picture is the routed design of run `route_spaced`, as the flow draws it: the group table in two rows of four macros
(north and south), the residue store in the west column, the lanes, allocator and tracker between
the rows, and the egress queues in the east band, with the ingress pins on the west edge and the
egress and return pins on the east edge.

## Targets and results

The RTL is frozen at commit bb5888d (62,220 cells at synthesis); from there on an RTL change needs
a reason from a report, a review or a failing test. Layout and sign-off figures are
from run `route_closure_1` (commit 7611e1e, `make closure`, then `signoff run signoff/mcs.toml
--record`, whose figures are in [runs/signoff.csv](runs/signoff.csv), and `make own-checks`); bench
figures from the same sign-off run. Every run is in [runs/runs.csv](runs/runs.csv), with a record for each run that
decided something ([runs/route.rst](runs/route.rst), [runs/clock_tree.rst](runs/clock_tree.rst)).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 35 ps | +24.7 ps at SS (worst of both modes and three corners) | `route_closure_1` |
| hold, every mode and corner | no violation | -1.7 ps in the shift mode at SS, 3 scan inputs: open; met in `func` | `route_closure_1` |
| register port clock | 10 ns, asynchronous | met | `route_closure_1` |
| cells | about 50,000 (ceiling 100,000) | 62,220 synthesized, 65,453 routed (10,400 flops, 708 clock gates) | `route_closure_1` |
| lanes | 3 to 4, nearest 50,000 cells | 3 (four lanes: 72,585 cells) | `synth_lanes3`, `synth_lanes4` |
| throughput, plan workload | 5,067 at three lanes (95% of 5,333) | 5,279 copies per 1000 cycles | bench, test=workload |
| throughput, locked goal | 7,600 (four lanes) | not met at three lanes: open | see below |
| first copy latency | at most 9 cycles | 8 | bench, test=latency |
| clock insertion, SS | 350 ps | 353.7 ps: open | `route_closure_1`, `make clock-tree` |
| clock skew, SS, 10,335 sinks | 80 ps | 61.6 ps; port registers within -26.1 and +16.5 ps of their mean | `route_closure_1`, `make clock-tree` |
| SLVT share | at most 28% | 24.2% | `route_closure_1` |
| outline | 1.3 tall to 1 wide, 48% start | 197.748 x 257.040 um die, 47.8% at the floorplan | `place_frozen` |
| scan | chains of at most 450 flops (limit 500) | 32 chains of 87 to 334 flops, all flushed | `route_closure_1` |
| static IR drop | 3% per rail | 34.2% VDD, 62.0% VSS: open | `route_closure_1` |
| DRC | no class beyond a stock block's | 35 markers of M6.W.2: open | `route_closure_1` |

## Closed and open

Closed: the specification, interface and review table; two Murphi models of the handle protocol and
of the reserve pipeline; the Python reference model; the RTL of every unit at full size, frozen at
bb5888d; the self-checking testbench (12 runs), with coverage of 99.5% of lines and 98.9% of
branches and 27 of 30 mutants caught (15 of 20 in control logic), all in CI; constraints for the `func` and `shift` modes; the
flow from synthesis to GDS with a designed floorplan, pin placement, power grid, scan swap and
stitching, a clock tree built over leaf clock gates, and a closure round on the routed database.
In the whole sign-off run of `route_closure_1`, 23 checks pass: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
LVS, parasitics, corners, clocks, sdc, constrained and exceptions. Antennas are not applicable, since
the kit has no antenna rules.

Open, listed in [signoff/pending](signoff/pending):
- Static IR drop and the M6 width markers. Both come from the power grid, which has M8 only over the
  macros and via stacks too tall at the macro grid's M8 straps. The fix needs a new grid and a new
  floorplan.
- Hold in the shift mode (-1.7 ps on three scan inputs at SS) and slew on 11 pins at SS. The
  closure round extracts without via resistance and repairs only the functional mode; a second
  round that fixes both stopped in detailed routing ([runs/route.rst](runs/route.rst)).
- Clock insertion delay, 353.7 ps against 350 ps, after three tree structures
  ([runs/clock_tree.rst](runs/clock_tree.rst)).
- The locked throughput goal of 7,600 copies per 1000 cycles, which is the four-lane figure. The
  sizing rule set three lanes at the first synthesis, whose ceiling on the plan's workload is 5,333,
  so that goal cannot be met as stated.

The design is not signed off.

## Tools

- `signoff`, the sign-off command installed on the machine, which judges every check.
- OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang,
  Verilator 5, Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through placement, the early sign-off run and the floorplan check |
| `make sim` | builds the testbench and runs its 12 runs (`make sim TEST=workload` for one) |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, under `build/flow/` |
| `make closure` | the closure round on the routed database, under the flow's `closure` variant |
| `make signoff` | the flow to GDS and the closure round, the whole sign-off run with `--record`, then the project's own checks |
| `make own-checks` | the project's own checks on the routed design |

`build/` may be a link to a folder elsewhere; `make` rebuilds every result from the committed
files, and a stage is redone only when the content of its inputs changes.
