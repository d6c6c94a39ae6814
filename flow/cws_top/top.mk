# cws_top, included by flow/Makefile after the partition's rules.
# Alone: make -C flow -f Makefile -f cws_top/top.mk top-place

TOP_WORK  := $(ROOT)/build/flow_top
TOP       := $(TOP_WORK)/results/asap7/cws_top/base
TOP_VIEWS := $(TOP_WORK)/results/asap7/cws_partition/base
TOP_CORES := 8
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

# Partition views, one corner a session, from the partition's routed
# database (PARTITION_STAGE = 6_final) or, for the early checks in CI, its
# placed one (3_place). The database is taken as it stands and never named
# as a prerequisite, so that no top target starts the partition flow. The
# stamp records the stage and takes the database's time whenever the
# database is newer.
PARTITION_STAGE ?= 6_final

# The routed partition is the one after its closing ECO (flow variant eco);
# the placed one is base's.
PARTITION_LAYOUT := $(if $(filter 6_final,$(PARTITION_STAGE)),$(PARTITION_ECO),$(PARTITION))

$(TOP_VIEWS)/partition.stamp: FORCE
	@test -f $(PARTITION_LAYOUT)/$(PARTITION_STAGE).odb || \
	  { echo "no $(PARTITION_LAYOUT)/$(PARTITION_STAGE).odb: build the partition first"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ "$$(cat $@)" != "$(PARTITION_LAYOUT)/$(PARTITION_STAGE)" ]; then \
	  echo $(PARTITION_LAYOUT)/$(PARTITION_STAGE) > $@; \
	elif [ $(PARTITION_LAYOUT)/$(PARTITION_STAGE).odb -nt $@ ]; then \
	  touch -r $(PARTITION_LAYOUT)/$(PARTITION_STAGE).odb $@; fi

$(TOP_VIEWS)/views.ok: $(TOP_VIEWS)/partition.stamp cws_top/partition_views.tcl
	rm -f $@
	for corner in slow fast typ; do \
	  $(call orfs_top,cws_partition) run RUN_SCRIPT=$(CURDIR)/cws_top/partition_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CWS_VIEW_CORNER=$$corner \
	    CWS_PARTITION_ODB=$(PARTITION_LAYOUT)/$(PARTITION_STAGE).odb || exit 1; \
	done
	touch $@

$(TOP)/2_floorplan.ok: $(TOP)/1_synth.ok $(TOP_VIEWS)/views.ok cws_top/config.mk $(TOP_FLOORPLAN) \
    $(addprefix lib/,scan.tcl floorplan.tcl checks.tcl)
	rm -f $@
	$(PYTHON) cws_top/bump_plan.py --check
	$(call orfs_top,cws_top) clean_floorplan clean_place
	$(call orfs_top,cws_top) floorplan
	$(call top_run,cws_top/images.tcl,2_floorplan_image,CWS_IMAGE_DB=2_floorplan.odb)
	touch $@

$(TOP)/3_place.ok: $(TOP)/2_floorplan.ok $(TOP_PLACE)
	rm -f $@
	$(call orfs_top,cws_top) clean_place
	$(call orfs_top,cws_top) place
	$(call top_run,cws_top/report_place.tcl,3_place_slow,)
	$(call top_run,cws_top/images.tcl,3_place_image,CWS_IMAGE_DB=3_place.odb)
	touch $@

$(TOP)/4_cts.odb: $(TOP)/3_place.ok lib/clock.tcl cws_top/clock_feed.tcl cws_top/cts_pre.tcl cws_top/cts_post.tcl
	$(call orfs_top,cws_top) clean_cts
	$(call orfs_top,cws_top) cts
	$(call top_run,cws_top/images.tcl,4_cts_image,CWS_IMAGE_DB=4_cts.odb)

$(TOP)/5_route.odb: $(TOP)/4_cts.odb cws_top/grt_pre.tcl
	$(call orfs_top,cws_top) clean_route
	$(call orfs_top,cws_top) route

# The partition's GDS is merged into the top's.
$(TOP)/6_final.odb: $(TOP)/5_route.odb
	$(call orfs_top,cws_top) clean_finish
	$(call orfs_top,cws_top) finish ADDITIONAL_GDS=$(PARTITION_LAYOUT)/6_final.gds
	$(call top_run,cws_top/images.tcl,6_final_image,CWS_IMAGE_DB=6_final.odb)

# The functional constraints against the placed top, on their own: until the
# chains are stitched, the partitions' scan_out pins end no timed path.
top-check: $(TOP)/3_place.ok
	$(call top_run,lib/check_constraints.tcl,3_place_func,CWS_CHECK_DB=3_place.odb CWS_CHECK_SDC=$(word 1,$(TOP_SDC)))

top-clean:
	$(call orfs_top,cws_top) clean_all
	rm -f $(TOP)/*.ok $(TOP_VIEWS)/*.ok
