FLOW_BUILD ?= $(BUILD)/flow
FLOW_RESULTS = $(1)/results/asap7/mcs/base
FLOW_SDC = $(firstword $(wildcard constraints/func.sdc) $(FLOW_BUILD)/private.sdc)
PYTHON ?= $(or $(PYTHON_EXE),python3)

# the platform sets this list, so it goes on the command line, with DFFHQx4
# added because it has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The kit update's Liberty keeps the kit's file names. A flow on the kit
# update reads these Liberty files, its RC and extraction rules, and adds its
# banned masters to the dont_use list.
KIT_FLAVOURS = LVT RVT SLVT
kit_libs = $(foreach vt,$(KIT_FLAVOURS),$(addprefix $(abspath $(1))/lib/asap7sc7p5t_, \
	AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(2)_nldm_220123.lib SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz))
kit_orfs_args = WC_NLDM_LIB_FILES='$(call kit_libs,$(1),SS)' TC_NLDM_LIB_FILES='$(call kit_libs,$(1),TT)' \
	BC_NLDM_LIB_FILES='$(call kit_libs,$(1),FF)' \
	LAYER_PARASITICS_FILE=$(abspath $(1))/setRC.tcl RCX_RULES=$(abspath $(1))/rcx_patterns.rules \
	DONT_USE_CELLS='$(FLOW_DONT_USE) $(shell cat $(1)/dont_use.txt 2>/dev/null)'

# FLOW_KIT names the kit update's folder for a level built on it
FLOW_CORES ?= 11
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_FILE=$(DESIGN_FILE) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(if $(FLOW_KIT),$(call kit_orfs_args,$(FLOW_KIT))) $(FLOW_ARGS)

.PHONY: synth synth-count flow-inputs

# Stages are kept by the content of their inputs, not by dates, since a
# checkout dates every file anew. Each stage's first result keeps a digest of
# the project files that it reads, a result whose digest differs is removed,
# and the results left are dated again in their own order, files of one date
# keeping one date (scripts/redate.py), so that the flow's own date rules redo
# only the stages behind a change, and a stage left over from a stopped run
# behind a stage since redone is redone too.
DIGEST = cat $(2) 2>/dev/null | sha1sum | cut -c1-40
STALE = if [ -e $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" != "$$($(call DIGEST,,$(2)))" ]; then \
	  echo "inputs of $(notdir $(1)) changed, it is redone"; rm -f $(1); fi
STAMP = if [ -e $(1) ]; then $(call DIGEST,,$(2)) > $(1).inputs; fi
FLOW_OUT = $(call FLOW_RESULTS,$(FLOW_BUILD))
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) $(DESIGN_FILE)
# the level's own flow settings, kept in a file so that they reach the digest
FLOW_ARGS_FILE = $(FLOW_BUILD)/flow_args.txt
FLOORPLAN_INPUTS = $(FLOW_BUILD)/die.mk $(FLOW_SDC) flow/config.mk $(FLOW_ARGS_FILE) flow/scan_swap.tcl flow/floorplan.tcl \
	flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_stitch.tcl
CTS_INPUTS = flow/config.mk flow/clock_tree.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/shift_mode.tcl \
	flow/post_grt.tcl constraints/shift.sdc
FINAL_INPUTS = flow/final_rc.tcl flow/via_rc.tcl
CLOSURE_INPUTS = flow/closure.tcl flow/closure_digest.tcl flow/closure_clock_rails.tcl flow/load_slew.tcl flow/wire_slew.tcl flow/pdn.tcl flow/final_rc.tcl flow/via_rc.tcl flow/shift_mode.tcl flow/pnr.mk
VT_INPUTS = flow/vt_round.tcl flow/vt_swap.tcl flow/via_rc.tcl flow/l4.mk

# the flow reads the SDC from the synthesis results, and only its clock period
# reaches the netlist, which the config fixes; a changed SDC is copied over
# synthesis's copy, so that the flow redoes every stage from 1_synth.odb on.
# (The comparison was with 1_synth.sdc, which the flow writes out again in a
# longer form, so every entry copied it and the whole flow was redone.)
# The clock period file is dated first: synthesis depends on it, and a later
# date on it made every stage run again once the derivative's flow was
# entered a second time.
flow-inputs:
	@mkdir -p $(FLOW_OUT)
	@printf '%s\n' $(FLOW_ARGS) | cmp -s - $(FLOW_ARGS_FILE) || printf '%s\n' $(FLOW_ARGS) > $(FLOW_ARGS_FILE)
	@if [ -f $(FLOW_OUT)/1_2_yosys.sdc ] && ! cmp -s $(FLOW_SDC) $(FLOW_OUT)/1_2_yosys.sdc; then \
	  cp $(FLOW_SDC) $(FLOW_OUT)/1_2_yosys.sdc; fi
	@$(call STALE,$(FLOW_OUT)/1_1_yosys_canonicalize.rtlil,$(SYNTH_INPUTS))
	@$(call STALE,$(FLOW_OUT)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	@$(call STALE,$(FLOW_OUT)/3_3_place_gp.odb,$(PLACE_INPUTS))
	@$(call STALE,$(FLOW_OUT)/4_1_cts.odb,$(CTS_INPUTS))
	@$(call STALE,$(FLOW_OUT)/6_1_fill.odb,$(FINAL_INPUTS))
	@$(call STALE,$(FLOW_BUILD)/results/asap7/mcs/closure/6_1_fill.odb,$(CLOSURE_INPUTS))
	@find $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects -type f ! -name clock_period.txt \
	  2>/dev/null | $(PYTHON) scripts/redate.py --first $$(find $(FLOW_OUT) -name clock_period.txt 2>/dev/null)

# the netlist must have the lane count of the level's design file
synth: flow-inputs
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) synth
	@$(call STAMP,$(FLOW_OUT)/1_1_yosys_canonicalize.rtlil,$(SYNTH_INPUTS))
	$(PYTHON) scripts/check_lanes.py $(FLOW_OUT)/1_2_yosys.v --design $(DESIGN_FILE)

# cells at both sizes, from each level's synthesis
synth-count: synth synth-l4
	$(PYTHON) scripts/synth_count.py $(DESIGN_FILE)=$(FLOW_BUILD) $(L4_DESIGN_FILE)=$(L4_BUILD)
