# cws_top after global placement: the spine's own chains, stitched by location
source $::env(CWS_FLOW_DIR)/lib/scan.tcl

# Chains 0 to 31 belong to the partitions and pass through the top as wires.
# The top's clk flops take chains 32 to 37 and its pclk flops 38 and 39.
set domains {clk {32 37} pclk {38 39}}

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_source_port $inst]
  if {![dict exists $domains $port]} {
    utl::error FLW 941 "[$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# A chain that ends on a synchroniser's first stage would hand the tester a
# register that samples the other clock.
set first_stage {stage_q\\?\[0\\?\]}

dict for {port range} $domains {
  lassign $range low high
  set scan_in {}
  set scan_out {}
  for {set chain $low} {$chain <= $high} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  utl::info FLW 942 "[llength [dict get $flops $port]] scan flops on $port"
  stitch_scan_chains [dict get $flops $port] $scan_in $scan_out [list $first_stage]
}
