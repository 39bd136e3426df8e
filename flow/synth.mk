FLOW_BUILD := $(BUILD)/flow
FLOW_RESULTS = $(1)/results/asap7/mcs/base
FLOW_SDC = $(firstword $(wildcard constraints/func.sdc) $(FLOW_BUILD)/private.sdc)
PYTHON ?= $(or $(PYTHON_EXE),python3)

# the platform sets this list, so it goes on the command line, with DFFHQx4
# added because it has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_CORES ?= 11
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth synth-count flow-inputs

# Stages are kept by the content of their inputs, not by dates, since a
# checkout dates every file anew. Each stage's first result keeps a digest of
# the project files that it reads, a result whose digest differs is removed,
# and the results left are dated again in their own order, so that the flow's
# own date rules redo only the stages behind a change.
DIGEST = cat $(2) 2>/dev/null | sha1sum | cut -c1-40
STALE = if [ -e $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" != "$$($(call DIGEST,,$(2)))" ]; then \
	  echo "inputs of $(notdir $(1)) changed, it is redone"; rm -f $(1); fi
STAMP = if [ -e $(1) ]; then $(call DIGEST,,$(2)) > $(1).inputs; fi
FLOW_OUT = $(call FLOW_RESULTS,$(FLOW_BUILD))
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) design.json
FLOORPLAN_INPUTS = $(FLOW_BUILD)/die.mk $(FLOW_SDC) flow/scan_swap.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_stitch.tcl
CTS_INPUTS = flow/config.mk flow/clock_tree.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/shift_mode.tcl \
	flow/post_grt.tcl constraints/shift.sdc
FINAL_INPUTS = flow/final_rc.tcl flow/via_rc.tcl
CLOSURE_INPUTS = flow/closure.tcl flow/wire_slew.tcl flow/pdn.tcl flow/final_rc.tcl flow/via_rc.tcl flow/shift_mode.tcl flow/pnr.mk

# the flow reads the SDC from the synthesis results, and only its clock period
# reaches the netlist, which the config fixes
flow-inputs:
	@mkdir -p $(FLOW_OUT)
	@if [ -f $(FLOW_OUT)/1_synth.sdc ] && ! cmp -s $(FLOW_SDC) $(FLOW_OUT)/1_synth.sdc; then \
	  cp $(FLOW_SDC) $(FLOW_OUT)/1_2_yosys.sdc; cp $(FLOW_SDC) $(FLOW_OUT)/1_synth.sdc; fi
	@$(call STALE,$(FLOW_OUT)/1_1_yosys_canonicalize.rtlil,$(SYNTH_INPUTS))
	@$(call STALE,$(FLOW_OUT)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	@$(call STALE,$(FLOW_OUT)/3_3_place_gp.odb,$(PLACE_INPUTS))
	@$(call STALE,$(FLOW_OUT)/4_1_cts.odb,$(CTS_INPUTS))
	@$(call STALE,$(FLOW_OUT)/6_1_fill.odb,$(FINAL_INPUTS))
	@$(call STALE,$(FLOW_BUILD)/results/asap7/mcs/closure/6_1_fill.odb,$(CLOSURE_INPUTS))
	@find $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects -type f -printf '%T@ %p\n' 2>/dev/null | \
	  sort -n | cut -d' ' -f2- | xargs -r touch

# a lane count other than the last one synthesized starts again from the RTL
synth: flow-inputs
	@if [ -f $(FLOW_BUILD)/lanes ] && [ "$$(cat $(FLOW_BUILD)/lanes)" != "$(LANES)" ]; then \
	  rm -f $(FLOW_OUT)/1_1_yosys_canonicalize.rtlil; fi
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) synth
	@echo $(LANES) > $(FLOW_BUILD)/lanes
	@$(call STAMP,$(FLOW_OUT)/1_1_yosys_canonicalize.rtlil,$(SYNTH_INPUTS))

OTHER_LANES = $(if $(filter 3,$(LANES)),4,3)

synth-count: synth
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)_lanes$(OTHER_LANES)) LANES=$(OTHER_LANES) synth
	$(PYTHON) scripts/synth_count.py $(LANES)=$(FLOW_BUILD) $(OTHER_LANES)=$(FLOW_BUILD)_lanes$(OTHER_LANES)
