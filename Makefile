# Serandite-CWS: build, test and sign-off entry points
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 12
LEVELS := cws_partition cws_top
PARTITION := build/flow/results/asap7/cws_partition/base
TOP := build/flow_top/results/asap7/cws_top/base

.PHONY: all ci test model cases cases-check signoff-function lanes flow-partition flow-top \
        signoff-early floorplan-check signoff clean

all: test

# model and generated test data
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# sign-off groups that need only the sources, at both levels
signoff-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	    --out build/signoff/$$level.function || exit 1; \
	done

# tie rule on the 8- and 32-lane builds
lanes:
	scripts/lanes_ties.sh

# implementation through global placement
flow-partition:
	$(MAKE) -C flow partition-place

flow-top:
	$(MAKE) -C flow top-place

# constraints and taps before routing: the placed partition and the top's netlist
signoff-early: flow-partition
	$(SIGNOFF) run signoff/cws_partition.toml --early $(PARTITION)/3_place.odb -j $(JOBS) \
	  --out build/signoff/cws_partition.early
	$(MAKE) -C flow top-synth top-views PARTITION_STAGE=3_place
	$(SIGNOFF) run signoff/cws_top.toml --early $(TOP)/1_2_yosys.v -j $(JOBS) \
	  --out build/signoff/cws_top.early

# floorplan and scan targets of the placed partition, and the check's own test
floorplan-check: flow-partition
	LEVEL=cws_partition STAGE=floorplan ODB=$(PARTITION)/2_floorplan.odb CONFIG=flow/cws_partition/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=cws_partition STAGE=place ODB=$(PARTITION)/3_place.odb CONFIG=flow/cws_partition/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	scripts/test_check_floorplan.sh

# what CI runs on every landing
test: model cases-check signoff-function lanes signoff-early floorplan-check

ci: test

clean:
	rm -rf build/*
