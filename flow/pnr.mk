FLOW_MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x34
FLOW_STAT = $(FLOW_BUILD)/reports/asap7/mcs/base/synth_stat.txt
RESULTS = $(call FLOW_RESULTS,$(FLOW_BUILD))

.PHONY: floorplan place place-report

PLACE_PICTURE = $(FLOW_BUILD)/reports/asap7/mcs/base/place.png

# written only when the figures change, so that an unchanged netlist keeps the floorplan
$(FLOW_BUILD)/die.mk: $(RESULTS)/1_synth.odb scripts/die_size.py
	$(PYTHON) scripts/die_size.py $(FLOW_STAT) $(FLOW_HOME)/platforms/asap7 --macros $(FLOW_MACROS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cat $@; fi

floorplan: synth $(FLOW_BUILD)/die.mk
	@$(call STALE,$(RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) floorplan
	@$(call STAMP,$(RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))

place: floorplan
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) place
	@$(call STAMP,$(RESULTS)/3_3_place_gp.odb,$(PLACE_INPUTS))
	@if [ ! -e $(PLACE_PICTURE) ] || [ $(RESULTS)/3_place.odb -nt $(PLACE_PICTURE) ]; then \
	  $(MAKE) --no-print-directory place-report; fi

# worst paths, congestion and the picture of the placed design
place-report:
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	$(PYTHON) scripts/place_picture.py $(FLOW_BUILD)/reports/asap7/mcs/base/place_picture.tsv $(PLACE_PICTURE)

.PHONY: cts route final

cts: place
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) cts
	@$(call STAMP,$(RESULTS)/4_1_cts.odb,$(CTS_INPUTS))

route: cts
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) route

final: route
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) finish
	@$(call STAMP,$(RESULTS)/6_1_fill.odb,$(FINAL_INPUTS))

# closure round on the routed database, in a flow variant of its own
CLOSURE_RESULTS = $(FLOW_BUILD)/results/asap7/mcs/closure
CLOSURE_ORFS = $(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) FLOW_VARIANT=closure \
	CLOSURE_SPEF_SLOW=$(abspath $(RESULTS))/6_final.spef CLOSURE_SPEF_FAST=$(abspath $(RESULTS))/6_final.spef \
	CLOSURE_CLOCK_TARGET=330 CLOSURE_HOLD_MARGIN=5 CLOSURE_INCREMENTAL_LIMIT=150

.PHONY: closure

closure: final
	@$(call STALE,$(CLOSURE_RESULTS)/6_1_fill.odb,$(CLOSURE_INPUTS))
	@if [ ! -e $(CLOSURE_RESULTS)/6_1_fill.odb ] || [ $(RESULTS)/6_final.odb -nt $(CLOSURE_RESULTS)/6_1_fill.odb ]; then \
	  mkdir -p $(CLOSURE_RESULTS) && \
	  cp $(RESULTS)/6_1_fill.odb $(CLOSURE_RESULTS)/5_closure_in.odb && \
	  cp $(RESULTS)/6_1_fill.sdc $(CLOSURE_RESULTS)/5_closure_in.sdc && \
	  cp $(RESULTS)/scan_chains.tsv $(CLOSURE_RESULTS)/ && \
	  $(CLOSURE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=5_4_closure; fi
	@test -e $(CLOSURE_RESULTS)/6_1_fill.odb
	@$(call STAMP,$(CLOSURE_RESULTS)/6_1_fill.odb,$(CLOSURE_INPUTS))
	$(CLOSURE_ORFS) do-6_report do-gds
