export TMPDIR := /tmp
BUILD := build
# the design file of the level that the flow targets build; the four-lane
# derivative's targets (flow/l4.mk) give their own
DESIGN_FILE ?= design.json

.PHONY: all sim model synth floorplan place signoff ci clean

all: place

-include tb/bench.mk
-include formal/model.mk
-include flow/synth.mk
-include flow/hold_eco.mk
-include flow/gate_eco.mk
-include flow/pnr.mk
-include flow/checks.mk
-include flow/own_checks.mk
-include flow/ci.mk
-include flow/cts.mk
-include flow/signoff.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/l4.mk

clean:
	rm -rf $(BUILD)/*
