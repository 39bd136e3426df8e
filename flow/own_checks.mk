BUILD ?= build
OWN_CHECKS := $(BUILD)/checks/own
OWN_RESULTS ?= $(BUILD)/flow/results/asap7/mcs/hold
FINAL_ODB ?= $(OWN_RESULTS)/6_final.odb
# a level's design file, and the kit update's folder for a level built on it
OWN_DESIGN ?= design.json
OWN_KIT ?=

.PHONY: own-checks xcheck xcheck-netlist slvt-share clock-tree scan-flush own-checks-selftest

own-checks: xcheck xcheck-netlist slvt-share clock-tree scan-flush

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
