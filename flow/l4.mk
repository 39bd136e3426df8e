L4_DESIGN_FILE := design_l4.json
L4_BUILD := $(BUILD)/flow_l4
L4_RESULTS = $(call FLOW_RESULTS,$(L4_BUILD))
L4_PLACED_ODB = $(L4_RESULTS)/3_place.odb
# the derivative's flow runs at a thread count of its own, so that it can run
# beside the released levels' and repeat its result
L4_CORES ?= 7
# settings of the derivative's flow that differ from the released block's
# The residue column and the table channels are widened for the fourth lane,
# from the synthesized area of each band's units. The M8 straps are widened to
# 0.40 um, the most that leaves 0.05 um to the other net's via stacks beside
# them, since most VSS bumps land over the table macros and reach the rows
# through M8 (runs/place_l4.rst).
L4_FLOW_ARGS ?= FLOORPLAN_RESIDUE_WIDTH=26.0 FLOORPLAN_TABLE_CHANNEL=16.0 PDN_M8_WIDTH=0.40
L4_SETTINGS = $(L4_BUILD)/settings.mk

# The derivative is the same top with its own design file, on the kit update
# from synthesis on, in build folders of its own.
L4 = $(MAKE) --no-print-directory DESIGN_FILE=$(L4_DESIGN_FILE) FLOW_BUILD=$(L4_BUILD) FLOW_KIT=$(KIT) \
	FLOW_CORES=$(L4_CORES) FLOW_ARGS='$(L4_FLOW_ARGS)' BENCH_BUILD=$(BUILD)/bench_l4 PLACED_ODB=$(L4_PLACED_ODB)

.PHONY: sim-l4 synth-l4 l4-settings floorplan-l4 place-l4 place-report-l4 loop-report-l4 l4-loop-report drop-l4 check-floorplan-l4 ci-function-l4 ci-early-l4 signoff-l4

sim-l4:
	$(L4) sim

synth-l4: kit
	$(L4) synth

# the flow's settings with the derivative's after them, for the floorplan check
l4-settings:
	@mkdir -p $(L4_BUILD)
	@{ cat flow/config.mk; printf '%s\n' $(L4_FLOW_ARGS); } | cmp -s - $(L4_SETTINGS) || \
	  { cat flow/config.mk; printf '%s\n' $(L4_FLOW_ARGS); } > $(L4_SETTINGS)

floorplan-l4: kit l4-settings
	$(L4) floorplan

place-l4: kit l4-settings
	$(L4) place

place-report-l4: kit
	$(L4) place-report

# reserve loop slack at each lane, on the placed design
loop-report-l4: kit
	$(L4) l4-loop-report

l4-loop-report:
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) run RUN_SCRIPT=$(CURDIR)/flow/loop_report.tcl RUN_LOG_NAME_STEM=loop_report
	@cat $(FLOW_BUILD)/reports/asap7/mcs/base/place_loop.txt

# static drop of the placed derivative, on its own workload activity
drop-l4: kit
	$(L4) drop-place DROP_TOML=signoff/mcs_l4.toml

check-floorplan-l4: place-l4
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(L4_PLACED_ODB) --config $(L4_SETTINGS)
	$(OPENROAD_PYTHON) scripts/power_sources.py $(L4_PLACED_ODB) --toml signoff/mcs_l4.toml

ci-function-l4:
	signoff run signoff/mcs_l4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_function_l4

ci-early-l4: place-l4
	signoff run signoff/mcs_l4.toml --early $(L4_PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early_l4

# In this step the derivative is built through placement and judged by the
# early run.
signoff-l4: ci-early-l4
