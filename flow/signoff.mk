SIGNOFF_CORES ?= 8

.PHONY: signoff

# the own checks run even when sign-off fails, and the target fails if either did
signoff: closure
	@status=0; \
	signoff run signoff/mcs.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status
