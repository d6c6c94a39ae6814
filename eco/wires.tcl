# Wire procedures of the functional ECO, for its routing session and its stage

# Each net but those named, and the supplies, becomes special, with its wire
# copied into a special wire. The router keeps those as fixed shapes but does
# not keep the nets' own wires, so only the ECO's nets are taken from this
# session. The flow's routing guides go, since the router stops on a guide of
# a special net (DRT-0218).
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
