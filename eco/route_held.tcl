# Functional ECO of cws_top: its nets routed with every other net held, in a
# session of its own read from the placed DEF, written as a DEF

# Each net but those named, and the supplies, becomes special, with its wire
# copied into a special wire. The router keeps those as fixed shapes but does
# not keep the nets' own wires, so only the ECO's nets are taken from this
# session's DEF. The flow's routing guides go, since the router stops on a
# guide of a special net (DRT-0218).
proc hold_nets {free} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set held {}
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $free} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbSWire_create $net ROUTED]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [$piece cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
          } else {
            odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  utl::info FLW 987 "[llength $held] nets held, $shapes shapes copied"
  return $held
}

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
write_def $::env(CWS_ECO_ROUTED)
