# Serandite-CWS: build, test and sign-off entry points
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 12
LEVELS := cws_partition cws_top
PARTITION := build/flow/results/asap7/cws_partition/base
# the routed partition after its closing ECO
PARTITION_FINAL := build/flow/results/asap7/cws_partition/eco
TOP := build/flow_top/results/asap7/cws_top/base

.PHONY: all ci test model cases cases-check signoff-function lanes flow-partition flow-top \
        signoff-early floorplan-check signoff signoff-partition signoff-top checks check-tests clean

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
	LEVELS=cws_partition scripts/test_check_floorplan.sh

# Sign-off: both levels from the sources to GDS, the sign-off command on each,
# then the project's own checks. Hours on 8 cores; outside CI. Each step runs
# even when an earlier check fails, and the target fails if any did.
SIGNOFF_JOBS ?= 8

signoff-partition:
	$(MAKE) -C flow partition-eco
	$(SIGNOFF) run signoff/cws_partition.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-partition
	$(MAKE) -C flow top-final
	$(SIGNOFF) run signoff/cws_top.toml -j $(SIGNOFF_JOBS)

# the project's own checks on the final databases and the sign-off runs
CHECKS := \
  "$(PYTHON) scripts/scan_shift.py" \
  "$(PYTHON) scripts/reset_xsim.py" \
  "$(PYTHON) scripts/result_latency.py" \
  "scripts/flat_timing.sh" \
  "env LEVEL=cws_partition ODB=$(PARTITION_FINAL)/6_final.odb SPEF=$(PARTITION_FINAL)/6_final.spef openroad -no_init -exit scripts/clock_tree.tcl" \
  "env LEVEL=cws_top ODB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef openroad -no_init -exit scripts/clock_tree.tcl" \
  "env ODB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef openroad -no_init -exit scripts/broadcast.tcl" \
  "env PARTITION=$(PARTITION_FINAL)/6_final.v TOP=$(TOP)/6_final.v tclsh scripts/slvt_share.tcl" \
  "$(PYTHON) scripts/ir_maps.py --out build/ir_maps build/signoff/cws_partition build/signoff/cws_top" \
  "$(PYTHON) scripts/sram_power.py build/signoff/cws_partition build/signoff/cws_top" \
  "env LEVEL=cws_partition STAGE=route ODB=$(PARTITION_FINAL)/6_final.odb CONFIG=flow/cws_partition/config.mk openroad -no_init -exit scripts/check_floorplan.tcl" \
  "env LEVEL=cws_top STAGE=route ODB=$(TOP)/6_final.odb CONFIG=flow/cws_top/config.mk openroad -no_init -exit scripts/check_floorplan.tcl"

checks:
	@failed=0; count=0; for check in $(CHECKS); do \
	  echo "== $$check"; count=$$((count + 1)); \
	  bash -c "$$check" || { echo "== failed: $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "== $$failed of $$count project checks failed"; test $$failed -eq 0

# each project check seen to fail on a planted fault
check-tests:
	@failed=0; for test in scripts/test_*.sh; do \
	  echo "== $$test"; $$test || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

signoff:
	@failed=0; \
	$(MAKE) signoff-top || failed=1; \
	$(MAKE) checks || failed=1; \
	test $$failed -eq 0

# what CI runs on every landing
test: model cases-check signoff-function lanes signoff-early floorplan-check

ci: test

clean:
	rm -rf build/*
