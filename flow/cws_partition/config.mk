# cws_partition on ASAP7, for the ORFS makefile

export PLATFORM        = asap7
export DESIGN_NAME     = cws_partition
export DESIGN_NICKNAME = cws_partition

export CWS_BLOCK_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export CWS_FLOW_DIR  := $(abspath $(CWS_BLOCK_DIR)/..)
export CWS_ROOT      := $(abspath $(CWS_FLOW_DIR)/..)

# Sources and synthesis, the only settings that synthesis reads
include $(CWS_BLOCK_DIR)/synth.mk

# Corners after synthesis; the SRAM view is typical only and serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL  = $(CWS_BLOCK_DIR)/setup.tcl
export POST_FLOORPLAN_TCL = $(CWS_BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(CWS_BLOCK_DIR)/tapcell.tcl
export PDN_TCL            = $(CWS_BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL       = $(CWS_FLOW_DIR)/lib/check_grid.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# The partition owns M1 to M6. M1 carries the cell pins and rails, so signals
# route from M2, and M7 and above belong to the top.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export PRE_RESIZE_TCL        = $(CWS_BLOCK_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(CWS_BLOCK_DIR)/place.tcl

# Scan chains, stitched once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(CWS_BLOCK_DIR)/scan_chains.tcl

# Clock tree
# Timing repair waits for the hook, which first reads the constraints again
# on the built tree. The margins leave room for the top's flat timing, where
# hold inside a partition reads a few ps worse than alone.
export CWS_FLOW_SDC           = $(SDC_FILE)
# The builder otherwise clusters leaves by the buffers' load limit, which left
# 70 ps edges at some registers at the typical corner against sign-off's 60.
# Levels are balanced across the clock gates, whose branches otherwise spread
# the pin registers by 45 ps around their mean.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
                                -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CWS_BLOCK_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(CWS_BLOCK_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10
export SKIP_REPORT_METRICS    = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(CWS_BLOCK_DIR)/grt_pre.tcl
