# The hold ECO (flow/hold_eco.tcl), each level's last stage, in a flow variant
# of its own on a routed database: at `mcs` on the timing ECO's, where
# sign-off, the own checks and the kit update's ECO read its results, and at
# `mcs_l4` on the clock leaf ECO's (flow/l4.mk). It is redone when its input's
# database is newer or the content of its scripts changes.
HOLD_ECO_FROM ?= $(CLOSURE_RESULTS)
HOLD_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/mcs/hold
HOLD_ECO_MARGIN ?= 10
HOLD_ECO_INPUTS = flow/hold_eco.tcl flow/hold_eco.mk flow/shift_mode.tcl flow/via_rc.tcl flow/final_rc.tcl

.PHONY: hold-eco hold-eco-round

# The frozen block's timing ECO by threshold voltage (vt-round, flow/l4.mk) on
# its closure round, then its hold ECO on that. The closure round of this RTL
# routed every signal net again once its incremental route stopped on a pin
# without an access point, and left four setup misses in the ingress unit
# (-17.95 ps on the flow's extraction); seven swaps give +11.42 ps, with no
# cell moved and no wire changed (run r13c_mcs).
hold-eco: closure
	$(MAKE) --no-print-directory vt-round
	$(MAKE) --no-print-directory hold-eco-round HOLD_ECO_FROM=$(abspath $(VT_RESULTS))

# the stage on what FLOW_BUILD and HOLD_ECO_FROM hold
hold-eco-round:
	@$(call STALE,$(HOLD_ECO_RESULTS)/6_1_fill.odb,$(HOLD_ECO_INPUTS))
	@if [ ! -e $(HOLD_ECO_RESULTS)/6_1_fill.odb ] || [ $(HOLD_ECO_FROM)/6_final.odb -nt $(HOLD_ECO_RESULTS)/6_1_fill.odb ]; then \
	  mkdir -p $(HOLD_ECO_RESULTS) && \
	  cp $(HOLD_ECO_FROM)/6_1_fill.odb $(HOLD_ECO_RESULTS)/5_hold_in.odb && \
	  cp $(HOLD_ECO_FROM)/6_1_fill.sdc $(HOLD_ECO_RESULTS)/5_hold_in.sdc && \
	  cp $(HOLD_ECO_FROM)/scan_chains.tsv $(HOLD_ECO_RESULTS)/ && \
	  $(call closure_orfs,hold,$(HOLD_ECO_FROM),$(CLOSURE_ROUND) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN)) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_hold_eco; fi
	@test -e $(HOLD_ECO_RESULTS)/6_1_fill.odb
	@$(call STAMP,$(HOLD_ECO_RESULTS)/6_1_fill.odb,$(HOLD_ECO_INPUTS))
	@if [ ! -e $(HOLD_ECO_RESULTS)/6_final.gds ] || [ $(HOLD_ECO_RESULTS)/6_1_fill.odb -nt $(HOLD_ECO_RESULTS)/6_final.gds ]; then \
	  $(call closure_orfs,hold,$(HOLD_ECO_FROM),$(CLOSURE_ROUND)) do-6_report do-gds; fi

# the macros' slack report reads the frozen block's final database
MACRO_SLACK_VARIANT ?= hold
