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
# the routed top after its closing ECO
TOP_FINAL := build/flow_top/results/asap7/cws_top/eco

.PHONY: all ci test test-function test-lanes test-flow model cases cases-check signoff-function lanes flow-partition flow-top \
        signoff-early floorplan-check signoff release views checks check-tests clean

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

# every bench run on the 8- and 32-lane builds
lanes:
	scripts/lanes_bench.sh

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
# then the project's own checks. Hours on 8 cores a level; outside CI. Each
# step runs even when an earlier check fails, and the target fails if any did.
# The levels overlap: the top is placed while the partition is routed, and is
# routed while the partition has its closing ECO and its sign-off run. Both
# levels are signed off after their closing ECOs, and the project's checks of
# the layouts run beside the top's sign-off run; the checks that read the
# sign-off runs come last. The flow's targets never name the other level's
# databases, so the order is kept here. Each flow step runs its make one job
# at a time, since ORFS's makefile is not safe to run in parallel.
SIGNOFF_JOBS ?= 8
# each level's sign-off run writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record
STEPS := build/steps

$(STEPS)/partition-place:
	$(MAKE) -j1 -C flow partition-place
	@mkdir -p $(STEPS) && touch $@

$(STEPS)/partition-route: $(STEPS)/partition-place
	$(MAKE) -j1 -C flow partition-final
	@touch $@

$(STEPS)/partition-eco: $(STEPS)/partition-route
	$(MAKE) -j1 -C flow partition-eco
	@touch $@

$(STEPS)/top-place: $(STEPS)/partition-place
	$(MAKE) -j1 -C flow top-place
	@touch $@

$(STEPS)/top-route: $(STEPS)/top-place $(STEPS)/partition-route
	$(MAKE) -j1 -C flow top-route
	@touch $@

# the views of the partition after its closing ECO, written while the top routes
$(STEPS)/top-views: $(STEPS)/partition-eco
	$(MAKE) -j1 -C flow top-views
	@touch $@

$(STEPS)/top-final: $(STEPS)/top-route $(STEPS)/top-views
	$(MAKE) -j1 -C flow top-final
	@touch $@

$(STEPS)/top-eco: $(STEPS)/top-final
	$(MAKE) -j1 -C flow top-eco
	@touch $@

# The steps are marked only for the order within one run: each run starts
# them afresh, and the flow's own targets decide what is built again.
.PHONY: signoff-steps-clear signoff-partition signoff-top signoff-checks signoff-levels

signoff-steps-clear:
	rm -rf $(STEPS)

# The top's levels check reads the partition's own run as it stands when the
# top's run starts, and fails while that run is unfinished. The top's run
# therefore waits for the partition's, whatever its verdict, which the marker
# keeps as its exit status.
$(STEPS)/partition-signoff: $(STEPS)/partition-eco
	$(SIGNOFF) run signoff/cws_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); echo $$? > $@

signoff-partition: $(STEPS)/partition-signoff
	@test "$$(cat $<)" = 0

signoff-top: $(STEPS)/top-eco $(STEPS)/partition-signoff
	$(SIGNOFF) run signoff/cws_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# the project's checks of the layouts run beside the top's sign-off run
signoff-checks: $(STEPS)/partition-eco $(STEPS)/top-eco
	$(MAKE) checks-layout

signoff-levels:
	@failed=0; $(MAKE) -j3 -k signoff-partition signoff-top signoff-checks || failed=1; test $$failed -eq 0

# Hand-off views of both levels, written from their final databases into
# build/views, which is not kept in the repository. No database is built here.
VIEWS ?= build/views
VIEWS_PARTITION ?= $(PARTITION_FINAL)/6_final
VIEWS_TOP ?= $(TOP_FINAL)/6_final
FLOW_HOME ?= /opt/orfs/flow

# $(call views_run,LEVEL,SCRIPT,LOG STEM,VARIABLES): one ORFS session in the views' own work tree
views_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(VIEWS))/work NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4)

# $(call views_sdc,LEVEL,DATABASE,VARIABLES): each mode's committed SDC read on the database and written out
views_sdc = for mode in func shift; do \
  $(call views_run,$(1),flow/lib/write_constraints.tcl,$(1).$$mode,CWS_WRITE_DB=$(abspath $(2)).odb \
    CWS_WRITE_SPEF=$(abspath $(2)).spef CWS_WRITE_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
    CWS_WRITE_OUT=$(abspath $(VIEWS))/$(1)/$(1).$$mode.sdc $(3)) || exit 1; \
  done

.PHONY: views
views:
	@for file in $(foreach stem,$(VIEWS_PARTITION) $(VIEWS_TOP),$(addprefix $(stem).,odb v gds spef)); do \
	  test -f $$file || { echo "no $$file: the views need both levels' final databases"; exit 1; }; \
	done
	rm -rf $(VIEWS)/cws_partition $(VIEWS)/cws_top $(VIEWS)/work
	mkdir -p $(VIEWS)/cws_partition $(VIEWS)/cws_top $(VIEWS)/work
# partition timing models at SS and FF, one corner a session, and the abstract
	for corner in slow fast; do \
	  $(call views_run,cws_partition,flow/cws_top/partition_views.tcl,views_$$corner, \
	    RESULTS_DIR=$(abspath $(VIEWS))/cws_partition CWS_VIEW_CORNER=$$corner \
	    CWS_PARTITION_ODB=$(abspath $(VIEWS_PARTITION)).odb) || exit 1; \
	done
	mv $(VIEWS)/cws_partition/cws_partition_*.views.sdc $(VIEWS)/work/
