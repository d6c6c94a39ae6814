# cws_top before the clock tree
source $::env(CWS_FLOW_DIR)/lib/clock.tcl
source $::env(CWS_BLOCK_DIR)/clock_feed.tcl

# Clock wire on M5, as in the partition
set_wire_rc -clock -layer M5

# The tree is built for the spine's registers and clock gates alone. The
# codebook SRAMs and the partitions are fed afterwards.
detach_macro_clocks fakeram_256x128 clk
detach_block_clocks cws_partition clk
