# Clock tree helpers

# The tree builder puts macros on a tree of their own and balances it apart
# from the registers, so an SRAM can be clocked well before the registers
# that feed it and take its data. We take the SRAMs' clock pins off the net
# before the tree is built. Afterwards each SRAM gets a clock buffer of its
# own at its pin, driven from the input net of the nearest clock gate. The
# registers behind that gate see the gate and two or three tree levels
# more, so the SRAM is clocked somewhat early, which its read path welcomes,
# and its pin is driven from close by, for a sharp edge.
proc detach_macro_clocks {master pin} {
  global cws_detached_clocks
  set cws_detached_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 980 "[$inst getName]/$pin is not connected"
    }
    lappend cws_detached_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 981 "[llength $cws_detached_clocks] $master clock pins taken off the clock net"
}

proc attach_macro_clocks {buffer_master} {
  global cws_detached_clocks
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  foreach entry $cws_detached_clocks {
    lassign $entry iterm root
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach gate $gates {
      set net [[$gate findITerm CLK] getNet]
      if {$net eq "NULL" || [clock_root_of $net] ne $root} continue
      lassign [[$gate findITerm CLK] getAvgXY] found gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $gate
      }
    }
    if {$best eq ""} {
      utl::error FLW 982 "no clock gate on $root for [$macro getName]"
    }

    set name "[$macro getName]_clock"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} { $pin connect [[$best findITerm CLK] getNet] }
      if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 983 [format "%s clocked by %s, beside %s's feed (%.1f um away)" \
      [$macro getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# The port that a clock net comes from, up the buffer chain, or "".
proc clock_root_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $name] && ![string match *INV* $name]} { return "" }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Clock arrival at a pin at the slow corner, in ps: midway between its early
# and late rising edge.
proc clock_arrival {pin} {
  # arrivals are found lazily; a slack query brings the graph up to date
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    utl::error FLW 985 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {([$late arrival] + [$early arrival]) / 2 * 1e12}]
}

# Mean clock arrival over the flops of one clock, in ps.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set sum [expr {$sum + [clock_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 986 "no registers on $clock"
  }
  return [expr {$sum / $count}]
}

# Partition clock feed

# The partitions' clock pins come off the clock net before the tree is built.
proc detach_block_clocks {master pin} {
  global cws_block_clocks
  set cws_block_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    lappend cws_block_clocks $iterm
    $iterm disconnect
  }
  utl::info FLW 987 "[llength $cws_block_clocks] $master clock pins taken off the clock net"
}

# A new buffer of a master between a net and a new net, at a place.
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $input }
    if {[$pin isOutputSignal]} { $pin connect $output }
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Each partition's registers sit behind its own tree, whose insertion delay
# its timing view gives as min and max clock tree paths. The partitions are
# fed from the clock port through a buffer at the port, one in the middle of
# their clock pins and one at each pin, as early as the floorplan allows, and the spine's whole tree is then
# delayed by a chain of buffers at its root until its registers' mean arrival
# meets the partitions' registers (pin arrival plus the middle of the view's
# insertion). All figures are at the slow corner.
proc feed_block_clocks {port view trunk_master pin_master delay_master} {
  global cws_block_clocks
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]

  set handle [open $view]
  set text [read $handle]
  close $handle
  set inside {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\("([-0-9.eE]+)"} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 988 "no $side clock tree path in $view"
    }
    lappend inside $value
  }
  set insertion [expr {([lindex $inside 0] + [lindex $inside 1]) / 2}]

  # the spine's tree root, the one load left on the port's net
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 989 "[llength $loads] loads on $port after the tree, one expected"
  }
  set tree_input [lindex $loads 0]
  lassign [$tree_input getAvgXY] found tree_x tree_y

  # a buffer at the port, a second at the middle of the partitions' clock
  # pins, then one at each pin
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set trunk [clock_buffer $trunk_master ${port}_partition_trunk $root \
    [$port_box xMax] [$port_box yMin]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $cws_block_clocks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $cws_block_clocks]
  set trunk [clock_buffer $trunk_master ${port}_partition_branch $trunk \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set pins {}
  foreach iterm $cws_block_clocks {
    lassign [$iterm getAvgXY] found x y
    set name "[[$iterm getInst] getName]_clock"
    $iterm connect [clock_buffer $pin_master $name $trunk $x $y]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  estimate_parasitics -placement

  set pin_arrival 0.0
  foreach pin $pins {
    set pin_arrival [expr {$pin_arrival + [clock_arrival [get_pins $pin]]}]
  }
  set pin_arrival [expr {$pin_arrival / [llength $pins]}]
  set target [expr {$pin_arrival + $insertion}]

  # delay chain ahead of the spine's tree
  set spine [mean_register_arrival $port]
  utl::info FLW 990 [format "partition pins %.1f ps, their registers %.1f ps (view %.1f to %.1f), spine registers %.1f ps" \
    $pin_arrival $target [lindex $inside 0] [lindex $inside 1] $spine]
  set stages 0
  set step 0.0
  while {$spine + $step / 2 < $target && $stages < 24} {
    set net [$tree_input getNet]
    $tree_input disconnect
    $tree_input connect [clock_buffer $delay_master ${port}_spine_delay_$stages $net $tree_x $tree_y]
    incr stages
    estimate_parasitics -placement
    set before $spine
    set spine [mean_register_arrival $port]
    set step [expr {$spine - $before}]
  }
  utl::info FLW 991 [format "%d delay stages ahead of the spine's tree: spine registers %.1f ps against %.1f ps" \
    $stages $spine $target]
}
