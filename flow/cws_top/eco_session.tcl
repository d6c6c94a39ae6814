# cws_top closing ECO: the session that its stages share
# Both corners with the partition's views, and the functional constraints
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners kit {WC BC} {
  foreach file [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) \
      $::env(CWS_PARTITION_VIEWS)/cws_partition_$corner.lib] {
    read_liberty -corner $corner $file
  }
}
read_db $eco_db
# repair_design sizes its buffers by the wire's resistance
source $::env(SET_RC_TCL)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The port budgets count from a reference pin that the SDC picks from the
# clock arrivals when it is read, so it is read again whenever the
# parasitics or the clock cells change. Picked before the extraction was
# read, the pin put t26's input-port hold 9 to 12 ps above sign-off's
# (the allowance that earlier runs had measured as 17 ps), and a swap of the
# pin's own cell left the input delays pointing at a pin that was gone.
proc constraints_again {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)

# Margins
# Sign-off extracts again and times each corner alone, so the ECO keeps a few
# ps on both sides. Hold gets more: on t06, sign-off read the worst input-port
# hold path (s_axis_tdata[158]) 6.8 ps worse at SS than this session did.
set hold_margin 15
set setup_margin 5

proc report_eco {stage} {
  utl::info FLW 960 [format "%s: setup WNS %.2f ps at slow; hold WNS %.2f / %.2f ps at slow / fast" \
    $stage [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -slack_max $::hold_margin \
      -group_path_count 20 -endpoint_path_count 1 -format end
  }
  report_check_types -max_slew -scenes slow -max_count 10 -format end
}

