FLOW_MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x34
FLOW_STAT = $(FLOW_BUILD)/reports/asap7/mcs/base/synth_stat.txt
RESULTS = $(call FLOW_RESULTS,$(FLOW_BUILD))

.PHONY: floorplan place place-database place-report

PLACE_PICTURE = $(FLOW_BUILD)/reports/asap7/mcs/base/place.png

# written only when the figures change, so that an unchanged netlist keeps the floorplan
$(FLOW_BUILD)/die.mk: $(RESULTS)/1_synth.odb scripts/die_size.py
	$(PYTHON) scripts/die_size.py $(FLOW_STAT) $(FLOW_HOME)/platforms/asap7 --macros $(FLOW_MACROS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cat $@; fi

floorplan: synth $(FLOW_BUILD)/die.mk
	@$(call STALE,$(RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) floorplan
	@$(call STAMP,$(RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))

place-database: floorplan
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) place
	@$(call STAMP,$(RESULTS)/3_3_place_gp.odb,$(PLACE_INPUTS))

# the report is redone only for a new placement
place: place-database
	@if [ ! -e $(PLACE_PICTURE) ] || [ "$$(cat $(PLACE_PICTURE).inputs 2>/dev/null)" != "$$(sha1sum < $(RESULTS)/3_place.odb)" ]; then \
	  $(MAKE) --no-print-directory place-report; fi

# worst paths, congestion and the picture of the placed design
place-report:
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	$(PYTHON) scripts/place_picture.py $(FLOW_BUILD)/reports/asap7/mcs/base/place_picture.tsv $(PLACE_PICTURE)
	@sha1sum < $(RESULTS)/3_place.odb > $(PLACE_PICTURE).inputs

.PHONY: cts route final

# the tree needs the placed database only, not its report
cts: place-database
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) cts
	@$(call STAMP,$(RESULTS)/4_1_cts.odb,$(CTS_INPUTS))

route: cts
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) route

final: route
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) finish
	@$(call STAMP,$(RESULTS)/6_1_fill.odb,$(FINAL_INPUTS))

# Closure round on the routed database, in a flow variant of its own and on
# the extraction of the routed database. It repairs with margins against the
# sign-off extraction, which read setup and slew some picoseconds worse than
# the flow's (run route_grid: a round without margins left -7.8 ps of setup
# and three pins over the slew limit).
CLOSURE_RESULTS = $(FLOW_BUILD)/results/asap7/mcs/closure
CLOSURE2_RESULTS = $(FLOW_BUILD)/results/asap7/mcs/closure2
CLOSURE_ROUND = CLOSURE_CLOCK_TARGET=330 CLOSURE_HOLD_MARGIN=5 CLOSURE_SETUP_MARGIN=15 CLOSURE_SLEW_MARGIN=25 \
	CLOSURE_INCREMENTAL_LIMIT=400
# The round's router runs at a thread count of its own, the one that gave the
# signed-off round (run route_grid2_closure), since the router repeats its
# result only at the same count.
CLOSURE_CORES ?= 14
closure_orfs = $(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=$(1) NUM_CORES=$(CLOSURE_CORES) \
	WIRE_SLEW_TCL=$(CURDIR)/flow/wire_slew.tcl CLOSURE_SPEF_SLOW=$(abspath $(2))/6_final.spef CLOSURE_SPEF_FAST=$(abspath $(2))/6_final.spef \
	CLOSURE_CLOCK_RAILS_TCL=$(CURDIR)/flow/closure_clock_rails.tcl LOAD_SLEW_TCL=$(CURDIR)/flow/load_slew.tcl \
	CLOSURE_DIGEST_TCL=$(CURDIR)/flow/closure_digest.tcl $(CLOSURE_EXTRA) $(3)

# $(1) variant, $(2) results read, $(3) results written, $(4) settings
define closure_round
	@$(call STALE,$(3)/6_1_fill.odb,$(CLOSURE_INPUTS))
	@if [ ! -e $(3)/6_1_fill.odb ] || [ $(2)/6_final.odb -nt $(3)/6_1_fill.odb ]; then \
	  mkdir -p $(3) && \
	  cp $(2)/6_1_fill.odb $(3)/5_closure_in.odb && \
	  cp $(2)/6_1_fill.sdc $(3)/5_closure_in.sdc && \
	  cp $(2)/scan_chains.tsv $(3)/ && \
	  $(call closure_orfs,$(1),$(2),$(4)) run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=5_4_closure; fi
	@test -e $(3)/6_1_fill.odb
	@$(call STAMP,$(3)/6_1_fill.odb,$(CLOSURE_INPUTS))
	@if [ ! -e $(3)/6_final.gds ] || [ $(3)/6_1_fill.odb -nt $(3)/6_final.gds ]; then \
	  $(call closure_orfs,$(1),$(2),$(4)) do-6_report do-gds; fi
endef

.PHONY: closure closure-again repeat-round

# the round, on which the hold ECO (flow/hold_eco.mk) runs; sign-off reads that
closure: final
	$(call closure_round,closure,$(RESULTS),$(CLOSURE_RESULTS),$(CLOSURE_ROUND))

# a further round on the first one's database, for study; sign-off does not read it
closure-again: closure
	$(call closure_round,closure2,$(CLOSURE_RESULTS),$(CLOSURE2_RESULTS),$(CLOSURE_ROUND))

# The repeat test: the round again from the same routed input, in a variant
# of its own (closure_$(REPEAT)), with its state written after each step
# (flow/closure_digest.tcl); scripts/closure_compare.py compares two rounds.
REPEAT ?= r1
repeat-round:
	$(call closure_round,closure_$(REPEAT),$(RESULTS),$(FLOW_BUILD)/results/asap7/mcs/closure_$(REPEAT),$(CLOSURE_ROUND) CLOSURE_DIGEST=1)

# latest clock path, stage by stage
.PHONY: clock-report

clock-report:
	$(call closure_orfs,closure,$(RESULTS),) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# worst setup slack at SS of the paths that the macros launch and capture
.PHONY: macro-slack
MACRO_SLACK_VARIANT ?= closure
macro-slack:
	$(call closure_orfs,$(MACRO_SLACK_VARIANT),$(RESULTS),) run RUN_SCRIPT=$(CURDIR)/flow/macro_slack.tcl RUN_LOG_NAME_STEM=macro_slack
