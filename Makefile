export TMPDIR := /tmp
BUILD := build
LANES ?= 3

.PHONY: all sim model synth floorplan place signoff ci clean

all: place

-include tb/bench.mk
-include formal/model.mk
-include flow/synth.mk
-include flow/pnr.mk
-include flow/checks.mk
-include flow/own_checks.mk
-include flow/ci.mk
-include flow/cts.mk
-include flow/signoff.mk
-include flow/eco.mk
-include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*
