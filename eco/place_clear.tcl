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

  # rows in the window, each with the spans that cells and wires take
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set height [[$row getSite] getHeight]
    if {$ry + $height <= $y0 || $ry >= $y1} continue
    set site_width [[$row getSite] getWidth]
    set count [$row getSiteCount]
    if {$rx + $count * $site_width <= $x0 || $rx >= $x1} continue
    lappend rows [dict create x $rx y $ry site $site_width height $height count $count \
      orient [$row getOrient] taken {}]
  }
  proc take {rows_name y_low y_high x_low x_high} {
    upvar $rows_name rows
    set index 0
    foreach row $rows {
      set ry [dict get $row y]
      if {$y_low < $ry + [dict get $row height] - 9 && $y_high > $ry + 9} {
        dict lappend row taken [list $x_low $x_high]
        lset rows $index $row
      }
      incr index
    }
  }

  # wires in the window
  set lower {M1 M2}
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
          take rows $v0 $v1 $u0 $u1
        }
      }
    }
  }

  # cells in the window, with the padding
  set margin [expr {$pad * [dict get [lindex $rows 0] site]}]
  foreach inst [$block getInsts] {
    if {$inst in $cells} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    take rows [expr {[$box yMin] + 10}] [expr {[$box yMax] - 10}] \
      [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
  }

  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set best {}
    set index 0
    foreach row $rows {
      dict with row {}
      set left_end [expr {max($x, $x0)}]
      set right_end [expr {min($x + $count * $site, $x1)}]
      # free spans of the row between the taken ones
      set start $left_end
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $start} {
          lappend free [list $start [expr {min($low, $right_end)}]]
        }
        set start [expr {max($start, $high)}]
      }
      lappend free [list $start $right_end]
      foreach span $free {
        lassign $span low high
        # first site at or after low, last start that fits before high
        set first [expr {$x + (($low - $x + $site - 1) / $site) * $site}]
        set last [expr {$x + (($high - $width - $x) / $site) * $site}]
        if {$last < $first} continue
        set wanted [expr {$target_x - $width / 2}]
        set at [expr {$x + (($wanted - $x) / $site) * $site}]
        set at [expr {min(max($at, $first), $last)}]
        set distance [expr {abs($at + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $at $y $orient $index $width $height]
        }
      }
      unset free
      incr index
    }
    if {![llength $best]} {
      utl::error FLW 989 "no free site clear of other wires for [$inst getName] ([[$inst getMaster] getName] is $width wide) within the window of [llength $rows] rows"
    }
    lassign $best distance at y orient index width height
    $inst setOrient $orient
    $inst setLocation $at $y
    $inst setPlacementStatus PLACED
    take rows [expr {$y + 10}] [expr {$y + $height - 10}] [expr {$at - $margin}] [expr {$at + $width + $margin}]
  }
}
