SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-mcs signoff-eco drc-seeds

# Both levels from the flow's own results: the frozen block `mcs` (flow to GDS,
# the closure round and the hold ECO), then the kit update by ECO on a copy of it and the
# hand-off views, then `mcs_eco`. The sign-off run of `mcs` and the ECO run
# side by side, since the ECO reads only the hold ECO's database. Every
# part runs even when an earlier one fails, and the target fails if any did.
signoff: hold-eco
	@mkdir -p $(BUILD)/signoff; status=0; \
	echo "signoff: mcs in the background, log $(BUILD)/signoff/full.log"; \
	$(MAKE) --no-print-directory signoff-mcs > $(BUILD)/signoff/full.log 2>&1 & mcs=$$!; \
	$(MAKE) --no-print-directory eco handoff || status=1; \
	wait $$mcs || status=1; \
	grep -E '^SIGNOFF|^(PASS|FAIL) ' $(BUILD)/signoff/full.log; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# the frozen block: the whole sign-off run with its record, then the own checks
signoff-mcs: hold-eco
	@status=0; \
	signoff run signoff/mcs.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# the ECO block: the whole sign-off run with its record, then the ECO's own checks
signoff-eco: eco handoff
	@status=0; \
	signoff run signoff/mcs_eco.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status

# Sign-off's drc runs the deck on a draw of the die's windows; each --seed
# draws others. This runs further draws on the ECO block's GDS and counts the
# windows that all of them, with the whole sign-off run's, have covered.
DRC_SEEDS ?= 1 2 3
drc-seeds: eco
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/mcs_eco.toml --only drc --seed $$seed -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/drc_eco_seed$$seed || status=1; \
	done; \
	$(PYTHON) scripts/drc_windows.py $(BUILD)/signoff/eco $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_eco_seed$(seed)) || status=1; \
	exit $$status
