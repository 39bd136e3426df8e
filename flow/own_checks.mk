BUILD ?= build
OWN_CHECKS := $(BUILD)/checks/own
OWN_RESULTS ?= $(BUILD)/flow/results/asap7/mcs/hold
FINAL_ODB ?= $(OWN_RESULTS)/6_final.odb
# a level's design file, and the kit update's folder for a level built on it
OWN_DESIGN ?= design.json
OWN_KIT ?=

.PHONY: own-checks xcheck xcheck-netlist slvt-share clock-tree scan-flush own-checks-selftest \
	reset-reach reset-reach-synth reset-reach-synth-l4 reset-reach-selftest

own-checks: xcheck xcheck-netlist slvt-share clock-tree scan-flush reset-reach

# Reset reach (flow/reset_reach.tcl, run by OpenSTA): in functional mode each
# reset pin may reach, within a cycle of its clock, only the first flop of its
# own synchronizer, through logic and through the asynchronous set and clear
# of flops alike. The stock Liberty serves every level, since the kit update
# and the ECO add no master. The report lists every endpoint that was found.
RESET_REACH_PORTS = rst_n:clk:1111 reg_rst_n:reg_clk:10000
RESET_REACH_STOCK = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_REACH_LIBS = $(foreach vt,$(KIT_FLAVOURS),$(addprefix $(RESET_REACH_STOCK)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach cell,fakeram_256x128 fakeregfile_128x64 fakeram7_256x34,$(RESET_REACH_STOCK)/$(cell).lib)
# netlist, top, reset:clock:period items, report, parasitics if any; the log
# beside the report
reset_reach = report=$(4); log=$${report%.tsv}.log; mkdir -p $$(dirname $$report) && \
	REACH_NETLIST=$(1) REACH_TOP=$(2) REACH_PORTS='$(3)' REACH_REPORT=$$report REACH_LIBS='$(RESET_REACH_LIBS)' REACH_SPEF=$(5) \
	sta -no_splash -exit flow/reset_reach.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(rst_n|reg_rst_n|RESET REACH)' $$log; \
	grep -q '^RESET REACH PASS' $$log && [ $$status -eq 0 ]

# the level's final netlist, with its scan chains
reset-reach:
	@test -e $(OWN_RESULTS)/6_final.v || { echo "no final netlist $(OWN_RESULTS)/6_final.v"; exit 1; }
	@$(call reset_reach,$(OWN_RESULTS)/6_final.v,mcs,$(RESET_REACH_PORTS),$(OWN_CHECKS)/reset_reach/reset_reach.tsv,$(wildcard $(OWN_RESULTS)/6_final.spef))

# the synthesized netlist of each size, in CI
reset-reach-synth:
	@test -e $(FLOW_OUT)/1_2_yosys.v || { echo "no synthesized netlist $(FLOW_OUT)/1_2_yosys.v: make synth first"; exit 1; }
	@$(call reset_reach,$(FLOW_OUT)/1_2_yosys.v,mcs,$(RESET_REACH_PORTS),$(BUILD)/checks/reset_reach_synth/reset_reach.tsv)

reset-reach-synth-l4:
	@test -e $(L4_RESULTS)/1_2_yosys.v || { echo "no synthesized netlist $(L4_RESULTS)/1_2_yosys.v: make synth-l4 first"; exit 1; }
	@$(call reset_reach,$(L4_RESULTS)/1_2_yosys.v,mcs,$(RESET_REACH_PORTS),$(BUILD)/checks/reset_reach_synth_l4/reset_reach.tsv)

# Its cases: the good one must pass; a reset that reaches a data flop and a
# clock gate enable through a flop that it clears at once, and one that gates
# a load enable straight, must each fail.
RESET_REACH_CASES = good:0 clear:1 direct:1
reset-reach-selftest:
	@failed=0; \
	for item in $(RESET_REACH_CASES); do \
	  case=$${item%%:*}; expected=$${item##*:}; \
	  ( $(call reset_reach,tests/cases/reset_reach_$$case.v,reach_case,rst_n:clk:1111,$(BUILD)/checks/reset_reach_$$case/reset_reach.tsv) ) > /dev/null; \
	  status=$$?; \
	  verdict=$$(grep -E '^RESET REACH (PASS|FAIL)' $(BUILD)/checks/reset_reach_$$case/reset_reach.log | cut -c1-16); \
	  if [ $$expected -eq 0 ] && [ $$status -eq 0 ] && [ "$$verdict" = "RESET REACH PASS" ]; then \
	    echo "PASS reset_reach_$$case: passes, as it must"; \
	  elif [ $$expected -eq 1 ] && [ $$status -ne 0 ] && [ "$$verdict" = "RESET REACH FAIL" ]; then \
	    echo "PASS reset_reach_$$case: fails, as it must"; \
	  else \
	    echo "FAIL reset_reach_$$case: '$$verdict' (exit $$status), see $(BUILD)/checks/reset_reach_$$case"; failed=1; \
	  fi; \
	done; \
	exit $$failed

xcheck:
	python3 scripts/xcheck.py --design $(OWN_DESIGN) --out $(OWN_CHECKS)/xcheck

# the final netlist, which carries the scan chains
xcheck-netlist:
	python3 scripts/xcheck.py --design $(OWN_DESIGN) --netlist $(FINAL_ODB) --out $(OWN_CHECKS)/xcheck_netlist

slvt-share:
	python3 scripts/slvt_share.py $(FINAL_ODB)

# both clocks run on the routed database with its extracted parasitics, and
# the target fails if either misses
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SPEF ?= $(wildcard $(OWN_RESULTS)/6_final.spef)
clock-tree:
	@status=0; \
	for clock in clk reg_clk; do \
	  python3 scripts/clock_tree.py --odb $(CLOCK_ODB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --clock $$clock \
	    --design $(OWN_DESIGN) $(if $(OWN_KIT),--kit $(OWN_KIT)) \
	    --out $(OWN_CHECKS)/clock_tree_$$clock || status=1; \
	done; \
	exit $$status

# the chain map is read from beside the database
scan-flush:
	python3 scripts/scan_flush.py $(FINAL_ODB) --out $(OWN_CHECKS)/scan_flush

# bad cases and the line that each script must print for them
SELFTEST_CASES := xcheck slvt_share clock_tree scan_flush scan_flush_good
selftest_xcheck := scripts/xcheck.py --patch tests/cases/xcheck_no_reset.patch --out $(OWN_CHECKS)/xcheck_bad
expect_xcheck := FAIL egr0_valid unknown
selftest_slvt_share := scripts/slvt_share.py tests/cases/slvt_heavy.v
expect_slvt_share := FAIL slvt share
selftest_clock_tree := scripts/clock_tree.py --arrivals tests/cases/clock_arrivals_bad.tsv --out $(OWN_CHECKS)/clock_tree_bad
expect_clock_tree := FAIL skew
selftest_scan_flush := scripts/scan_flush.py tests/cases/scan_tiny_broken.v --map tests/cases/scan_tiny.tsv --out $(OWN_CHECKS)/scan_flush_bad
expect_scan_flush := FAIL chain 0
# the intact tiny netlist must pass, so that a broken simulation cannot pass the case above
selftest_scan_flush_good := scripts/scan_flush.py tests/cases/scan_tiny.v --map tests/cases/scan_tiny.tsv --out $(OWN_CHECKS)/scan_flush_good
expect_scan_flush_good := PASS scan flush
status_scan_flush_good := 0

own-checks-selftest:
	@mkdir -p $(OWN_CHECKS)
	@failed=0; \
	$(foreach case,$(SELFTEST_CASES), \
	  python3 $(selftest_$(case)) > $(OWN_CHECKS)/selftest_$(case).log 2>&1; status=$$?; \
	  if [ $$status -eq $(or $(status_$(case)),1) ] && grep -q '^$(expect_$(case))' $(OWN_CHECKS)/selftest_$(case).log; then \
	    echo "PASS $(case): exit $$status with '$(expect_$(case))'"; \
	  else \
	    echo "FAIL $(case): exit $$status without '$(expect_$(case))', see $(OWN_CHECKS)/selftest_$(case).log"; failed=1; \
	  fi;) \
	exit $$failed
