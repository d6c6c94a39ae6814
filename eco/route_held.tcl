# Functional ECO of cws_top: its nets routed with every other net held, in a
# session of its own read from the placed DEF

source $::env(CWS_ECO_DIR)/wires.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CWS_ECO_PLACED)
set block [ord::get_db_block]
set handle [open $::env(CWS_ECO_NETS)]
set eco_nets [lmap name [split [string trim [read $handle]] "\n"] {$block findNet $name}]
close $handle
if {"NULL" in $eco_nets} {
  utl::error FLW 990 "an ECO net of the list is not in the placed DEF"
}

# Route
# There is no retry: a route that does not end clean fails the stage.
hold_nets $eco_nets
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/6_apb_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_apb_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set handle [open $::env(REPORTS_DIR)/6_apb_eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  utl::error FLW 985 "$violations routing violations after the ECO's detailed route"
}
foreach net $eco_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 986 "[$net getName] has no wire after the ECO's detailed route"
  }
}

# The wires of the ECO's nets, as commands that eco.tcl replays
# Patches (the router's rectangles) cannot be read from a wire in Tcl, so
# each net's shapes are written too, and those that the replay lacks are
# added to it as patches.
# The router's own session is read from a DEF, which keeps no module
# hierarchy, and the flow's later steps read parasitics by hierarchical
# names, so the variant is written from the base's database instead.
set decoder [odb::new_dbWireDecoder]
set out [open $::env(CWS_ECO_ROUTED) w]
foreach net $eco_nets {
  puts $out [list wire_begin [$net getName]]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set line [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        set line [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        set line [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        set line [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        set line [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        continue
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set line [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        set line [list bterm [[$decoder getBTerm] getName]]
      } default {
        utl::error FLW 991 "[$net getName]: wire code $op is not replayed"
      }
    puts $out $line
  }
  puts $out wire_end
  puts $out [list shapes [$net getName] [wire_shapes [$net getWire]]]
}
close $out
utl::info FLW 992 "wires of [llength $eco_nets] nets written to $::env(CWS_ECO_ROUTED)"