# The floorplan's monitor keep-out, 8 x 8 um at the west end of the pin edge,
# must stay blocked on M1 to M4 in the abstract.
	$(PYTHON) scripts/check_views.py abstract $(VIEWS)/cws_partition/cws_partition.lef --cell cws_partition \
	  --keepout 0 0 8 8 --layers M1 M2 M3 M4 --pin-layer M5
# constraints of both modes at both levels, the top's on the new partition views
	$(call views_sdc,cws_partition,$(VIEWS_PARTITION),)
	$(call views_sdc,cws_top,$(VIEWS_TOP),CWS_PARTITION_VIEWS=$(abspath $(VIEWS))/cws_partition)
# ASAP7 has one set of extraction rules. Sign-off extracts its slow, typical and
# fast corners alike with them, into SPEF files that hold the same values as the
# flow's extraction, so each corner's SPEF is that one extraction under the
# corner's name.
	for corner in slow fast; do \
	  cp $(VIEWS_PARTITION).spef $(VIEWS)/cws_partition/cws_partition_$$corner.spef && \
	  cp $(VIEWS_TOP).spef $(VIEWS)/cws_top/cws_top_$$corner.spef || exit 1; \
	done
	cp $(VIEWS_PARTITION).v $(VIEWS)/cws_partition/cws_partition.v
	cp $(VIEWS_TOP).v $(VIEWS)/cws_top/cws_top.v
	cp $(VIEWS_PARTITION).gds $(VIEWS)/cws_partition/cws_partition.gds
	$(PYTHON) scripts/check_views.py merged $(VIEWS_TOP).gds --top cws_top --cell cws_partition \
	  --block-gds $(VIEWS_PARTITION).gds --count 4
	cp $(VIEWS_TOP).gds $(VIEWS)/cws_top/cws_top.gds
	@echo "views of cws_partition and cws_top in $(VIEWS)"

# the project's own checks on the final databases, and on the sign-off runs
CHECKS_LAYOUT := \
  "$(PYTHON) scripts/scan_shift.py" \
  "$(PYTHON) scripts/reset_xsim.py" \
  "$(PYTHON) scripts/result_latency.py" \
  "scripts/flat_timing.sh" \
  "scripts/view_timing.sh" \
  "env LEVEL=cws_partition ODB=$(PARTITION_FINAL)/6_final.odb SPEF=$(PARTITION_FINAL)/6_final.spef openroad -no_init -exit scripts/clock_tree.tcl" \
  "env LEVEL=cws_top ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef openroad -no_init -exit scripts/clock_tree.tcl" \
  "env ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef openroad -no_init -exit scripts/broadcast.tcl" \
  "env PARTITION=$(PARTITION_FINAL)/6_final.v TOP=$(TOP_FINAL)/6_final.v tclsh scripts/slvt_share.tcl" \
  "env LEVEL=cws_partition STAGE=route ODB=$(PARTITION_FINAL)/6_final.odb CONFIG=flow/cws_partition/config.mk openroad -no_init -exit scripts/check_floorplan.tcl" \
  "env LEVEL=cws_top STAGE=route ODB=$(TOP_FINAL)/6_final.odb CONFIG=flow/cws_top/config.mk openroad -no_init -exit scripts/check_floorplan.tcl"
CHECKS_SIGNOFF := \
  "$(PYTHON) scripts/ir_maps.py --out build/ir_maps build/signoff/cws_partition build/signoff/cws_top" \
  "$(PYTHON) scripts/sram_power.py build/signoff/cws_partition build/signoff/cws_top"

# $(call run_checks,CHECKS)
run_checks = failed=0; count=0; for check in $(1); do \
  echo "== $$check"; count=$$((count + 1)); \
  bash -c "$$check" || { echo "== failed: $$check"; failed=$$((failed + 1)); }; \
  done; \
  echo "== $$failed of $$count project checks failed"; test $$failed -eq 0

.PHONY: checks-layout checks-signoff
checks-layout:
	@$(call run_checks,$(CHECKS_LAYOUT))

checks-signoff:
	@$(call run_checks,$(CHECKS_SIGNOFF))

checks:
	@failed=0; $(MAKE) checks-layout || failed=1; $(MAKE) checks-signoff || failed=1; test $$failed -eq 0

# each project check seen to fail on a planted fault
check-tests:
	@failed=0; for test in scripts/test_*.sh; do \
	  echo "== $$test"; $$test || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

signoff:
	@failed=0; \
	$(MAKE) signoff-steps-clear; \
	$(MAKE) signoff-levels || failed=1; \
	$(MAKE) checks-signoff || failed=1; \
	test $$failed -eq 0

# A release from a clean checkout: the sign-off run, the hand-off views, then
# the release bars at both levels, where nothing may be open. The release runs
# write into folders of their own, so the sign-off runs stay for the checks.
release:
	@failed=0; \
	$(MAKE) signoff || failed=1; \
	$(MAKE) views || failed=1; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out build/release/$$level || failed=1; \
	done; \
	test $$failed -eq 0

# What CI runs on every landing, in three groups side by side: the model and
# the function sign-off, the lane builds, and the partition flow with the
# checks that read its placed database. Each group prints its time. Inside a
# group make runs one job at a time, since ORFS's makefile is not safe to
# run in parallel.
test:
	$(MAKE) -j3 test-function test-lanes test-flow

test-function:
	@start=$$SECONDS; $(MAKE) -j1 model cases-check && $(MAKE) -j1 signoff-function JOBS=6 && \
	  echo "== $@ took $$((SECONDS - start)) s"

test-lanes:
	@start=$$SECONDS; $(MAKE) -j1 lanes && echo "== $@ took $$((SECONDS - start)) s"

test-flow:
	@start=$$SECONDS; $(MAKE) -j1 signoff-early && $(MAKE) -j1 floorplan-check && \
	  echo "== $@ took $$((SECONDS - start)) s"

ci: test

clean:
	rm -rf build/*
