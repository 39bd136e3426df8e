FLOW_BUILD := $(BUILD)/flow
FLOW_RESULTS = $(1)/results/asap7/mcs/base
FLOW_SDC = $(firstword $(wildcard constraints/func.sdc) $(FLOW_BUILD)/private.sdc)
PYTHON ?= $(or $(PYTHON_EXE),python3)

# the platform sets this list, so it goes on the command line, with DFFHQx4
# added because it has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_CORES ?= 6
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth synth-count synth-sdc

# a lane count other than the last one synthesized starts again from the RTL
synth: synth-sdc
	@if [ -f $(FLOW_BUILD)/lanes ] && [ "$$(cat $(FLOW_BUILD)/lanes)" != "$(LANES)" ]; then \
	  rm -f $(call FLOW_RESULTS,$(FLOW_BUILD))/1_1_yosys_canonicalize.rtlil; fi
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) synth
	@echo $(LANES) > $(FLOW_BUILD)/lanes

# Synthesis reads only the clock period from the SDC, and the config fixes
# that, so a new SDC goes to the floorplan without a new netlist.
synth-sdc:
	@r=$(call FLOW_RESULTS,$(FLOW_BUILD)); \
	if [ -f $$r/1_synth.odb ] && [ $(FLOW_SDC) -nt $$r/1_synth.sdc ] && \
	   [ -z "$$(find rtl flow/config.mk -newer $$r/1_1_yosys_canonicalize.rtlil)" ]; then \
	  echo "new SDC $(FLOW_SDC), netlist kept"; \
	  touch $$r/clock_period.txt; touch $$r/1_1_yosys_canonicalize.rtlil; touch $$r/1_2_yosys.v; \
	  cp $(FLOW_SDC) $$r/1_2_yosys.sdc; touch $$r/1_synth.odb; cp $(FLOW_SDC) $$r/1_synth.sdc; \
	fi

OTHER_LANES = $(if $(filter 3,$(LANES)),4,3)

synth-count: synth
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)_lanes$(OTHER_LANES)) LANES=$(OTHER_LANES) synth
	$(PYTHON) scripts/synth_count.py $(LANES)=$(FLOW_BUILD) $(OTHER_LANES)=$(FLOW_BUILD)_lanes$(OTHER_LANES)
