# Placement of the ECO's cells in free sites whose M1 and M2 no other net uses

# Every other net keeps its wires, so a new cell whose pins lie under another
# net's M1 or M2 wire cannot be reached without a short. Each cell therefore
# takes the nearest free sites to the target, within the window, over which no
# signal net has an M1 or M2 shape, with the detailed placer's padding kept
# free on either side. The supply rails at the row edges are left out of the
# test, since every row has them.
proc place_clear {cells target_x target_y window_x window_y} {
  set block [ord::get_db_block]
  set x0 [expr {$target_x - $window_x}]
  set x1 [expr {$target_x + $window_x}]
  set y0 [expr {$target_y - $window_y}]
  set y1 [expr {$target_y + $window_y}]
  set pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)}]

  # wires in the window
  set lower {M1 M2}
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        set found {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $lower} {
              lappend found [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] in $lower} {
          lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $found {
          lassign $box u0 v0 u1 v1
          if {$u1 <= $x0 || $u0 >= $x1 || $v1 <= $y0 || $v0 >= $y1} continue
          lappend shapes $box
        }
      }
    }
  }

  # cells in the window
  set taken {}
  foreach inst [$block getInsts] {
    if {$inst in $cells} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    if {$ry < $y0 || $ry > $y1} continue
    set site [$row getSite]
    lappend rows [list $rx $ry [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]]
  }

  foreach inst $cells {
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    foreach row $rows {
      lassign $row rx ry site_width height count orient
      set first [expr {max(0, ($x0 - $rx) / $site_width)}]
      set last [expr {min($count, ($x1 - $rx) / $site_width) - $width / $site_width}]
      for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$rx + $index * $site_width}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($ry + $height / 2 - $target_y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        set left [expr {$x - $pad * $site_width}]
        set right [expr {$x + $width + $pad * $site_width}]
        if {$left < $rx || $right > $rx + $count * $site_width} continue
        set clear 1
        foreach box $taken {
          lassign $box u0 v0 u1 v1
          if {$u0 < $right && $u1 > $left && $v0 < $ry + $height && $v1 > $ry} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        foreach box $shapes {
          lassign $box u0 v0 u1 v1
          if {$u0 < $x + $width && $u1 > $x && $v0 < $ry + $height - 9 && $v1 > $ry + 9} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $distance $x $ry $orient $width $height]
        }
      }
    }
    if {![llength $best]} {
      utl::error FLW 989 "no free site clear of other wires for [$inst getName] within the window"
    }
    lassign $best distance x y orient width height
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}
