# cws_top sources and synthesis settings, included by config.mk

# Sources
# The partition is a black box here; its views come from its own placed
# database. Its sources are still read, because slang resolves every instance
# in every file, and its bank SRAM's Liberty below names that macro for it.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(CWS_ROOT)/rtl/, \
  cws_pkg.sv \
  cws_clock_gate.sv \
  cws_sram_64x256.sv \
  cws_bank_store.sv \
  cws_mask_derive.sv \
  cws_blend_lane.sv \
  cws_satd.sv \
  cws_cost.sv \
  cws_partition.sv \
  cws_sync.sv \
  cws_reset_sync.sv \
  cws_sram_256x128.sv \
  cws_codebook.sv \
  cws_stream_distributor.sv \
  cws_batch_sequencer.sv \
  cws_result_collector.sv \
  cws_apb_regs.sv \
  cws_top.sv)
export SYNTH_BLACKBOXES       = cws_partition
export SYNTH_CANONICALIZE_TCL = $(CWS_BLOCK_DIR)/synth_canonicalize.tcl

# Synthesis, as for the partition
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 892
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

