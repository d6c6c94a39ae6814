# Floorplan, routing and scan targets of one level, held against its database and flow settings.
# LEVEL=cws_partition|cws_top STAGE=floorplan|place|route ODB=... CONFIG=... openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts [format "pass  %-20s %s" $name $text]
  } else {
    puts [format "FAIL  %-20s %s" $name $text]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc setting {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

# Every routed shape of the signal nets as {net layers box}: a segment has its
# own layer, a via both of its metal layers.
proc signal_shapes {} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$piece cget -layer] getName]]
        }
        lappend shapes [list [$net getName] $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $shapes
}

# Scan tracing

proc passes_signal {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]
}

# Chain stages reached from a net through buffers and inverters: scan inputs of
# flip-flops and of hardened blocks, and scan output ports. A stage's output
# also feeds functional logic and ports, which are passed over.
proc chain_targets {net} {
  set targets {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend targets [list block $inst $pin]
      } elseif {[passes_signal $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $targets
}

# {flops blocks end problem} of the chain that starts at a scan input port
proc trace_chain {port} {
  global on_chain
  set block [ord::get_db_block]
  set flops {}
  set blocks {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      set after [expr {[llength $flops] ? "[[lindex $flops end] getName]" : $port}]
      return [list $flops $blocks "" "[llength $targets] next stages after $after"]
    }
    lassign [lindex $targets 0] kind object pin
    switch $kind {
      port {
        return [list $flops $blocks $object ""]
      }
      flop {
        if {[info exists on_chain($object)]} {
          return [list $flops $blocks "" "[$object getName] reached twice"]
        }
        set on_chain($object) 1
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      block {
        regexp {^scan_in(.*)$} $pin -> bit
        lappend blocks "[$object getName]/$pin"
        set net [[$object findITerm "scan_out$bit"] getNet]
      }
    }
    if {[llength $flops] > 100000} {
      return [list $flops $blocks "" "does not end"]
    }
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$stage eq "route"} {
  set routed [signal_shapes]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilisation
# Fill and decap cells (CORE SPACER) only fill gaps after routing, so they do not count.
set width [um [$die dx]]
set height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set percent [expr {100.0 * $used / $core_area}]
if {$level eq "cws_partition"} {
  set aspect [expr {$width / $height}]
  result outline [expr {$aspect >= 1.5 && $aspect <= 1.7}] [format "%.1f x %.1f um, %.2f:1 (about 1.6:1)" $width $height $aspect]
  if {$stage eq "floorplan"} {
    result utilisation [expr {abs($percent - 53.0) <= 2.0}] [format "%.1f%% starting (53%% planned, within 2 points)" $percent]
  } else {
    result utilisation [expr {$percent <= 75.0}] [format "%.1f%% at %s (at most 75%% to leave routing room)" $percent $stage]
  }
} else {
  result outline [expr {abs($width - 432.0) < 0.001 && abs($height - 356.0) < 0.001}] \
    [format "die %.3f x %.3f um (432 x 356 planned)" $width $height]
  result utilisation 1 [format "%.1f%% at %s" $percent $stage]
}

# routing layers in the flow settings
set top_layer [setting MAX_ROUTING_LAYER]
set wanted [expr {$level eq "cws_partition" ? "M6" : "M7"}]
result routing_layers [expr {$top_layer eq $wanted}] "MAX_ROUTING_LAYER $top_layer (wanted $wanted)"

# macros: placed, fixed, on the grid, never turned by 90 degrees
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid < 1} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {$orient ni {R0 MX MY R180}} {
    lappend bad "[$inst getName] turned $orient"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "[$inst getName] off grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
}
result macros [expr {[llength $bad] == 0}] "[llength $macros] macros [join $bad {, }]"

if {$level eq "cws_partition"} {
  # SRAM pin edges face the logic: the kit's pins lie on the macro's west edge in R0
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set west_column [expr {[$box xMin] - [$core xMin] < ([$box xMax] - [$box xMin])}]
    set east_column [expr {[$core xMax] - [$box xMax] < ([$box xMax] - [$box xMin])}]
    if {$west_column && !$pins_east} {
      lappend bad "[$inst getName] in the west column with its pins west"
    } elseif {$east_column && $pins_east} {
      lappend bad "[$inst getName] in the east column with its pins east"
    } elseif {!$west_column && !$east_column} {
      # back to back in the middle: pins face away from the centre line
      if {($middle < $centre_x) == $pins_east} {
        lappend bad "[$inst getName] in the middle with its pins toward the centre line"
      }
    }
  }
  result sram_orientation [expr {[llength $bad] == 0 && [llength $macros] == 6}] "[llength $macros] SRAMs [join $bad {, }]"

  # monitor keep-out: 8 x 8 um at the south-west corner of the pin edge
  set side [expr {8 * $dbu}]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [expr {$x0 + $side}]
  set y1 [expr {$y0 + $side}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  result keepout_placement $covered "hard placement blockage over the 8 x 8 um corner"
  set layers_covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend layers_covered [$layer getName]
    }
  }
  set missing {}
  foreach name {M1 M2 M3 M4} {
    if {$name ni $layers_covered} {
      lappend missing $name
    }
  }
  result keepout_routing [expr {[llength $missing] == 0}] "routing blockage on M1 to M4[expr {[llength $missing] ? ", missing [join $missing { }]" : ""}]"
  # standard cells are placed only from the placement stage on
  if {$stage ne "floorplan"} {
    set intruders {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders [$inst getName]
      }
    }
    result keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"
  }
  # routed shapes: signal wires and vias, and the supply grid
  if {$stage eq "route"} {
    set low_layers {M1 M2 M3 M4}
    set intruders {}
    foreach shape $routed {
      lassign $shape net layers box
      lassign $box left bottom right top
      if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} continue
      foreach layer $layers {
        if {$layer in $low_layers} {
          lappend intruders "$net:$layer"
          break
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![overlaps $box $x0 $y0 $x1 $y1]} continue
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          foreach layer $layers {
            if {$layer in $low_layers} {
              lappend intruders "[$net getName]:$layer"
              break
            }
          }
        }
      }
    }
    result keepout_wires [expr {[llength $intruders] == 0}] "[llength $intruders] routed shapes on M1 to M4 in the keep-out [lrange [lsort -unique $intruders] 0 4]"
  }

  # every signal pin on the south edge, on M5, outside the keep-out
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr count
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M5" || [$box yMin] != $y0 || [overlaps $box $x0 $y0 $x1 $y1]} {
          lappend bad "[$bterm getName]:$layer"
        }
      }
    }
  }
  result pins [expr {$count > 0 && [llength $bad] == 0}] "$count signal pin shapes, [llength $bad] off the south edge, off M5 or in the keep-out [lrange $bad 0 4]"
} else {
  # partitions: north row upright, south row mirrored about the horizontal axis
  set bad {}
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "cws_partition"} continue
    lappend partitions $inst
    set south [expr {[string match *partition2 [$inst getName]] || [string match *partition3 [$inst getName]]}]
    set wanted [expr {$south ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend bad "[$inst getName] [$inst getOrient], wanted $wanted"
    }
    dict set rows [expr {$south ? "south" : "north"}] [$inst getName] [$inst getBBox]
  }
  # two side by side in each row, the north row wholly above the south row
  foreach row {north south} {
    if {![info exists rows] || ![dict exists $rows $row] || [dict size [dict get $rows $row]] != 2} {
      lappend bad "not two partitions in the $row row"
      continue
    }
    lassign [dict values [dict get $rows $row]] first second
    if {[$first yMin] != [$second yMin]} {
      lappend bad "the $row row is not level"
    }
    if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin]} {
      lappend bad "the $row row overlaps"
    }
  }
  if {[info exists rows] && [dict exists $rows north] && [dict exists $rows south]} {
    set spine_bottom [tcl::mathfunc::max {*}[lmap box [dict values [dict get $rows south]] {$box yMax}]]
    set spine_top [tcl::mathfunc::min {*}[lmap box [dict values [dict get $rows north]] {$box yMin}]]
    if {$spine_top <= $spine_bottom} {
      lappend bad "the north row is not above the south row"
    }
  }
  result partitions [expr {[llength $partitions] == 4 && [llength $bad] == 0}] "[llength $partitions] partitions [join $bad {, }]"
  if {![info exists spine_top] || $spine_top <= $spine_bottom} {
    # with no spine, the band tests below see the whole die and fail on their own
    set spine_bottom [$die yMax]
    set spine_top [$die yMin]
  } else {
    puts [format "      %-20s %.3f to %.3f um" spine [um $spine_bottom] [um $spine_top]]
  }

  # channels between partitions and to the die edge at most 12 um
  set widest 0.0
  foreach inst $partitions {
    set box [$inst getBBox]
    set west [um [expr {[$box xMin] - [$die xMin]}]]
    set east [um [expr {[$die xMax] - [$box xMax]}]]
    set gap [expr {min($west, $east)}]
    if {$gap > $widest} {
      set widest $gap
    }
    foreach other $partitions {
      if {$other eq $inst} continue
      set box2 [$other getBBox]
      if {[$box2 yMin] == [$box yMin] && [$box2 xMin] > [$box xMax]} {
        set gap [um [expr {[$box2 xMin] - [$box xMax]}]]
        if {$gap > $widest} {
          set widest $gap
        }
      }
    }
    set north [um [expr {[$die yMax] - [$box yMax]}]]
    set south [um [expr {[$box yMin] - [$die yMin]}]]
    set gap [expr {min($north, $south)}]
    if {$gap > $widest} {
      set widest $gap
    }
  }
  result channels [expr {$widest <= 12.0}] [format "widest channel %.2f um (at most 12)" $widest]

  # Outside the spine there are only partitions and channels, so any cell there
  # is in a channel. Cells and pins are placed from the placement stage on.
  if {$stage ne "floorplan"} {
    set intruders {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        lappend intruders [$inst getName]
      }
    }
    result channel_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells outside the spine [lrange $intruders 0 4]"
  }

  # codebook SRAMs: upright, in the spine, pin edges toward the centre (pins west in R0)
  set bad {}
  set count 0
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    incr count
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend bad "[$inst getName] $orient"
    }
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      lappend bad "[$inst getName] outside the spine"
    }
    set west_half [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x}]
    if {$orient in {R0 MY} && $west_half != ($orient eq "MY")} {
      lappend bad "[$inst getName] $orient with its pins away from the centre"
    }
  }
  result codebook [expr {$count == 3 && [llength $bad] == 0}] "$count codebook SRAMs [join $bad {, }]"

  # pins on the spine's west and east edges: stream in and APB west, results east
  if {$stage ne "floorplan"} {
    set bad {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set side ""
      foreach pattern {s_axis_* apb_* pclk} {
        if {[string match $pattern $name]} { set side west }
      }
      if {[string match m_axis_* $name]} {
        set side east
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr count
          set on_west [expr {[$box xMin] == [$die xMin]}]
          set on_east [expr {[$box xMax] == [$die xMax]}]
          set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
          if {!$in_spine || !($on_west || $on_east) || ($side eq "west" && !$on_west) || ($side eq "east" && !$on_east)} {
            lappend bad $name
          }
        }
      }
    }
    result pins [expr {$count > 0 && [llength $bad] == 0}] "$count signal pin shapes, [llength $bad] off their spine edge [lrange $bad 0 4]"
  }
}

