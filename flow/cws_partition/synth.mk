# cws_partition sources and synthesis settings, included by config.mk

# Sources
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
  cws_partition.sv)

# The flow times the functional mode; the checks in flow/Makefile read both.
export SDC_FILE = $(CWS_ROOT)/constraints/cws_partition.func.sdc

# Bank SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT may take at most
# 35% of the cells; placement checks that after its own repairs.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 892
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

