include = "signoff/mcs.limits.toml"
design = "design.json"
patience = 3

# the final views come from the hold ECO after the closure round on the routed database
[vars]
base = "build/flow/results/asap7/mcs/base"
results = "build/flow/results/asap7/mcs/hold"
odb = "build/flow/results/asap7/mcs/hold/6_final.odb"

[files]
synth = "$base/1_2_yosys.v"
odb = "$odb"
gds = "$results/6_final.gds"

# sign-off holds scan_en at 0 in func, whatever the flow exported
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the shipped models of these macros are wrong or incomplete
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
to = ["u_control.u_request_sync.*"]
reason = "four-phase request level into the core, two flops in mcs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge"]
to = ["u_regs.u_acknowledge_sync.*"]
reason = "four-phase acknowledge level back to the register port, two flops in mcs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_addr", "u_regs.request_wdata"]
reason = "held by the register port while the request is up, and captured by a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data"]
reason = "held by the core while the acknowledge is up, and captured by a clock gate that the synchronized acknowledge enables"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "synchronized to clk in mcs_reset_sync before any core flop or port handshake sees it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "synchronized to reg_clk in mcs_reset_sync before any register port flop or reg_ack sees it"

[[crossing]]
scheme = "static"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, set before a test starts and held by case analysis in every signed-off mode"

