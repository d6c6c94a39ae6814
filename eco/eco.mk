# Functional ECO of cws_top on release 1.2: unmapped APB offsets refused.
# Read after the flow's own makefile, whose rules and databases stay as they are:
#   make -C flow -f Makefile -f ../eco/eco.mk apb-eco

ECO_DIR   := $(ROOT)/eco
ECO_PATCH := $(ECO_DIR)/apb_unmapped.patch
# release 1.2's sources with the patch applied, a copy that nothing else reads
ECO_SRC   := $(ROOT)/build/apb_eco/src
# the patched RTL's synthesis, in a work tree of its own: the reference of
# equivalence and of the netlist bench, never an input of the base
ECO_WORK  := $(ROOT)/build/flow_apb_eco
ECO_SYNTH := $(ECO_WORK)/results/asap7/cws_top/base/1_2_yosys.v
APB_ECO   := $(TOP_WORK)/results/asap7/cws_top/apb_eco
# The stage's thread count is pinned apart from the top flow's 12, so that
# it runs beside the base top's sign-off run on 4 jobs. Its detailed route
# visits the whole die however few nets it routes, about 20 minutes on 8.
ECO_CORES := 8

.PHONY: apb-eco apb-eco-sources apb-eco-synth

apb-eco-sources: $(ECO_SRC)/patch.ok
apb-eco-synth: $(ECO_SYNTH)
apb-eco: $(APB_ECO)/6_final.gds

ECO_COPIED := $(shell cd $(ROOT) && git ls-files rtl model tb designs)

$(ECO_SRC)/patch.ok: $(ECO_PATCH) $(addprefix $(ROOT)/,$(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# the top's synthesis file list, read from the patched copy
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/rtl/,$(shell sed -n 's/^ *\(cws_[a-z0-9_]*\.sv\).*/\1/p' cws_top/synth.mk))

$(ECO_SYNTH): $(ECO_SRC)/patch.ok $(TOP_SDC) cws_top/synth.mk cws_top/synth_canonicalize.tcl
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/cws_top/config.mk \
	  WORK_HOME=$(ECO_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)' clean_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/cws_top/config.mk \
	  WORK_HOME=$(ECO_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES='$(ECO_RTL_FILES)' $@

# The stage on the final database of the top's closing ECO. ORFS's own final
# report and GDS merge then run on its 6_1_fill, with the partition's GDS
# merged as in the base.
$(APB_ECO)/6_1_fill.odb: $(TOP_ECO)/6_final.gds $(ECO_SYNTH) \
    $(addprefix $(ECO_DIR)/,eco.tcl cone_patch.py place_clear.tcl route_held.tcl wires.tcl def_wires.py compare_wires.py)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/cws_top/config.mk \
	  WORK_HOME=$(TOP_WORK) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=apb_eco \
	  run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_apb_eco \
	  CWS_ECO_BASE=$(TOP_ECO) CWS_ECO_DIR=$(ECO_DIR) CWS_ECO_SYNTH=$(ECO_SYNTH) CWS_PARTITION_VIEWS=$(TOP_VIEWS)

$(APB_ECO)/6_final.gds: $(APB_ECO)/6_1_fill.odb
	cp $(APB_ECO)/6_1_fill.sdc $(APB_ECO)/6_final.sdc
	$(call orfs_top,cws_top) FLOW_VARIANT=apb_eco do-6_report do-gds CWS_PARTITION_VIEWS=$(TOP_VIEWS) \
	  ADDITIONAL_GDS=$(PARTITION_LAYOUT)/6_final.gds
	$(call top_run,cws_top/images.tcl,6_final_image,FLOW_VARIANT=apb_eco CWS_IMAGE_DB=6_final.odb)
