# The clock leaf ECO (flow/gate_eco.tcl), in a flow variant of its own on a
# routed database: at `mcs_l4` on the timing ECO's, and read by the hold ECO
# (flow/l4.mk). It is redone when its input's database is newer or the content
# of its scripts changes. The target lies 5 ps under the clock insertion limit
# of 350 ps, for the routing of the changed nets.
GATE_ECO_FROM ?= $(VT_RESULTS)
GATE_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/mcs/gate
GATE_ECO_TARGET ?= 345
GATE_ECO_GAIN ?= 1
GATE_ECO_PASSES ?= 3
# the far-sink step (flow/gate_eco.tcl): 5 ps under the clock slew limit of
# 60 ps at TT, for the routing of the moved sink's nets
GATE_ECO_SLEW_TARGET ?= 55
GATE_ECO_SLEW_SCALE ?= 0.65
GATE_ECO_MOVE_SLACK ?= 100
GATE_ECO_INPUTS = flow/gate_eco.tcl flow/gate_eco.mk flow/via_rc.tcl

.PHONY: gate-eco-round

# the stage on what FLOW_BUILD and GATE_ECO_FROM hold
gate-eco-round:
	@$(call STALE,$(GATE_ECO_RESULTS)/6_1_fill.odb,$(GATE_ECO_INPUTS))
	@if [ ! -e $(GATE_ECO_RESULTS)/6_1_fill.odb ] || [ $(GATE_ECO_FROM)/6_final.odb -nt $(GATE_ECO_RESULTS)/6_1_fill.odb ]; then \
	  mkdir -p $(GATE_ECO_RESULTS) && \
	  cp $(GATE_ECO_FROM)/6_1_fill.odb $(GATE_ECO_RESULTS)/5_gate_in.odb && \
	  cp $(GATE_ECO_FROM)/6_1_fill.sdc $(GATE_ECO_RESULTS)/5_gate_in.sdc && \
	  cp $(GATE_ECO_FROM)/scan_chains.tsv $(GATE_ECO_RESULTS)/ && \
	  $(call closure_orfs,gate,$(GATE_ECO_FROM),$(CLOSURE_ROUND) GATE_ECO_TARGET=$(GATE_ECO_TARGET) GATE_ECO_GAIN=$(GATE_ECO_GAIN) GATE_ECO_PASSES=$(GATE_ECO_PASSES) GATE_ECO_SLEW_TARGET=$(GATE_ECO_SLEW_TARGET) GATE_ECO_SLEW_SCALE=$(GATE_ECO_SLEW_SCALE) GATE_ECO_MOVE_SLACK=$(GATE_ECO_MOVE_SLACK)) run RUN_SCRIPT=$(CURDIR)/flow/gate_eco.tcl RUN_LOG_NAME_STEM=5_6_gate_eco; fi
	@test -e $(GATE_ECO_RESULTS)/6_1_fill.odb
	@$(call STAMP,$(GATE_ECO_RESULTS)/6_1_fill.odb,$(GATE_ECO_INPUTS))
	@if [ ! -e $(GATE_ECO_RESULTS)/6_final.gds ] || [ $(GATE_ECO_RESULTS)/6_1_fill.odb -nt $(GATE_ECO_RESULTS)/6_final.gds ]; then \
	  $(call closure_orfs,gate,$(GATE_ECO_FROM),$(CLOSURE_ROUND)) do-6_report do-gds; fi
