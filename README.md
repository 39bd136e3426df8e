# Barbacena-MCS

Barbacena-MCS is the multicast replication scheduler of a 51.2 Tb/s switch. Each of the four
instances in the switch takes descriptors from four ingress pipelines and returns from the
recirculation path, looks up the multicast group in a table of 2,048 groups, and sends one copy to
every one of the 16 egress pipelines that the group names. Wide groups are served over up to four
generations through recirculation, with handles that carry the residue of the fanout. The block is
a flat ASAP7 design at 900 MHz with three lookup lanes, about 60,000 standard cells and 18 SRAM
macros. The specification is in [doc/](doc/index.rst), starting with
[the interface](doc/interface.rst).

![Placed design](runs/place.png)

The picture is the placed design of run `place_lanes3`: the group table in two rows of four macros
(north and south), the residue store in the west column, the lanes, allocator and tracker between
the rows, and the egress queues in the east band.

## Targets and results

Placement figures are from commit 3485b6c (run `place_lanes3`, repeated there with identical figures), bench figures from commit 35d1211 (`make sim`), and the clock tree trial from run `cts_trial`. Every run is in [runs/runs.csv](runs/runs.csv), with a record for each run that decided something.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 35 ps | WNS +64.7 ps placed, +36.3 ps with global-route parasitics, ideal clocks | `place_lanes3` |
| register port clock | 10 ns, asynchronous | met in the same run | `place_lanes3` |
| cells | about 50,000 (ceiling 100,000) | 61,708 synthesized, 58,581 placed | `synth_lanes3`, `place_lanes3` |
| lanes | 3 to 4, nearest 50,000 cells | 3 (four lanes: 72,585 cells) | `synth_lanes3`, `synth_lanes4` |
| throughput, plan workload | 5,067 at three lanes (95% of 5,333) | 5,357 copies per 1000 cycles | `make sim`, test=workload |
| throughput, locked goal | 7,600 (four lanes) | not met at three lanes: open | see Open items |
| first copy latency | at most 9 cycles | 8 (7 for new descriptors) | `make sim`, test=latency |
| SLVT share | at most 28% | 26.9% placed | `place_lanes3` |
| outline | 1.3 tall to 1 wide, 48% start | 196.074 x 254.880 um die, 47.2% placed | `place_lanes3` |
| scan | chains of at most 500 flops | 32 chains of at most 343 flops | `place_lanes3` |
| clock insertion and skew | 350 ps, 80 ps | 1064 ps and 469 ps in the first trial: missed | `cts_trial` |
| hold after the clock tree | no violation | -245 ps, repair not finished | `cts_trial` |
| static IR drop | 3% per rail | not run yet | |
| setup and hold, all modes and corners | no violation | not run yet (needs the routed design) | |

## Closed and open

Closed: the specification, interface and review table; two Murphi models of the handle protocol and
of the reserve pipeline; the Python reference model; the RTL of every unit at full size; the
self-checking testbench (12 runs, all passing); constraints for the `func` and `shift` modes; the
flow through placement with a designed floorplan, pin placement, power grid, scan swap and
stitching; mutants (26 of 30 and 15 of 20 in control logic caught, against 26 and 14); the project's own checks (four-state reset check, SLVT share, clock tree, scan flush,
floorplan and scan targets), each seen to fail on its bad input.

Open, listed in [signoff/pending](signoff/pending): the clock tree (the first trial misses insertion,
skew and hold, see [runs/cts_trial.rst](runs/cts_trial.rst)), routing, GDS and every check that
needs them; and the locked
throughput goal of 7,600 copies per 1000 cycles, which is the four-lane figure. The sizing rule set
three lanes at the first synthesis, whose ceiling on the plan's workload is 5,333, so that goal
cannot be met as stated. The design is not signed off.

## Tools

- `signoff`, the sign-off command installed on the machine, which judges every check.
- OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang,
  Verilator 5, Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the flow through placement, the early sign-off run and the floorplan check |
| `make sim` | builds the testbench and runs its 12 runs (`make sim TEST=workload` for one) |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow/` |
| `make own-checks` | the project's own checks |

`build/` may be a link to a folder elsewhere; `make` rebuilds every result from the committed files.
