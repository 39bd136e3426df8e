L4_DESIGN_FILE := design_l4.json
L4_BUILD := $(BUILD)/flow_l4
L4_RESULTS = $(call FLOW_RESULTS,$(L4_BUILD))
L4_PLACED_ODB = $(L4_RESULTS)/3_place.odb
# The derivative's flow runs at a thread count of its own, the one that gave
# its signed-off result, since the router repeats its result only at the same
# count. CI places it at a count of its own.
L4_CORES ?= 14
# settings of the derivative's flow that differ from the released block's
# The residue column and the table channels are widened for the fourth lane,
# from the synthesized area of each band's units. The M8 straps are widened to
# 0.40 um, the most that leaves 0.05 um to the other net's via stacks beside
# them, since most VSS bumps land over the table macros and reach the rows
# through M8 (runs/place_l4.rst). The M9 straps start 0.1 um further west, so
# that the VDD pad at x = 75 um covers four VDD straps rather than three and
# feeds the centre band through four sources (runs/route_l4.rst).
# The placer's target density is lowered from 0.60 to 0.55 (the placer raises
# it to the utilization, 0.563), which spreads the centre band: a third fewer
# of its 2 um bins are over 60% dense, so the lanes draw less current where
# the drop is worst (runs/route_l4.rst).
L4_FLOW_ARGS ?= FLOORPLAN_RESIDUE_WIDTH=26.0 FLOORPLAN_TABLE_CHANNEL=16.0 PDN_M8_WIDTH=0.40 PDN_M9_OFFSET=0.9 PLACE_DENSITY=0.55
L4_SETTINGS = $(L4_BUILD)/settings.mk

# The derivative is the same top with its own design file, on the kit update
# from synthesis on, in build folders of its own.
L4 = $(MAKE) --no-print-directory DESIGN_FILE=$(L4_DESIGN_FILE) FLOW_BUILD=$(L4_BUILD) FLOW_KIT=$(KIT) \
	FLOW_CORES=$(L4_CORES) FLOW_ARGS='$(L4_FLOW_ARGS)' BENCH_BUILD=$(BUILD)/bench_l4 PLACED_ODB=$(L4_PLACED_ODB)

.PHONY: vt-l4 gate-l4 hold-l4 sim-l4 synth-l4 l4-settings floorplan-l4 place-l4 place-report-l4 cts-l4 route-l4 final-l4 closure-l4 repeat-l4 loop-report-l4 \
	l4-loop-report drop-l4 check-floorplan-l4 ci-function-l4 ci-early-l4 signoff-l4 signoff-l4-run l4-checks handoff-l4 \
	handoff-update-l4 drc-seeds-l4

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

cts-l4: kit l4-settings
	$(L4) cts

route-l4: kit l4-settings
	$(L4) route

# the routed derivative before its closure round: the round's input
final-l4: kit l4-settings
	$(L4) final

# The routed derivative's closure round, on which its timing ECO runs. It
# also moves the macro clock buffers beside supply stacks, since in the residue
# column's channels two of them shared a rail that one stack fed (runs/route_l4.rst),
# and splits the loads of nets whose wire alone nears the slew limit, since a
# buffer at the driver of the residue store's 93-load select net left its far
# loads at 330.3 ps (run signoff_l4_r1).
# The round writes its state after each step (flow/closure_digest.tcl), so
# that the rounds of two builds can be compared step by step.
L4_CLOSURE_EXTRA = CLOSURE_CLOCK_RAILS=1 CLOSURE_LOAD_SLEW=1 CLOSURE_DIGEST=1
closure-l4: kit l4-settings
	$(L4) closure CLOSURE_CORES=$(L4_CORES) CLOSURE_EXTRA='$(L4_CLOSURE_EXTRA)'

# Timing ECO on the closure round's database, by threshold voltage only
# (flow/vt_round.tcl), in a flow variant of its own, on which the hold ECO
# runs: the closure round's 15 ps setup margin was used up by the routing of
# its changes, and its database missed setup by 0.82 ps at one endpoint (run
# closure_l4_f).
VT_VARIANT ?= vt
VT_RESULTS = $(FLOW_BUILD)/results/asap7/mcs/$(VT_VARIANT)
VT_ROUND = VT_SETUP_MARGIN=10 VT_HOLD_MARGIN=5 VT_SWAP_TCL=$(CURDIR)/flow/vt_swap.tcl \
	VT_SPEF=$(abspath $(CLOSURE_RESULTS))/6_final.spef
