CTS_BUILD := $(BUILD)/cts_trial
CTS_RESULTS = $(call FLOW_RESULTS,$(CTS_BUILD))
CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# the tree's own settings, kept off the earlier stages
CTS_ORFS = $(ORFS) WORK_HOME=$(abspath $(CTS_BUILD)) LANES=$(LANES) \
	CTS_BUF_LIST='$(CTS_BUFFERS)' SKIP_CTS_REPAIR_TIMING=1 SKIP_REPORT_METRICS=1 \
	PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl POST_CTS_TCL=$(CURDIR)/flow/post_cts.tcl \
	CLOCK_TREE_SDC=$(abspath $(FLOW_SDC))

.PHONY: cts cts-route cts-check

# starts from the placed database as it stands, without remaking it
cts:
	mkdir -p $(CTS_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_RESULTS)/
	cp $(FLOW_BUILD)/die.mk $(CTS_BUILD)/
	$(CTS_ORFS) do-cts

cts-route:
	$(CTS_ORFS) do-5_1_grt

cts-check:
	$(PYTHON) scripts/clock_tree.py --odb $(CTS_RESULTS)/4_cts.odb --out $(CTS_BUILD)/clock_tree
	$(PYTHON) scripts/clock_tree.py --odb $(CTS_RESULTS)/4_cts.odb --clock reg_clk --out $(CTS_BUILD)/clock_tree_reg