# routed signal layers: M1 holds the cell pins and rails, so signals start on
# M2. The top layer is held by the sign-off routing check.
if {$stage eq "route"} {
  set counts [dict create]
  set low {}
  foreach shape $routed {
    lassign $shape net layers
    if {[llength $layers] == 1} {
      dict incr counts [lindex $layers 0]
      if {[lindex $layers 0] eq "M1"} {
        lappend low $net
      }
    }
  }
  set spread [join [lmap layer [lsort [dict keys $counts]] {format "%s %d" $layer [dict get $counts $layer]}] {, }]
  set names [join [lrange [lsort -unique $low] 0 4] {, }]
  result signal_layers [expr {[dict size $counts] > 0 && [llength $low] == 0}] \
    "[llength $low] signal segments on M1[expr {$names eq "" ? "" : " ($names)"}]; by layer: [expr {$spread eq "" ? "none" : $spread}]"
}

# scan: every flip-flop but the reset synchronisers is a scan flip-flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flip-flops, [llength $plain] plain [lrange $plain 0 4]"

# scan chains from the netlist: partition chains pass the top with no flip-flop of its own
if {$stage eq "route"} {
  set chains [expr {$level eq "cws_partition" ? 8 : 40}]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr ports }
  }
  set good 0
  for {set chain 0} {$chain < $ports} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]"] flops blocks end problem
    set length [llength $flops]
    set through [expr {$level eq "cws_top" && $chain < 32}]
    if {$through} {
      set wanted "u_partition[expr {$chain / 8}]/scan_in\[[expr {$chain % 8}]\]"
      set ok [expr {$problem eq "" && $blocks eq [list $wanted] && $length == 0}]
    } else {
      set ok [expr {$problem eq "" && [llength $blocks] == 0 && $length >= 1 && $length <= 1000}]
    }
    set ok [expr {$ok && $end eq "scan_out\[$chain\]"}]
    set route [expr {[llength $blocks] ? "through [join $blocks {, }], " : ""}]
    set ending [expr {$problem ne "" ? $problem : "ends on $end"}]
    result "scan_chain\[$chain\]" $ok "$length flip-flops (at most 1000), ${route}$ending"
    incr good $ok
  }
  result scan_chains [expr {$ports == $chains && $good == $chains}] "$good of $ports chains whole ($chains planned)"
  set covered [array size on_chain]
  result scan_coverage [expr {$covered == $scan}] "$covered of $scan scan flip-flops on a chain"
}

if {$failures} {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN PASS"
