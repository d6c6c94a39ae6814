# cws_partition after global placement: eight chains stitched by location
source $::env(CWS_FLOW_DIR)/lib/scan.tcl

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# Every flop is clocked from clk, so one set of chains takes them all.
foreach flop $flops {
  if {[clock_source_port $flop] ne "clk"} {
    utl::error FLW 940 "[$flop getName] is not clocked from clk"
  }
}

set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
stitch_scan_chains $flops $scan_in $scan_out
