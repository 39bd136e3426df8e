# Barbacena-MCS four-lane derivative, flat block on ASAP7 after the kit update:
# the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of about 50,000 cells for the planned four lanes
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# bound on any clock-domain crossing or asynchronous input: one core period
max_delay_ns = 1.111

# functional mode: core clock 900 MHz, register port 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift mode: both clocks at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets, functional mode
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x34 = 1.5

# sustained copies per 1000 cycles on the workload at four lanes: three
# descriptors and one return a cycle, 95% of eight copies a cycle
[[goal]]
figure = "bench_copies_per_kcycle"
min = 7600

# cycles from acceptance to the first copy at an egress port, uncontended, worst run
[[goal]]
figure = "bench_max_first_copy_cycles"
max = 9

# outline at the four-lane synthesis, 48% starting utilization, 1.3 tall to 1
# wide (204.39 x 265.68 um), fixed at the derivative's RTL freeze
[[goal]]
figure = "die_area_um2"
max = 54500
