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

# The ECO's wires, for eco.tcl to replay from this DEF
write_def $::env(CWS_ECO_ROUTED)
