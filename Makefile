export TMPDIR := /tmp
BUILD := build
LANES ?= 4

.PHONY: all sim model synth floorplan place signoff ci clean

all: place

-include tb/bench.mk
-include formal/model.mk
-include flow/synth.mk
-include flow/pnr.mk

clean:
	rm -rf $(BUILD)/*
