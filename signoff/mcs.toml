include = "signoff/mcs.limits.toml"
design = "design.json"
patience = 3

# the final views come from the closure round on the routed database
[vars]
base = "build/flow/results/asap7/mcs/base"
results = "build/flow/results/asap7/mcs/closure"
odb = "build/flow/results/asap7/mcs/closure/6_final.odb"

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
# The chip's bumps are taken as a 16 um pad for each rail every 50 um, the VSS
# array offset by 25 um in both axes from the VDD array, and each source is an
# M9 strap under a pad. These coordinates follow the die and the strap pitch of
# the power grid, so they must be redone when either moves.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["M9", 18.28, 28.52], ["M9", 22.60, 28.52], ["M9", 26.92, 28.52], ["M9", 31.24, 28.52],
  ["M9", 70.12, 28.52], ["M9", 74.44, 28.52], ["M9", 78.76, 28.52],
  ["M9", 117.64, 28.52], ["M9", 121.96, 28.52], ["M9", 126.28, 28.52], ["M9", 130.60, 28.52],
  ["M9", 169.48, 28.52], ["M9", 173.80, 28.52], ["M9", 178.12, 28.52],
  ["M9", 18.28, 78.52], ["M9", 22.60, 78.52], ["M9", 26.92, 78.52], ["M9", 31.24, 78.52],
  ["M9", 70.12, 78.52], ["M9", 74.44, 78.52], ["M9", 78.76, 78.52],
  ["M9", 117.64, 78.52], ["M9", 121.96, 78.52], ["M9", 126.28, 78.52], ["M9", 130.60, 78.52],
  ["M9", 169.48, 78.52], ["M9", 173.80, 78.52], ["M9", 178.12, 78.52],
  ["M9", 18.28, 128.52], ["M9", 22.60, 128.52], ["M9", 26.92, 128.52], ["M9", 31.24, 128.52],
  ["M9", 70.12, 128.52], ["M9", 74.44, 128.52], ["M9", 78.76, 128.52],
  ["M9", 117.64, 128.52], ["M9", 121.96, 128.52], ["M9", 126.28, 128.52], ["M9", 130.60, 128.52],
  ["M9", 169.48, 128.52], ["M9", 173.80, 128.52], ["M9", 178.12, 128.52],
  ["M9", 18.28, 178.52], ["M9", 22.60, 178.52], ["M9", 26.92, 178.52], ["M9", 31.24, 178.52],
  ["M9", 70.12, 178.52], ["M9", 74.44, 178.52], ["M9", 78.76, 178.52],
  ["M9", 117.64, 178.52], ["M9", 121.96, 178.52], ["M9", 126.28, 178.52], ["M9", 130.60, 178.52],
  ["M9", 169.48, 178.52], ["M9", 173.80, 178.52], ["M9", 178.12, 178.52],
  ["M9", 18.28, 228.52], ["M9", 22.60, 228.52], ["M9", 26.92, 228.52], ["M9", 31.24, 228.52],
  ["M9", 70.12, 228.52], ["M9", 74.44, 228.52], ["M9", 78.76, 228.52],
  ["M9", 117.64, 228.52], ["M9", 121.96, 228.52], ["M9", 126.28, 228.52], ["M9", 130.60, 228.52],
  ["M9", 169.48, 228.52], ["M9", 173.80, 228.52], ["M9", 178.12, 228.52],
]
sources.VSS = [
  ["M9", 42.04, 3.52], ["M9", 46.36, 3.52], ["M9", 50.68, 3.52], ["M9", 55.00, 3.52],
  ["M9", 93.88, 3.52], ["M9", 98.20, 3.52], ["M9", 102.52, 3.52],
  ["M9", 141.40, 3.52], ["M9", 145.72, 3.52], ["M9", 150.04, 3.52], ["M9", 154.36, 3.52],
  ["M9", 42.04, 53.52], ["M9", 46.36, 53.52], ["M9", 50.68, 53.52], ["M9", 55.00, 53.52],
  ["M9", 93.88, 53.52], ["M9", 98.20, 53.52], ["M9", 102.52, 53.52],
  ["M9", 141.40, 53.52], ["M9", 145.72, 53.52], ["M9", 150.04, 53.52], ["M9", 154.36, 53.52],
  ["M9", 42.04, 103.52], ["M9", 46.36, 103.52], ["M9", 50.68, 103.52], ["M9", 55.00, 103.52],
  ["M9", 93.88, 103.52], ["M9", 98.20, 103.52], ["M9", 102.52, 103.52],
  ["M9", 141.40, 103.52], ["M9", 145.72, 103.52], ["M9", 150.04, 103.52], ["M9", 154.36, 103.52],
  ["M9", 42.04, 153.52], ["M9", 46.36, 153.52], ["M9", 50.68, 153.52], ["M9", 55.00, 153.52],
  ["M9", 93.88, 153.52], ["M9", 98.20, 153.52], ["M9", 102.52, 153.52],
  ["M9", 141.40, 153.52], ["M9", 145.72, 153.52], ["M9", 150.04, 153.52], ["M9", 154.36, 153.52],
  ["M9", 42.04, 203.52], ["M9", 46.36, 203.52], ["M9", 50.68, 203.52], ["M9", 55.00, 203.52],
  ["M9", 93.88, 203.52], ["M9", 98.20, 203.52], ["M9", 102.52, 203.52],
  ["M9", 141.40, 203.52], ["M9", 145.72, 203.52], ["M9", 150.04, 203.52], ["M9", 154.36, 203.52],
  ["M9", 42.04, 253.52], ["M9", 46.36, 253.52], ["M9", 50.68, 253.52], ["M9", 55.00, 253.52],
  ["M9", 93.88, 253.52], ["M9", 98.20, 253.52], ["M9", 102.52, 253.52],
  ["M9", 141.40, 253.52], ["M9", 145.72, 253.52], ["M9", 150.04, 253.52], ["M9", 154.36, 253.52],
]
