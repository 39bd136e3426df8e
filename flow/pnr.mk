FLOW_MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x34
FLOW_STAT = $(FLOW_BUILD)/reports/asap7/mcs/base/synth_stat.txt
RESULTS = $(call FLOW_RESULTS,$(FLOW_BUILD))

# ORFS dates only its own inputs, so these are checked here
STALE = for input in $(2); do \
	  if [ -e $$input ] && [ -e $(1) ] && [ $$input -nt $(1) ]; then echo "$$input changed, $(notdir $(1)) is redone"; rm -f $(1); break; fi; \
	done

.PHONY: floorplan place place-report

# written only when the figures change, so that an unchanged netlist keeps the floorplan
$(FLOW_BUILD)/die.mk: $(RESULTS)/1_synth.odb scripts/die_size.py
	$(PYTHON) scripts/die_size.py $(FLOW_STAT) $(FLOW_HOME)/platforms/asap7 --macros $(FLOW_MACROS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cat $@; fi

floorplan: synth $(FLOW_BUILD)/die.mk
	@$(call STALE,$(RESULTS)/2_1_floorplan.odb,$(FLOW_BUILD)/die.mk flow/scan_swap.tcl)
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) floorplan

place: floorplan
	@$(call STALE,$(RESULTS)/3_3_place_gp.odb,flow/scan_stitch.tcl)
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) place
	$(MAKE) --no-print-directory place-report

# worst paths, congestion and the picture of the placed design
place-report:
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	$(PYTHON) scripts/place_picture.py $(FLOW_BUILD)/reports/asap7/mcs/base/place_picture.tsv $(FLOW_BUILD)/place.png

.PHONY: cts route final

cts: place
	@$(call STALE,$(RESULTS)/4_1_cts.odb,flow/clock_tree.tcl flow/post_cts.tcl)
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) cts

route: cts
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) route

final: route
	@$(call STALE,$(RESULTS)/6_1_fill.odb,flow/final_rc.tcl)
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) LANES=$(LANES) finish
