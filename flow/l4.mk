L4_DESIGN_FILE := design_l4.json
L4_BUILD := $(BUILD)/flow_l4
L4_RESULTS = $(call FLOW_RESULTS,$(L4_BUILD))
L4_PLACED_ODB = $(L4_RESULTS)/3_place.odb
# the derivative's flow runs at a thread count of its own, so that it can run
# beside the released levels' and repeat its result
L4_CORES ?= 7
# settings of the derivative's flow that differ from the released block's
L4_FLOW_ARGS ?=

# The derivative is the same top with its own design file, on the kit update
# from synthesis on, in build folders of its own.
L4 = $(MAKE) --no-print-directory DESIGN_FILE=$(L4_DESIGN_FILE) FLOW_BUILD=$(L4_BUILD) FLOW_KIT=$(KIT) \
	FLOW_CORES=$(L4_CORES) FLOW_ARGS='$(L4_FLOW_ARGS)' BENCH_BUILD=$(BUILD)/bench_l4 PLACED_ODB=$(L4_PLACED_ODB)

.PHONY: sim-l4 synth-l4 floorplan-l4 place-l4 place-report-l4 ci-function-l4 ci-early-l4 signoff-l4

sim-l4:
	$(L4) sim

synth-l4: kit
	$(L4) synth

floorplan-l4: kit
	$(L4) floorplan

place-l4: kit
	$(L4) place

place-report-l4: kit
	$(L4) place-report

ci-function-l4:
	signoff run signoff/mcs_l4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_function_l4

ci-early-l4: place-l4
	signoff run signoff/mcs_l4.toml --early $(L4_PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early_l4

# In this step the derivative is built through placement and judged by the
# early run.
signoff-l4: ci-early-l4
