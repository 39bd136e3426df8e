include = "signoff/mcs.limits.toml"
design = "design.json"
patience = 3

[vars]
results = "build/flow/results/asap7/mcs/base"
odb = "build/flow/results/asap7/mcs/base/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
reason = "asynchronous assertion, released through mcs_reset_sync in the core domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through mcs_reset_sync in the register port domain"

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
