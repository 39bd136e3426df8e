CTS_BUILD ?= $(BUILD)/cts_trial
CTS_RESULTS = $(call FLOW_RESULTS,$(CTS_BUILD))
CTS_POST ?= $(CURDIR)/flow/post_cts.tcl
CTS_EXTRA ?=

# a tree trial on the placed database as it stands, in a folder of its own
CTS_ORFS = $(ORFS) WORK_HOME=$(abspath $(CTS_BUILD)) POST_CTS_TCL=$(CTS_POST) $(CTS_EXTRA)

.PHONY: cts-trial cts-trial-check

cts-trial:
	mkdir -p $(CTS_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/scan_chains.tsv $(RESULTS)/scan_ends.tsv $(CTS_RESULTS)/
	cp $(FLOW_BUILD)/die.mk $(CTS_BUILD)/
	$(CTS_ORFS) do-cts

cts-trial-check:
	$(PYTHON) scripts/clock_tree.py --odb $(CTS_RESULTS)/4_cts.odb --out $(CTS_BUILD)/clock_tree
