include = "signoff/mcs_l4.limits.toml"
design = "design_l4.json"
patience = 3

# the four-lane derivative, built on the kit update from synthesis on, with
# its final views from the hold ECO after the timing ECO on the closure round
# of the routed database
[vars]
base = "build/flow_l4/results/asap7/mcs/base"
results = "build/flow_l4/results/asap7/mcs/hold"
odb = "build/flow_l4/results/asap7/mcs/hold/6_final.odb"
kit = "build/kit"

[files]
synth = "$base/1_2_yosys.v"
odb = "$odb"
gds = "$results/6_final.gds"

# the kit update's Liberty, with the banned masters marked dont_use, and its
# extraction rules with 10% more capacitance on M1 to M7
[[corner]]
name = "SS"
role = "slow"
lib = ["$kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["$kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["$kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

# views that the hand-off commits, rebuilt by make handoff-l4
[[rebuilt]]
committed = "handoff/l4/mcs.lef"
built = "build/handoff_l4/mcs.lef"

[[rebuilt]]
committed = "handoff/l4/mcs_*.lib"
built = "build/handoff_l4/mcs_*.lib"

[[rebuilt]]
committed = "handoff/l4/mcs_pins.tsv"
built = "build/handoff_l4/mcs_pins.tsv"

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
  ["M9", 18.180, 25.000],
  ["M9", 22.500, 25.000],
  ["M9", 26.820, 25.000],
  ["M9", 31.140, 25.000],
  ["M9", 70.020, 25.000],
  ["M9", 74.340, 25.000],
  ["M9", 78.660, 25.000],
  ["M9", 82.980, 25.000],
  ["M9", 117.540, 25.000],
  ["M9", 121.860, 25.000],
  ["M9", 126.180, 25.000],
  ["M9", 130.500, 25.000],
  ["M9", 169.380, 25.000],
  ["M9", 173.700, 25.000],
  ["M9", 178.020, 25.000],
  ["M9", 182.340, 25.000],
  ["M9", 18.180, 75.000],
  ["M9", 22.500, 75.000],
  ["M9", 26.820, 75.000],
  ["M9", 31.140, 75.000],
  ["M9", 70.020, 75.000],
  ["M9", 74.340, 75.000],
  ["M9", 78.660, 75.000],
  ["M9", 82.980, 75.000],
  ["M9", 117.540, 75.000],
  ["M9", 121.860, 75.000],
  ["M9", 126.180, 75.000],
  ["M9", 130.500, 75.000],
  ["M9", 169.380, 75.000],
  ["M9", 173.700, 75.000],
  ["M9", 178.020, 75.000],
  ["M9", 182.340, 75.000],
  ["M9", 18.180, 125.000],
  ["M9", 22.500, 125.000],
  ["M9", 26.820, 125.000],
  ["M9", 31.140, 125.000],
  ["M9", 70.020, 125.000],
  ["M9", 74.340, 125.000],
  ["M9", 78.660, 125.000],
  ["M9", 82.980, 125.000],
  ["M9", 117.540, 125.000],
  ["M9", 121.860, 125.000],
  ["M9", 126.180, 125.000],
  ["M9", 130.500, 125.000],
  ["M9", 169.380, 125.000],
  ["M9", 173.700, 125.000],
  ["M9", 178.020, 125.000],
  ["M9", 182.340, 125.000],
  ["M9", 18.180, 175.000],
  ["M9", 22.500, 175.000],
  ["M9", 26.820, 175.000],
  ["M9", 31.140, 175.000],
  ["M9", 70.020, 175.000],
  ["M9", 74.340, 175.000],
  ["M9", 78.660, 175.000],
  ["M9", 82.980, 175.000],
  ["M9", 117.540, 175.000],
  ["M9", 121.860, 175.000],
  ["M9", 126.180, 175.000],
  ["M9", 130.500, 175.000],
  ["M9", 169.380, 175.000],
  ["M9", 173.700, 175.000],
  ["M9", 178.020, 175.000],
  ["M9", 182.340, 175.000],
  ["M9", 18.180, 225.000],
  ["M9", 22.500, 225.000],
  ["M9", 26.820, 225.000],
  ["M9", 31.140, 225.000],
  ["M9", 70.020, 225.000],
  ["M9", 74.340, 225.000],
  ["M9", 78.660, 225.000],
  ["M9", 82.980, 225.000],
  ["M9", 117.540, 225.000],
  ["M9", 121.860, 225.000],
  ["M9", 126.180, 225.000],
  ["M9", 130.500, 225.000],
  ["M9", 169.380, 225.000],
  ["M9", 173.700, 225.000],
  ["M9", 178.020, 225.000],
  ["M9", 182.340, 225.000],
]
sources.VSS = [
  ["M9", 3.060, 3.120],
  ["M9", 7.380, 3.120],
  ["M9", 46.260, 3.120],
  ["M9", 154.260, 3.120],
  ["M9", 193.140, 3.120],
  ["M9", 197.460, 3.120],
  ["M9", 201.780, 3.120],
  ["M9", 50.580, 3.151],
  ["M9", 54.900, 3.151],
  ["M9", 93.780, 3.151],
  ["M9", 98.100, 3.151],
  ["M9", 102.420, 3.151],
  ["M9", 106.740, 3.151],
  ["M9", 145.620, 3.151],
  ["M9", 149.940, 3.151],
  ["M9", 3.060, 50.000],
  ["M9", 7.380, 50.000],
  ["M9", 46.260, 50.000],
  ["M9", 50.580, 50.000],
  ["M9", 54.900, 50.000],
  ["M9", 93.780, 50.000],
  ["M9", 98.100, 50.000],
  ["M9", 102.420, 50.000],
  ["M9", 106.740, 50.000],
  ["M9", 145.620, 50.000],
  ["M9", 149.940, 50.000],
  ["M9", 154.260, 50.000],
  ["M9", 193.140, 50.000],
  ["M9", 197.460, 50.000],
  ["M9", 201.780, 50.000],
  ["M9", 3.060, 100.000],
  ["M9", 7.380, 100.000],
  ["M9", 46.260, 100.000],
  ["M9", 50.580, 100.000],
  ["M9", 54.900, 100.000],
  ["M9", 93.780, 100.000],
  ["M9", 98.100, 100.000],
  ["M9", 102.420, 100.000],
  ["M9", 106.740, 100.000],
  ["M9", 145.620, 100.000],
  ["M9", 149.940, 100.000],
  ["M9", 154.260, 100.000],
  ["M9", 193.140, 100.000],
  ["M9", 197.460, 100.000],
  ["M9", 201.780, 100.000],
  ["M9", 3.060, 150.000],
  ["M9", 7.380, 150.000],
  ["M9", 46.260, 150.000],
  ["M9", 50.580, 150.000],
  ["M9", 54.900, 150.000],
  ["M9", 93.780, 150.000],
  ["M9", 98.100, 150.000],
  ["M9", 102.420, 150.000],
  ["M9", 106.740, 150.000],
  ["M9", 145.620, 150.000],
  ["M9", 149.940, 150.000],
  ["M9", 154.260, 150.000],
  ["M9", 193.140, 150.000],
  ["M9", 197.460, 150.000],
  ["M9", 201.780, 150.000],
  ["M9", 3.060, 200.000],
  ["M9", 7.380, 200.000],
  ["M9", 46.260, 200.000],
  ["M9", 50.580, 200.000],
  ["M9", 54.900, 200.000],
  ["M9", 93.780, 200.000],
  ["M9", 98.100, 200.000],
  ["M9", 102.420, 200.000],
  ["M9", 106.740, 200.000],
  ["M9", 145.620, 200.000],
  ["M9", 149.940, 200.000],
  ["M9", 154.260, 200.000],
  ["M9", 193.140, 200.000],
  ["M9", 197.460, 200.000],
  ["M9", 201.780, 200.000],
  ["M9", 3.060, 250.000],
  ["M9", 7.380, 250.000],
  ["M9", 46.260, 250.000],
  ["M9", 50.580, 250.000],
  ["M9", 54.900, 250.000],
  ["M9", 93.780, 250.000],
  ["M9", 98.100, 250.000],
  ["M9", 102.420, 250.000],
  ["M9", 106.740, 250.000],
  ["M9", 145.620, 250.000],
  ["M9", 149.940, 250.000],
  ["M9", 154.260, 250.000],
  ["M9", 193.140, 250.000],
  ["M9", 197.460, 250.000],
  ["M9", 201.780, 250.000],
]
# end of sources written by scripts/power_sources.py
