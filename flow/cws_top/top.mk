# cws_top, included by flow/Makefile after the partition's rules.
# Alone: make -C flow -f Makefile -f cws_top/top.mk top-place

TOP_WORK  := $(ROOT)/build/flow_top
TOP       := $(TOP_WORK)/results/asap7/cws_top/base
TOP_VIEWS := $(TOP_WORK)/results/asap7/cws_partition/base
# Thread counts are pinned, since a run repeats exactly only at the same
# count: 8 for the partition, 12 for the top, whose detailed route is the
# longest step of a sign-off build and overlaps the partition's closing ECO.
TOP_CORES := 12
PYTHON    ?= python3

# $(call orfs_top,BLOCK) TARGETS...: the top's own work tree, and its thread count
orfs_top = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(1)/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

# $(call top_run,SCRIPT,LOG STEM,VARIABLES)
top_run = $(call orfs_top,cws_top) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3)

TOP_RTL     := $(wildcard $(ROOT)/rtl/*.sv)
TOP_SDC     := $(ROOT)/constraints/cws_top.func.sdc \
               $(ROOT)/constraints/cws_top.shift.sdc
# scripts that shape each stage's database; pictures and reports are left out
TOP_FLOORPLAN := $(addprefix cws_top/, setup.tcl floorplan.tcl spine.tcl channels.tcl pdn.tcl \
                   supply_rc.tcl check_grid.tcl bumps.csv)
TOP_PLACE     := $(addprefix cws_top/, io.tcl scan_chains.tcl resize.tcl place.tcl) lib/scan.tcl lib/report.tcl

.PHONY: top top-bumps top-synth top-views top-floorplan top-place top-cts top-route top-final \
        top-check top-clean FORCE

top: top-final
top-synth: $(TOP)/1_synth.ok
top-views: $(TOP_VIEWS)/views.ok
top-floorplan: $(TOP)/2_floorplan.ok
top-place: $(TOP)/3_place.ok
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb

# The bump table is committed; this writes it again after a change of die.
top-bumps:
	$(PYTHON) cws_top/bump_plan.py

# Synthesis stops at the netlist: the database needs the partition's views.
$(TOP)/1_synth.ok: $(TOP_RTL) $(TOP_SDC) cws_top/synth.mk cws_top/synth_canonicalize.tcl
	rm -f $@
	$(call orfs_top,cws_top) clean_synth
	$(call orfs_top,cws_top) $(TOP)/1_2_yosys.v
	touch $@

# Partition views, one corner a session. The top is floorplanned and placed
# on views of the placed partition, so that it can start while the partition
# is routed. It builds its clock tree, routes and finishes on views of the
# routed partition (base), whose clock insertion it balances against, so that
# it need not wait for the partition's closing ECO, which only adds buffers
# inside. Its sign-off and the project's checks read the views of the
# partition after that ECO. The abstract must be the same in all three: a
# partition whose pins or obstructions changed after placement stops the
# later views.
#
# A database is taken as it stands and never named as a prerequisite, so that
# no top target starts the partition flow. ORFS's later stages would floorplan
# again on a newer abstract, so the routed views' abstract, the same as the
# placed one, takes that one's time. Each stamp records its database
# and takes the database's time whenever the database is newer.
# PARTITION_STAGE = 3_place gives the early checks in CI placed views in the
# routed views' folder.
PARTITION_STAGE ?= 6_final
TOP_PLACE_VIEWS := $(TOP_WORK)/results/asap7/cws_partition/placed
TOP_ROUTE_VIEWS := $(TOP_WORK)/results/asap7/cws_partition/routed

# The routed partition is the one after its closing ECO (flow variant eco);
# the placed one is base's.
PARTITION_LAYOUT := $(if $(filter 6_final,$(PARTITION_STAGE)),$(PARTITION_ECO),$(PARTITION))

# $(call stamp,FILE,DATABASE WITHOUT .odb)
stamp = @test -f $(2).odb || { echo "no $(2).odb: build the partition first"; exit 1; }; \
  mkdir -p $(dir $(1)); \
  if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$(2)" ]; then echo $(2) > $(1); \
  elif [ $(2).odb -nt $(1) ]; then touch -r $(2).odb $(1); fi

# $(call views,VARIANT,DATABASE): the three corners' sessions side by side, each
# on one thread, since each takes about a quarter of an hour
views = pids=; for corner in slow fast typ; do \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/cws_partition/config.mk \
    WORK_HOME=$(TOP_WORK) NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=$(1) \
    run RUN_SCRIPT=$(CURDIR)/cws_top/partition_views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner CWS_VIEW_CORNER=$$corner CWS_PARTITION_ODB=$(2) > /dev/null & \
  pids="$$pids $$!"; \
  done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
  if [ $$failed = 1 ]; then echo "a view session failed: see the views_* logs of $(1)"; exit 1; fi

# $(call same_abstract,FOLDER): the abstract matches the placed one and takes its time
same_abstract = cmp $(TOP_PLACE_VIEWS)/cws_partition.lef $(1)/cws_partition.lef || \
  { echo "the routed partition's abstract differs from the placed one: floorplan the top again"; exit 1; }; \
  touch -r $(TOP_PLACE_VIEWS)/cws_partition.lef $(1)/cws_partition.lef

$(TOP_VIEWS)/partition.stamp: FORCE
	$(call stamp,$@,$(PARTITION_LAYOUT)/$(PARTITION_STAGE))

$(TOP_PLACE_VIEWS)/partition.stamp: FORCE
	$(call stamp,$@,$(PARTITION)/3_place)

$(TOP_ROUTE_VIEWS)/partition.stamp: FORCE
	$(call stamp,$@,$(PARTITION)/6_final)

$(TOP_ROUTE_VIEWS)/views.ok: $(TOP_ROUTE_VIEWS)/partition.stamp cws_top/partition_views.tcl
	rm -f $@
	$(call views,routed,$(PARTITION)/6_final.odb)
	$(call same_abstract,$(TOP_ROUTE_VIEWS))
	touch $@

$(TOP_PLACE_VIEWS)/views.ok: $(TOP_PLACE_VIEWS)/partition.stamp cws_top/partition_views.tcl
	rm -f $@
	$(call views,placed,$(PARTITION)/3_place.odb)
	touch $@

$(TOP_VIEWS)/views.ok: $(TOP_VIEWS)/partition.stamp cws_top/partition_views.tcl
	rm -f $@
	$(call views,base,$(PARTITION_LAYOUT)/$(PARTITION_STAGE).odb)
	if [ $(PARTITION_STAGE) = 6_final ] && [ -f $(TOP_PLACE_VIEWS)/cws_partition.lef ]; then \
	  $(call same_abstract,$(TOP_VIEWS)); \
	fi
	touch $@

$(TOP)/2_floorplan.ok: $(TOP)/1_synth.ok $(TOP_PLACE_VIEWS)/views.ok cws_top/config.mk $(TOP_FLOORPLAN) \
    $(addprefix lib/,scan.tcl floorplan.tcl checks.tcl)
	rm -f $@
	$(PYTHON) cws_top/bump_plan.py --check
	$(call orfs_top,cws_top) clean_floorplan clean_place
	$(call orfs_top,cws_top) floorplan CWS_PARTITION_VIEWS=$(TOP_PLACE_VIEWS)
	$(call top_run,cws_top/images.tcl,2_floorplan_image,CWS_IMAGE_DB=2_floorplan.odb)
	touch $@

$(TOP)/3_place.ok: $(TOP)/2_floorplan.ok $(TOP_PLACE)
	rm -f $@
	$(call orfs_top,cws_top) clean_place
	$(call orfs_top,cws_top) place CWS_PARTITION_VIEWS=$(TOP_PLACE_VIEWS)
	$(call top_run,cws_top/report_place.tcl,3_place_slow,CWS_PARTITION_VIEWS=$(TOP_PLACE_VIEWS))
	$(call top_run,cws_top/images.tcl,3_place_image,CWS_IMAGE_DB=3_place.odb)
	touch $@

$(TOP)/4_cts.odb: $(TOP)/3_place.ok $(TOP_ROUTE_VIEWS)/views.ok lib/clock.tcl cws_top/clock_feed.tcl cws_top/scan_order.tcl \
    cws_top/cts_pre.tcl cws_top/cts_post.tcl
	$(call orfs_top,cws_top) clean_cts
	$(call orfs_top,cws_top) cts CWS_PARTITION_VIEWS=$(TOP_ROUTE_VIEWS)
	$(call top_run,cws_top/images.tcl,4_cts_image,CWS_IMAGE_DB=4_cts.odb)

$(TOP)/5_route.odb: $(TOP)/4_cts.odb cws_top/grt_pre.tcl
	$(call orfs_top,cws_top) clean_route
	$(call orfs_top,cws_top) route CWS_PARTITION_VIEWS=$(TOP_ROUTE_VIEWS)

# The partition's GDS after its closing ECO is merged into the top's, and the
# views of that partition are written for sign-off.
$(TOP)/6_final.odb: $(TOP)/5_route.odb $(TOP_VIEWS)/views.ok
	$(call orfs_top,cws_top) clean_finish
	$(call orfs_top,cws_top) finish CWS_PARTITION_VIEWS=$(TOP_ROUTE_VIEWS) ADDITIONAL_GDS=$(PARTITION_LAYOUT)/6_final.gds
	$(call top_run,cws_top/images.tcl,6_final_image,CWS_IMAGE_DB=6_final.odb)

# The functional constraints against the placed top, on their own: until the
# chains are stitched, the partitions' scan_out pins end no timed path.
top-check: $(TOP)/3_place.ok
	$(call top_run,lib/check_constraints.tcl,3_place_func,CWS_CHECK_DB=3_place.odb CWS_CHECK_SDC=$(word 1,$(TOP_SDC)))

top-clean:
	$(call orfs_top,cws_top) clean_all
	rm -f $(TOP)/*.ok $(TOP_VIEWS)/*.ok $(TOP_PLACE_VIEWS)/*.ok $(TOP_ROUTE_VIEWS)/*.ok

# Closing ECO on the routed top, kept apart from base as the flow variant eco.
# ORFS's own final report and GDS merge then run on its 6_1_fill, with the
# partition's GDS merged as in base.
TOP_ECO := $(TOP_WORK)/results/asap7/cws_top/eco

.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.gds

ECO_SCRIPTS := cws_top/eco_session.tcl lib/eco.tcl

$(TOP_ECO)/6_0_eco_grt.odb: $(TOP)/6_final.odb cws_top/eco.tcl cws_top/eco_clock.tcl cws_top/clock_feed.tcl $(ECO_SCRIPTS)
	$(call top_run,cws_top/eco.tcl,6_0_eco,FLOW_VARIANT=eco CWS_ECO_BASE=$(TOP) CWS_PARTITION_VIEWS=$(TOP_VIEWS))

# Each detailed route starts in a new session. One that stops on a pin
# without access writes the database again with that instance's wires taken
# out and marks it for the next attempt. Slew misses on the routed wires are
# then repaired on the extraction and routed again, and the last slew, setup
# and hold misses mended by Vt swaps, which need no routing.
$(TOP_ECO)/6_1_route.odb: $(TOP_ECO)/6_0_eco_grt.odb cws_top/eco_route.tcl $(ECO_SCRIPTS)
	routed=0; for attempt in 1 2 3; do \
	  if $(call top_run,cws_top/eco_route.tcl,6_0_eco_route_$$attempt,FLOW_VARIANT=eco CWS_PARTITION_VIEWS=$(TOP_VIEWS)); then \
	    routed=1; break; \
	  fi; \
	  test -f $<.retry || break; \
	done; test $$routed = 1

$(TOP_ECO)/6_2_route.odb: $(TOP_ECO)/6_1_route.odb cws_top/eco_slew.tcl cws_top/clock_feed.tcl $(ECO_SCRIPTS)
	$(call top_run,cws_top/eco_slew.tcl,6_0_eco_slew,FLOW_VARIANT=eco CWS_PARTITION_VIEWS=$(TOP_VIEWS))

$(TOP_ECO)/6_1_fill.odb: $(TOP_ECO)/6_2_route.odb cws_top/eco_hold.tcl $(ECO_SCRIPTS)
	$(call top_run,cws_top/eco_hold.tcl,6_0_eco_hold,FLOW_VARIANT=eco CWS_PARTITION_VIEWS=$(TOP_VIEWS))

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_1_fill.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(call orfs_top,cws_top) FLOW_VARIANT=eco do-6_report do-gds CWS_PARTITION_VIEWS=$(TOP_VIEWS) \
	  ADDITIONAL_GDS=$(PARTITION_LAYOUT)/6_final.gds
	$(call top_run,cws_top/images.tcl,6_final_image,FLOW_VARIANT=eco CWS_IMAGE_DB=6_final.odb)
