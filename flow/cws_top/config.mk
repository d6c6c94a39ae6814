# cws_top on ASAP7, for the ORFS makefile

export PLATFORM        = asap7
export DESIGN_NAME     = cws_top
export DESIGN_NICKNAME = cws_top

export CWS_BLOCK_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export CWS_FLOW_DIR  := $(abspath $(CWS_BLOCK_DIR)/..)
export CWS_ROOT      := $(abspath $(CWS_FLOW_DIR)/..)

# Sources and synthesis, the only settings that synthesis reads
include $(CWS_BLOCK_DIR)/synth.mk

# The flow times the functional mode.
export SDC_FILE = $(CWS_ROOT)/constraints/cws_top.func.sdc

# Macros
export CWS_PARTITION_VIEWS ?= $(CWS_ROOT)/build/flow_top/results/asap7/cws_partition/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(CWS_PARTITION_VIEWS)/cws_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners after synthesis, each with its own partition view. The SRAM view is
# typical only and serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CWS_PARTITION_VIEWS)/cws_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CWS_PARTITION_VIEWS)/cws_partition_fast.lib

# Floorplan
#
# The die holds two partitions across, with a 10 um channel between them, and
# two rows of partitions around a spine of 90 um. The partition's own flow
# sizes it from its netlist, at 207.36 x 131.76 um:
#   width  = 2 x 207.36 + 10 = 424.7 um, and 432 um leaves 3.6 um at each side
#   height = 2 x 131.76 + 90 = 353.5 um, and 356 um leaves 1.2 um at the north
#            and south edges
# Both edge channels stay inside the 12 um allowed. floorplan.tcl reads the outline
# again and stops if a channel leaves 0 to 12 um. The die is fixed by the bump
# plan (bumps.csv), so a partition that grows must fit inside it.
export DIE_AREA  = 0 0 432 356
export CORE_AREA = 0 0 432 356

export PRE_FLOORPLAN_TCL    = $(CWS_BLOCK_DIR)/setup.tcl
export MACRO_PLACEMENT_TCL  = $(CWS_BLOCK_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(CWS_BLOCK_DIR)/channels.tcl
export PDN_TCL              = $(CWS_BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL         = $(CWS_BLOCK_DIR)/check_grid.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# Signals route on M2 to M7. M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export PRE_IO_PLACEMENT_TCL   = $(CWS_BLOCK_DIR)/io.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export PRE_RESIZE_TCL         = $(CWS_BLOCK_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(CWS_BLOCK_DIR)/place.tcl

# Scan chains, stitched once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(CWS_BLOCK_DIR)/scan_chains.tcl

# Clock tree
# The tree is built for the spine alone; the hook feeds the partitions and
# the codebook SRAMs and delays the spine's tree to meet the partitions'
# registers, then reads the constraints again on the built tree and repairs.
export CWS_FLOW_SDC           = $(SDC_FILE)
# Leaves and levels as in the partition
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
                                -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CWS_BLOCK_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(CWS_BLOCK_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10
export SKIP_REPORT_METRICS    = 1
export PRE_FINAL_REPORT_TCL   = $(CWS_BLOCK_DIR)/supply_rc.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(CWS_BLOCK_DIR)/grt_pre.tcl
