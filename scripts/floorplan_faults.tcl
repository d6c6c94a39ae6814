# Plants floorplan, routing and scan faults in a copy of a database, for the check's own test.
# LEVEL=cws_partition|cws_top STAGE=place|route ODB=... OUT=... openroad -no_init -exit scripts/floorplan_faults.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "cws_partition"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc first_cell {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst isPlaced] && [$master getType] eq "CORE"} {
      return $inst
    }
  }
  error "no placed standard cell"
}

proc first_signal_port {pattern} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      return $bterm
    }
  }
  error "no port matches $pattern"
}

# the flip-flop whose scan input a chain's port reaches first, through buffers
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { set next [$output getNet] }
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no flip-flop after $port"
}

proc next_flop {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "no flip-flop right after [$flop getName]"
}

# a signal wire on M1 at a point in microns, on a net of its own
proc plant_wire {x y} {
  global block tech dbu
  set net [odb::dbNet_create $block planted_fault]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $encoder addPoint [expr {int(($x + 2) * $dbu)}] [expr {int($y * $dbu)}]
  $encoder end
}

if {$level eq "cws_partition" && $stage eq "place"} {
  # one SRAM turned by 90 degrees, one cell in the monitor keep-out, one pin moved to M4
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      break
    }
  }

  [first_cell] setLocation [$die xMin] [$die yMin]

  set m4 [$tech findLayer M4]
  set bpin [lindex [[first_signal_port *] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  odb::dbBox_create $bpin $m4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$level eq "cws_partition" && $stage eq "route"} {
  # a cell and an M1 wire in the keep-out
  [first_cell] setLocation [$die xMin] [$die yMin]
  plant_wire 2.0 2.0

  # chains 1 and 2 appended to chain 0, so chain 0 runs on into scan_out[2] at about three times its length
  foreach chain {1 2} {
    set head [chain_head "scan_in\[$chain\]"]
    set port [$block findBTerm "scan_out\[[expr {$chain - 1}]\]"]
    set tail_net [$port getNet]
    [$head findITerm SI] disconnect
    [$head findITerm SI] connect $tail_net
    $port disconnect
    $port connect [odb::dbNet_create $block planted_open$chain]
  }

  # the second flip-flop of chain 5 also takes the first one's scan input, so the chain forks
  set first [chain_head "scan_in\[5\]"]
  set second [next_flop $first]
  [$second findITerm SI] disconnect
  [$second findITerm SI] connect [[$first findITerm SI] getNet]
}

if {$level eq "cws_top" && $stage eq "place"} {
  # die taller than planned
  set taller [odb::Rect]
  $taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 8 * $dbu}]
  $block setDieArea $taller

  # south row out of level by one cell row, and the north middle channel widened by 3 um
  set moved [$block findInst u_partition3]
  $moved setPlacementStatus PLACED
  $moved setLocation [[$moved getBBox] xMin] [expr {[[$moved getBBox] yMin] + int(0.27 * $dbu)}]
  $moved setPlacementStatus FIRM
  set moved [$block findInst u_partition1]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {[[$moved getBBox] xMin] + 3 * $dbu}] [[$moved getBBox] yMin]
  $moved setPlacementStatus FIRM

  # a cell in the south-west corner channel
  set cell [first_cell]
  $cell setLocation [expr {[$die xMin] + int(0.5 * $dbu)}] [expr {[$die yMin] + int(0.2 * $dbu)}]
  puts "planted channel cell [$cell getName]"

  # the east codebook SRAM turned so that its pins face east
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts "planted codebook [$inst getName]"
      break
    }
  }

  # an AXI stream input pin on the north edge
  set bterm [first_signal_port s_axis_*]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 100}] [expr {$x + 100}] [$die yMax]
  puts "planted pin [$bterm getName]"
}

if {$level eq "cws_top" && $stage eq "route"} {
  # an M1 wire in the spine, and u_partition1's chain 0 fed from scan_in[0] as well as u_partition0's
  plant_wire 200.0 180.0
  set pin [[$block findInst u_partition1] findITerm "scan_in\[0\]"]
  set feed [[[$block findInst u_partition0] findITerm "scan_in\[0\]"] getNet]
  $pin disconnect
  $pin connect $feed
}

write_db $::env(OUT)