.PHONY: vt-round
vt-round:
	@$(call STALE,$(VT_RESULTS)/6_1_fill.odb,$(VT_INPUTS))
	@if [ ! -e $(VT_RESULTS)/6_1_fill.odb ] || [ $(CLOSURE_RESULTS)/6_final.odb -nt $(VT_RESULTS)/6_1_fill.odb ]; then \
	  mkdir -p $(VT_RESULTS) && \
	  cp $(CLOSURE_RESULTS)/6_1_fill.odb $(VT_RESULTS)/5_vt_in.odb && \
	  cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/5_vt_in.sdc && \
	  cp $(CLOSURE_RESULTS)/scan_chains.tsv $(VT_RESULTS)/ && \
	  $(call closure_orfs,$(VT_VARIANT),$(CLOSURE_RESULTS),$(VT_ROUND)) run RUN_SCRIPT=$(CURDIR)/flow/vt_round.tcl RUN_LOG_NAME_STEM=5_5_vt; fi
	@test -e $(VT_RESULTS)/6_1_fill.odb
	@$(call STAMP,$(VT_RESULTS)/6_1_fill.odb,$(VT_INPUTS))
	@if [ ! -e $(VT_RESULTS)/6_final.gds ] || [ $(VT_RESULTS)/6_1_fill.odb -nt $(VT_RESULTS)/6_final.gds ]; then \
	  $(call closure_orfs,$(VT_VARIANT),$(CLOSURE_RESULTS),$(VT_ROUND)) do-6_report do-gds; fi

vt-l4: closure-l4
	$(L4) vt-round

# The clock leaf ECO on the timing ECO's database (flow/gate_eco.mk): the
# group table's 16 read data flops, behind one clock gate 40 um from its tree
# buffer, which is already the largest, were clocked at 352.9 ps against the
# insertion limit of 350 ps (run r12b_l4).
L4_VT_RESULTS = $(L4_BUILD)/results/asap7/mcs/vt
L4_GATE_RESULTS = $(L4_BUILD)/results/asap7/mcs/gate
gate-l4: vt-l4
	$(L4) gate-eco-round GATE_ECO_FROM=$(abspath $(L4_VT_RESULTS)) CLOSURE_CORES=$(L4_CORES)

# The hold ECO on the clock leaf ECO's database (flow/hold_eco.mk), the
# derivative's last stage, which sign-off, the views and the own checks read:
# the closure round's route left -4.4 ps of hold, which the timing ECO, with no
# new cell, does not repair (run r12b_l4), and the earlier clocks of the leaf
# ECO move hold further.
hold-l4: gate-l4
	$(L4) hold-eco-round HOLD_ECO_FROM=$(abspath $(L4_GATE_RESULTS)) CLOSURE_CORES=$(L4_CORES)

# The repeat test: the closure round and the timing ECO again from the routed
# input of this build, in variants closure_$(REPEAT) and vt_$(REPEAT), with the
# round's state after each step; scripts/closure_compare.py compares two of
# them, or one with the build's own round.
repeat-l4: kit l4-settings
	@test -e $(L4_RESULTS)/6_1_fill.odb || { echo "no routed input under $(L4_RESULTS): make final-l4 first"; exit 1; }
	$(L4) repeat-round REPEAT=$(REPEAT) CLOSURE_CORES=$(L4_CORES) CLOSURE_EXTRA='$(L4_CLOSURE_EXTRA)'
	$(L4) vt-round CLOSURE_RESULTS=$(abspath $(L4_BUILD))/results/asap7/mcs/closure_$(REPEAT) VT_VARIANT=vt_$(REPEAT)

# reserve loop slack at each lane, after placement or, with
# LOOP_STAGE=4_cts, on the built tree
LOOP_STAGE ?= 3_place
loop-report-l4: kit
	$(L4) l4-loop-report

l4-loop-report:
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) run RUN_SCRIPT=$(CURDIR)/flow/loop_report.tcl RUN_LOG_NAME_STEM=loop_$(LOOP_STAGE) \
	  LOOP_STAGE=$(LOOP_STAGE)
	@cat $(FLOW_BUILD)/reports/asap7/mcs/base/$(LOOP_STAGE)_loop.txt

