BENCH_BUILD ?= $(BUILD)/bench
BENCH_PERIOD := 1.111
BENCH_JOBS ?= 3
BENCH_FILES := tb/mcs_tb_pkg.sv tb/mcs_tb.sv
BENCH_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
# the design file's defines, the lane count among them, for the block and the bench
BENCH_DEFINES := $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  defines = {**(design.get("defines") or {}), **(design["bench"].get("defines") or {})}; \
  print(" ".join(f"-D{name}={value}" for name, value in defines.items()))' $(DESIGN_FILE))
BENCH_MODELS ?= $(wildcard macros/*.v) $(BENCH_BUILD)/icg_model.v
BENCH_PROGRAM := $(BENCH_BUILD)/obj/Vmcs_tb

# one line per run, "name plusargs", from the bench's plusargs in the design file
BENCH_LIST = python3 -c 'import json, sys; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  [print(run.split()[0].split("=")[1], run) for run in runs if not sys.argv[2:] or run.split()[0] == "+test=" + sys.argv[2]]' $(DESIGN_FILE)

# Power-up runs: TEST (by default registers) from BENCH_POWER_SEEDS power-ups,
# each with every variable that has no initial value drawn at random (the
# build's --x-initial unique with Verilator's +verilator+rand+reset+2 and
# +verilator+seed+N), the block's flops and memories among them, while both
# resets are held as at power-up. It fails if any seed fails, and prints each
# failing seed with its first error.
BENCH_POWER_SEEDS ?= 64
BENCH_POWER_TEST ?= registers

.PHONY: sim sim-power-up sim-fault bench-build bench-sources

# the program is rebuilt when the list of sources changes
$(BENCH_BUILD)/sources.txt: bench-sources
	@mkdir -p $(BENCH_BUILD)
	@echo $(BENCH_DEFINES) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) | cmp -s - $@ || echo $(BENCH_DEFINES) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

sim: $(BENCH_PROGRAM)
	@$(BENCH_LIST) $(TEST) | while read -r run args; do \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | tail -1); \
	  printf '%-13s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	done

sim-power-up: $(BENCH_PROGRAM)
	@args=$$($(BENCH_LIST) $(or $(TEST),$(BENCH_POWER_TEST)) | head -1 | cut -d' ' -f2-); \
	test -n "$$args" || { echo "FAIL power-up: no run named $(or $(TEST),$(BENCH_POWER_TEST))"; exit 1; }; \
	failed=0; \
	for seed in $$(seq 1 $(BENCH_POWER_SEEDS)); do \
	  log=$(BENCH_BUILD)/power_up_$$seed.log; \
	  $(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  if ! grep -q '^BENCH PASS' $$log; then \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed: $$(grep -m 1 -E 'error|BENCH' $$log)"; fi; \
	done; \
	echo "power-up: $$failed of $(BENCH_POWER_SEEDS) seeds failed ($$args)"; \
	[ $$failed -eq 0 ]

bench-build: $(BENCH_PROGRAM)

# A bench run against a fault of the RTL: FAULT is a patch of the RTL (from the root), TEST the
# run. The sources are copied to $(BENCH_BUILD)/fault, where the patch is applied and the bench
# built on its own; the target passes only when the run fails, and prints the run's first error.
# The default fault drops the stage-3 bank marks of valid lookups, which the run drops
# (table_reads) must catch.
FAULT ?= tests/cases/fault_stage3_busy.patch
FAULT_TEST ?= drops
sim-fault:
	@rm -rf $(BENCH_BUILD)/fault && mkdir -p $(BENCH_BUILD)/fault/src
	@cp -r Makefile $(DESIGN_FILE) rtl tb macros $(BENCH_BUILD)/fault/src/
	@patch -s -p1 -d $(BENCH_BUILD)/fault/src < $(FAULT) || { echo "FAIL fault: $(FAULT) does not apply"; exit 1; }
	@$(MAKE) --no-print-directory -C $(BENCH_BUILD)/fault/src sim TEST=$(FAULT_TEST) DESIGN_FILE=$(notdir $(DESIGN_FILE)) \
	  BUILD=$(abspath $(BENCH_BUILD)/fault/build) BENCH_BUILD=$(abspath $(BENCH_BUILD)/fault/build/bench) \
	  BENCH_JOBS=$(BENCH_JOBS) | tee $(BENCH_BUILD)/fault/result.txt
	@log=$(BENCH_BUILD)/fault/build/bench/$(FAULT_TEST).log; \
	test -f $$log || { echo "FAIL fault: no log of run $(FAULT_TEST)"; exit 1; }; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "FAIL fault: run $(FAULT_TEST) did not fail under $(FAULT)"; exit 1; fi; \
	echo "PASS fault: run $(FAULT_TEST) fails under $(FAULT): $$(grep -m 1 error $$log)"

# run-time model of the kit's clock gate, whose latch is open while the clock is low
$(BENCH_BUILD)/icg_model.v:
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch = 1'"'"'b0;' \
	  '  always @(CLK or ENA or SE)' \
	  '    if (!CLK)' \
	  '      enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(BENCH_PROGRAM): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_BUILD)/sources.txt
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique $(BENCH_DEFINES) --top-module mcs_tb --Mdir $(BENCH_BUILD)/obj -o Vmcs_tb \
	  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(BENCH_BUILD)/build.log; exit 1)
