HANDOFF_ODB ?= $(BUILD)/eco/results/asap7/mcs/eco/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_SPEF ?= $(dir $(HANDOFF_ODB))6_final.spef
HANDOFF_SPEF_SS ?= $(HANDOFF_SPEF)
HANDOFF_SPEF_TT ?= $(HANDOFF_SPEF)
HANDOFF_SPEF_FF ?= $(HANDOFF_SPEF)
HANDOFF_FUNC_SDC ?= constraints/func.sdc
HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_CORES ?= 1
HANDOFF_CORNERS := SS TT FF
HANDOFF_NAME = mcs_$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

.PHONY: handoff handoff-update handoff-selftest

HANDOFF_VIEWS := mcs.lef $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_NAME,$(corner)).lib) mcs_pins.tsv
HANDOFF_FILES := $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_VIEWS) mcs.v mcs.sdc) \
	$(if $(HANDOFF_GDS),$(HANDOFF_BUILD)/mcs.gds) \
	$(foreach corner,$(HANDOFF_CORNERS),$(if $(HANDOFF_SPEF_$(corner)),$(HANDOFF_BUILD)/$(call HANDOFF_NAME,$(corner)).spef))

handoff: $(HANDOFF_FILES)

# the committed views, once the block is final
handoff-update: handoff
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_VIEWS)) handoff/

# Each session runs in the flow's environment, for the kit's library lists,
# with one folder of its own for the flow's logs.
# The views are of the ECO block, so they are timed on the kit update's
# Liberty (kit_libs of flow/synth.mk) and its extraction's parasitics.
HANDOFF_RUN = $(ORFS) WORK_HOME=$(abspath $(HANDOFF_BUILD))/work NUM_CORES=$(HANDOFF_CORES) \
	WC_NLDM_LIB_FILES='$(call kit_libs,$(KIT),SS)' TC_NLDM_LIB_FILES='$(call kit_libs,$(KIT),TT)' BC_NLDM_LIB_FILES='$(call kit_libs,$(KIT),FF)' \
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SOURCE=$(HANDOFF_ODB) HANDOFF_OUT=$(abspath $(HANDOFF_BUILD)) \
	HANDOFF_FUNC_SDC=$(abspath $(HANDOFF_FUNC_SDC)) \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(if $(HANDOFF_SPEF_$(corner)),$(abspath $(HANDOFF_SPEF_$(corner)))))
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_$(corner)))

# abstract and netlist
$(HANDOFF_BUILD)/mcs.lef $(HANDOFF_BUILD)/mcs.v &: $(HANDOFF_ODB) flow/handoff_abstract.tcl flow/handoff_load.tcl
	mkdir -p $(HANDOFF_BUILD)
	$(HANDOFF_RUN) HANDOFF_CORNERS=SS run RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract

$(HANDOFF_BUILD)/mcs_pins.tsv: $(HANDOFF_ODB) scripts/pin_order.py
	mkdir -p $(HANDOFF_BUILD)
	openroad -python -exit scripts/pin_order.py $(HANDOFF_ODB) $@

# integration constraints
# They are resolved against the extracted block at every corner, read back
# alone, and must equal the functional constraints as sign-off reads them.
$(HANDOFF_BUILD)/mcs.sdc $(HANDOFF_BUILD)/model.sdc &: $(HANDOFF_ODB) $(KIT)/banned.tsv $(HANDOFF_SPEFS) $(HANDOFF_FUNC_SDC) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/handoff_load.tcl
	mkdir -p $(HANDOFF_BUILD)
	rm -f $(HANDOFF_BUILD)/mcs.sdc $(HANDOFF_BUILD)/model.sdc
	$(HANDOFF_RUN) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc
	$(HANDOFF_RUN) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=handoff_sdc_check \
	  || { rm -f $(HANDOFF_BUILD)/mcs.sdc $(HANDOFF_BUILD)/model.sdc; exit 1; }

# timing models, one session a corner
define HANDOFF_CORNER_RULES
$(HANDOFF_BUILD)/$(call HANDOFF_NAME,$(1)).lib: $(KIT)/banned.tsv $(HANDOFF_BUILD)/model.sdc $(HANDOFF_SPEF_$(1)) flow/handoff_model.tcl flow/handoff_load.tcl
	$$(HANDOFF_RUN) HANDOFF_CORNERS=$(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$(1)

$(HANDOFF_BUILD)/$(call HANDOFF_NAME,$(1)).spef: $(HANDOFF_SPEF_$(1))
	mkdir -p $(HANDOFF_BUILD)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER_RULES,$(corner))))

$(HANDOFF_BUILD)/mcs.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_BUILD)
	cp $< $@

# Functional constraints with one load changed must fail the comparison.
HANDOFF_SELFTEST = $(HANDOFF_BUILD)/selftest
handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@{ $(HANDOFF_RUN) HANDOFF_OUT=$(abspath $(HANDOFF_SELFTEST)) HANDOFF_FUNC_SDC=$(abspath tests/cases/handoff_func_changed.sdc) \
	    HANDOFF_CORNERS='$(HANDOFF_CORNERS)' run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_selftest && \
	  $(HANDOFF_RUN) HANDOFF_OUT=$(abspath $(HANDOFF_SELFTEST)) \
	    HANDOFF_CORNERS='$(HANDOFF_CORNERS)' run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=handoff_selftest_check; \
	} > $(HANDOFF_SELFTEST)/session.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) handoff sdc' $(HANDOFF_SELFTEST)/session.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL handoff sdc' $(HANDOFF_SELFTEST)/session.log; then \
	  echo "the hand-off constraints passed against changed functional constraints"; exit 1; \
	fi; \
	echo "the hand-off constraints fail against changed functional constraints, as they must"

# the README's picture of the hand-off database: macros, pin faces, cell
# area, signal pins and the M9 straps (flow/layout_picture.tcl draws no wire)
.PHONY: layout-picture
LAYOUT_PICTURE = runs/layout_eco.png
layout-picture: $(HANDOFF_ODB)
	@mkdir -p $(BUILD)/handoff
	LAYOUT_PICTURE_ODB=$(HANDOFF_ODB) LAYOUT_PICTURE_TSV=$(BUILD)/handoff/layout_picture.tsv \
	  openroad -no_init -exit flow/layout_picture.tcl > $(BUILD)/handoff/layout_picture.log
	$(PYTHON) scripts/place_picture.py $(BUILD)/handoff/layout_picture.tsv $(LAYOUT_PICTURE)
