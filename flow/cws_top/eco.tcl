# cws_top closing ECO on the routed database, written as the eco variant's 6_1_fill
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

# Session: both corners with the partition's views, the functional
# constraints and the routed layout's parasitics
set base $::env(CWS_ECO_BASE)
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners kit {WC BC} {
  foreach file [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) \
      $::env(CWS_PARTITION_VIEWS)/cws_partition_$corner.lib] {
    read_liberty -corner $corner $file
  }
}
read_db $base/6_final.odb
# repair_design sizes its buffers by the wire's resistance
source $::env(SET_RC_TCL)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}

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

# Hold endpoints under the margin at either corner
proc hold_endpoints {margin} {
  set pins {}
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {$pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

report_eco "before"

# Fillers out, incremental global routing on
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [eco_masters]

# Clock trims
# The reset synchronisers sit 60 um west of the buffer of the spine's latest
# leaf, and were the last port registers (75.6 ps after the mean at SS in
# t09). They get a buffer of their own, fed ahead of that leaf's delay stages.
# u_sequencer/cand[1] lies 56 um from its leaf buffer (79 ps of clock slew at
# TT) and moves to the leaf beside it.
set block [ord::get_db_block]
proc db_inst {name} { return [sta::sta_to_db_inst [get_cells $name]] }
proc db_net {pin} { return [[sta::sta_to_db_pin [get_pins $pin]] getNet] }

set reset_flops [lmap name {u_core_reset_sync/stage_q[0]$_DFF_PN0_ u_core_reset_sync/stage_q[1]$_DFF_PN0_
    u_spine_reset_sync/stage_q[1]$_DFF_PN0_} { db_inst $name }]
set reset_leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_reset_sync_leaf]
set reset_net [odb::dbNet_create $block clk_reset_sync_leaf_net]
$reset_net setSigType CLOCK
$reset_leaf setLocation [ord::microns_to_dbu 92.0] [ord::microns_to_dbu 189.0]
$reset_leaf setPlacementStatus PLACED
[$reset_leaf findITerm A] connect [db_net clkbuf_1_0_0_clk_regs_repeater_1_out_leaf_delay_0/Y]
[$reset_leaf findITerm Y] connect $reset_net
set trimmed $reset_flops
set old_clock_nets {}
foreach flop $reset_flops {
  set clock [$flop findITerm CLK]
  lappend old_clock_nets [$clock getNet]
  $clock disconnect
  $clock connect $reset_net
}

set cand [db_inst {u_sequencer/cand[1]$_SDFFE_PN0P_}]
set clock [$cand findITerm CLK]
lappend old_clock_nets [$clock getNet]
$clock disconnect
$clock connect [db_net clkbuf_leaf_4_clk_regs/Y]
lappend trimmed $cand
foreach net [lsort -unique $old_clock_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name {u_core_reset_sync/stage_q[1]$_DFF_PN0_/CLK u_sequencer/cand[1]$_SDFFE_PN0P_/CLK} {
  utl::info FLW 965 [format "%s: arrival %.1f ps at slow after the clock trims" $name \
    [get_property [get_pins $name] arrival_max_rise]]
}

# slew, the partition pins' limit included, setup and hold on the extracted parasitics
repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Endpoints that hold repair leaves
# The resizer stops on a few endpoints (RSZ-0064). Each gets a buffer ahead
# of its pin, round by round, while its setup slack allows it.
set block [ord::get_db_block]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach name [hold_endpoints $hold_margin] {
    set pin [get_pins $name]
    set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
    if {![llength $setup] || [get_property [lindex $setup 0] slack] < 50} continue
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x y
    set stem eco_hold_${round}_$added
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $stem -net_name ${stem}_net
    incr added
  }
  utl::info FLW 963 "hold round $round: $added endpoints given a buffer"
  if {!$added} break
}
# The hold buffers load some nets that the first pass had repaired.
repair_design -slew_margin 5

eco_place_and_route [concat [eco_changed_since $before] $trimmed] 6_eco

# Fill, supplies and the variant's 6_1_fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_keep_segment_ends

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

eco_extract 6_eco $corners
report_eco "after"
