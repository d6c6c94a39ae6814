# cws_top before the clock tree
source $::env(CWS_FLOW_DIR)/lib/clock.tcl

# Clock wire on M5, as in the partition
set_wire_rc -clock -layer M5

# The codebook SRAMs go on the register tree afterwards. The partitions stay
# on as sinks: their views carry their own insertion delay
# (max_clock_tree_path), and the tree builder, asked to honour it, clocks
# their pins early by that much so that their registers meet the spine's.
detach_macro_clocks fakeram_256x128 clk
