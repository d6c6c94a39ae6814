# cws_partition before the clock tree
source $::env(CWS_FLOW_DIR)/lib/clock.tcl

# The platform estimates clock wire at 51 ohm/um; the tree is routed on M4
# to M6 and M5 has about 19, so insertion was estimated far too long.
set_wire_rc -clock -layer M5

detach_macro_clocks fakeram7_64x256 clk