# scan flops, chains and ports are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# static drop at the workload's sustained window
# The sources stand for the chip's bumps, as doc/integration.rst states them
# under "Supply": a 16 um pad of each rail every 50 um, the VSS array offset
# by 25 um from the VDD array in both axes, and a source on each M9 strap of
# the pad's net under the pad. scripts/power_sources.py writes them from the
# grid of the floorplan, and the floorplan check compares them with it.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# begin of sources written by scripts/power_sources.py
sources.VDD = [
  ["M9", 18.280, 25.000],
  ["M9", 22.600, 25.000],
  ["M9", 26.920, 25.000],
  ["M9", 31.240, 25.000],
  ["M9", 70.120, 25.000],
  ["M9", 74.440, 25.000],
  ["M9", 78.760, 25.000],
  ["M9", 117.640, 25.000],
  ["M9", 121.960, 25.000],
  ["M9", 126.280, 25.000],
  ["M9", 130.600, 25.000],
  ["M9", 169.480, 25.000],
  ["M9", 173.800, 25.000],
  ["M9", 178.120, 25.000],
  ["M9", 182.440, 25.000],
  ["M9", 18.280, 75.000],
  ["M9", 22.600, 75.000],
  ["M9", 26.920, 75.000],
  ["M9", 31.240, 75.000],
  ["M9", 70.120, 75.000],
  ["M9", 74.440, 75.000],
  ["M9", 78.760, 75.000],
  ["M9", 117.640, 75.000],
  ["M9", 121.960, 75.000],
  ["M9", 126.280, 75.000],
  ["M9", 130.600, 75.000],
  ["M9", 169.480, 75.000],
  ["M9", 173.800, 75.000],
  ["M9", 178.120, 75.000],
  ["M9", 182.440, 75.000],
  ["M9", 18.280, 125.000],
  ["M9", 22.600, 125.000],
  ["M9", 26.920, 125.000],
  ["M9", 31.240, 125.000],
  ["M9", 70.120, 125.000],
  ["M9", 74.440, 125.000],
  ["M9", 78.760, 125.000],
  ["M9", 117.640, 125.000],
  ["M9", 121.960, 125.000],
  ["M9", 126.280, 125.000],
  ["M9", 130.600, 125.000],
  ["M9", 169.480, 125.000],
  ["M9", 173.800, 125.000],
  ["M9", 178.120, 125.000],
  ["M9", 182.440, 125.000],
  ["M9", 18.280, 175.000],
  ["M9", 22.600, 175.000],
  ["M9", 26.920, 175.000],
  ["M9", 31.240, 175.000],
  ["M9", 70.120, 175.000],
  ["M9", 74.440, 175.000],
  ["M9", 78.760, 175.000],
  ["M9", 117.640, 175.000],
  ["M9", 121.960, 175.000],
  ["M9", 126.280, 175.000],
  ["M9", 130.600, 175.000],
  ["M9", 169.480, 175.000],
  ["M9", 173.800, 175.000],
  ["M9", 178.120, 175.000],
  ["M9", 182.440, 175.000],
  ["M9", 18.280, 225.000],
  ["M9", 22.600, 225.000],
  ["M9", 26.920, 225.000],
  ["M9", 31.240, 225.000],
  ["M9", 70.120, 225.000],
  ["M9", 74.440, 225.000],
  ["M9", 78.760, 225.000],
  ["M9", 117.640, 225.000],
  ["M9", 121.960, 225.000],
  ["M9", 126.280, 225.000],
  ["M9", 130.600, 225.000],
  ["M9", 169.480, 225.000],
  ["M9", 173.800, 225.000],
  ["M9", 178.120, 225.000],
  ["M9", 182.440, 225.000],
]
sources.VSS = [
  ["M9", 3.160, 3.120],
  ["M9", 7.480, 3.120],
  ["M9", 42.040, 3.120],
  ["M9", 46.360, 3.120],
  ["M9", 145.720, 3.120],
  ["M9", 150.040, 3.120],
  ["M9", 154.360, 3.120],
  ["M9", 50.680, 3.151],
  ["M9", 55.000, 3.151],
  ["M9", 93.880, 3.151],
  ["M9", 98.200, 3.151],
  ["M9", 102.520, 3.151],
  ["M9", 106.840, 3.151],
  ["M9", 3.160, 50.000],
  ["M9", 7.480, 50.000],
  ["M9", 42.040, 50.000],
  ["M9", 46.360, 50.000],
  ["M9", 50.680, 50.000],
  ["M9", 55.000, 50.000],
  ["M9", 93.880, 50.000],
  ["M9", 98.200, 50.000],
  ["M9", 102.520, 50.000],
  ["M9", 106.840, 50.000],
  ["M9", 145.720, 50.000],
  ["M9", 150.040, 50.000],
  ["M9", 154.360, 50.000],
  ["M9", 3.160, 100.000],
  ["M9", 7.480, 100.000],
  ["M9", 42.040, 100.000],
  ["M9", 46.360, 100.000],
  ["M9", 50.680, 100.000],
  ["M9", 55.000, 100.000],
  ["M9", 93.880, 100.000],
  ["M9", 98.200, 100.000],
  ["M9", 102.520, 100.000],
  ["M9", 106.840, 100.000],
  ["M9", 145.720, 100.000],
  ["M9", 150.040, 100.000],
  ["M9", 154.360, 100.000],
  ["M9", 3.160, 150.000],
  ["M9", 7.480, 150.000],
  ["M9", 42.040, 150.000],
  ["M9", 46.360, 150.000],
  ["M9", 50.680, 150.000],
  ["M9", 55.000, 150.000],
  ["M9", 93.880, 150.000],
  ["M9", 98.200, 150.000],
  ["M9", 102.520, 150.000],
  ["M9", 106.840, 150.000],
  ["M9", 145.720, 150.000],
  ["M9", 150.040, 150.000],
  ["M9", 154.360, 150.000],
  ["M9", 3.160, 200.000],
  ["M9", 7.480, 200.000],
  ["M9", 42.040, 200.000],
  ["M9", 46.360, 200.000],
  ["M9", 50.680, 200.000],
  ["M9", 55.000, 200.000],
  ["M9", 93.880, 200.000],
  ["M9", 98.200, 200.000],
  ["M9", 102.520, 200.000],
  ["M9", 106.840, 200.000],
  ["M9", 145.720, 200.000],
  ["M9", 150.040, 200.000],
  ["M9", 154.360, 200.000],
  ["M9", 3.160, 250.000],
  ["M9", 7.480, 250.000],
  ["M9", 42.040, 250.000],
  ["M9", 46.360, 250.000],
  ["M9", 50.680, 250.000],
  ["M9", 55.000, 250.000],
  ["M9", 93.880, 250.000],
  ["M9", 98.200, 250.000],
  ["M9", 102.520, 250.000],
  ["M9", 106.840, 250.000],
  ["M9", 145.720, 250.000],
  ["M9", 150.040, 250.000],
  ["M9", 154.360, 250.000],
]
# end of sources written by scripts/power_sources.py