# static drop of the derivative before routing, on its own workload activity
# (DROP_STAGE=4_cts after the tree)
drop-l4: kit
	$(L4) drop-place DROP_TOML=signoff/mcs_l4.toml

check-floorplan-l4: place-l4
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(L4_PLACED_ODB) --config $(L4_SETTINGS)
	$(OPENROAD_PYTHON) scripts/power_sources.py $(L4_PLACED_ODB) --toml signoff/mcs_l4.toml

ci-function-l4:
	signoff run signoff/mcs_l4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_function_l4

ci-early-l4: place-l4
	signoff run signoff/mcs_l4.toml --early $(L4_PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early_l4

# hand-off views of the derivative, as of the ECO block, from its hold ECO
# after the clock leaf ECO and the timing ECO on the closure round
L4_CLOSURE = $(L4_BUILD)/results/asap7/mcs/hold
L4_FINAL_ODB = $(L4_CLOSURE)/6_final.odb
L4_HANDOFF = $(BUILD)/handoff_l4
L4_CHECKS = $(BUILD)/checks/l4
L4_HANDOFF_VARS = HANDOFF_ODB=$(L4_FINAL_ODB) HANDOFF_BUILD=$(L4_HANDOFF)
L4_HANDOFF_VIEWS = mcs.lef mcs_ss.lib mcs_tt.lib mcs_ff.lib mcs_pins.tsv

# The flow is entered once, by the hold ECO's target; the views, the checks
# and the drc draws then read its database only, since a second entry into
# the flow's targets dates its results again.
handoff-l4: hold-l4
	$(MAKE) --no-print-directory -j3 handoff $(L4_HANDOFF_VARS)

# the committed views of the derivative, beside the released ones
handoff-update-l4:
	@test -e $(L4_HANDOFF)/mcs.lef || { echo "no views under $(L4_HANDOFF): make handoff-l4 first"; exit 1; }
	mkdir -p handoff/l4
	cp $(addprefix $(L4_HANDOFF)/,$(L4_HANDOFF_VIEWS)) handoff/l4/

# the own checks on the derivative's final database: scan flush, four-state
# simulation, clock tree, Vt share, floorplan and the kit update's banned masters
l4-checks:
	@test -e $(L4_FINAL_ODB) || { echo "no final database $(L4_FINAL_ODB): make hold-l4 first"; exit 1; }
	@status=0; \
	$(PYTHON) scripts/check_banned.py $(L4_FINAL_ODB) --banned $(KIT)/banned.tsv || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(L4_PLACED_ODB) --config $(L4_SETTINGS) || status=1; \
	$(OPENROAD_PYTHON) scripts/power_sources.py $(L4_PLACED_ODB) --toml signoff/mcs_l4.toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks OWN_RESULTS=$(L4_CLOSURE) OWN_CHECKS=$(L4_CHECKS) \
	  OWN_DESIGN=$(L4_DESIGN_FILE) OWN_KIT=$(KIT) || status=1; \
	exit $$status

# further drc draws on the derivative's GDS
drc-seeds-l4:
	@test -e $(L4_CLOSURE)/6_final.gds || { echo "no GDS under $(L4_CLOSURE): make hold-l4 first"; exit 1; }
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/mcs_l4.toml --only drc --seed $$seed -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/drc_l4_seed$$seed || status=1; \
	done; \
	$(PYTHON) scripts/drc_windows.py $(BUILD)/signoff/l4 $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_l4_seed$(seed)) || status=1; \
	exit $$status

# The derivative from a clean checkout: the flow to GDS, its closure round,
# timing ECO, clock leaf ECO and hold ECO, the hand-off views, the whole sign-off run with its record, then
# the own checks and the further drc draws. Every part runs even when an earlier one
# fails, and the target fails if any did.
signoff-l4: handoff-l4
	@status=0; \
	$(MAKE) --no-print-directory signoff-l4-run || status=1; \
	$(MAKE) --no-print-directory -k l4-checks || status=1; \
	$(MAKE) --no-print-directory drc-seeds-l4 || status=1; \
	exit $$status

signoff-l4-run:
	signoff run signoff/mcs_l4.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/l4

# worst setup slack at SS of the paths that the macros launch and capture
.PHONY: macro-slack-l4
macro-slack-l4: kit l4-settings
	$(L4) macro-slack MACRO_SLACK_VARIANT=hold
