# Top clock structure: arrivals by corner, clock-gate branches, partition feed

# Clock arrival at a pin, in ps, midway between its early and late rising
# edge, at each loaded corner: {slow fast}. The path iterator gives one path
# a corner, and the slow corner's is the later. With one corner loaded both
# figures are that corner's.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges {}
  foreach min_max {max min} {
    set values {}
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      lappend values [[$iterator next] arrival]
    }
    $iterator finish
    if {![llength $values]} {
      utl::error FLW 985 "no clock arrival at [get_full_name $pin]"
    }
    lappend edges [lsort -real $values]
  }
  lassign $edges late early
  return [list [expr {([lindex $late end] + [lindex $early end]) / 2 * 1e12}] \
               [expr {([lindex $late 0] + [lindex $early 0]) / 2 * 1e12}]]
}

# Clock pins of the flops of one clock; clock gates, SRAMs and blocks left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master] || $master eq "cws_partition"} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    utl::error FLW 986 "no registers on $clock"
  }
  return $pins
}

# Mean clock arrival over a list of clock pins, in ps: {slow fast}
proc mean_arrivals {pins} {
  # arrivals are found lazily; a slack query brings the graph up to date
  sta::worst_slack_cmd max
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [clock_arrivals $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
  }
  set count [llength $pins]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# The clock gate that a register's clock comes through, or "".
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master] && ![string match *INV* $master]} { return "" }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set net [$pin getNet] }
    }
  }
  return ""
}

# A clock's register clock pins: {gate name -> pins} and the ungated pins
proc gated_branches {clock} {
  set branches [dict create]
  set free {}
  foreach pin [register_clock_pins $clock] {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    set gate [clock_gate_of $iterm]
    if {$gate eq ""} {
      lappend free $pin
    } else {
      dict lappend branches [$gate getName] $pin
    }
  }
  return [list $branches $free]
}

# The tree builder balances a clock gate's branch against the free branches
# only coarsely, and here the gated registers came out about 100 ps ahead of
# the rest. Each gate whose registers are early by more than the tolerance at
# the slow corner gets delay buffers ahead of its clock pin, one at a time,
# until its registers meet the mean of the ungated registers.
proc balance_clock_gates {clock delay_master tolerance} {
  set block [ord::get_db_block]
  lassign [gated_branches $clock] branches free
  set target [lindex [mean_arrivals $free] 0]
  set added 0
  dict for {name pins} $branches {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set arrival [lindex [mean_arrivals $pins] 0]
    set before $arrival
    set stages 0
    set step 0.0
    while {$target - $arrival > $tolerance && $arrival + $step / 2 < $target && $stages < 12} {
      set net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [clock_buffer $delay_master ${name}_clock_delay_$stages $net $x $y]
      incr stages
      estimate_parasitics -placement
      set previous $arrival
      set arrival [lindex [mean_arrivals $pins] 0]
      set step [expr {$arrival - $previous}]
    }
    incr added $stages
    if {$arrival - $target > $tolerance} {
      utl::info FLW 998 [format "%s: %d registers at %.1f ps, late by %.1f ps" $name [llength $pins] $arrival [expr {$arrival - $target}]]
    }
    if {$stages} {
      utl::info FLW 992 [format "%s: %d registers from %.1f to %.1f ps with %d delay stages (target %.1f ps)" \
        $name [llength $pins] $before $arrival $stages $target]
    }
  }
  utl::info FLW 993 [format "%d clock gates, %d delay stages added, ungated registers at %.1f ps" \
    [dict size $branches] $added $target]
}

# Middle of a list of pins, in database units
proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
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

# A name for new cells and nets, made from an instance's or net's name, with
# no hierarchy, bracket, dot or escape left in it. An escape left behind a
# bracket (gen_queue\_4\_) stopped the final report's SPEF reader (run t06).
proc plain_name {name} {
  return [string map {\\ "" / _ [ _ ] _ . _} $name]
}

# A new buffer of a master between a net and a new net, at a place. The net
# takes a suffix, because a Verilog module cannot hold a cell and a wire of
# one name.
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $input }
    if {[$pin isOutputSignal]} { $pin connect $output }
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# A clock net whose pins change is made anew under a name of its own, so that
# the extraction read again below leaves it to the placement estimate instead
# of giving it the wires of its old pins.
proc renew_clock_net {net} {
  set block [ord::get_db_block]
  set stem [plain_name [$net getName]]_trim
  set name $stem
  for {set count 1} {[$block findNet $name] ne "NULL"} {incr count} {
    set name ${stem}_$count
  }
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
    if {[$iterm isOutputSignal] && [info exists ::trimmed]} {
      lappend ::trimmed [$iterm getInst]
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  return $fresh
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each partition's registers sit behind its own tree, whose insertion delay
# its timing views give as min and max clock tree paths. The partitions are
# fed from the clock port through a buffer at the port, one in the middle of
# their clock pins and one at each pin, as early as the floorplan allows. The
# spine's whole tree is then delayed by a chain of buffers at its root until
# its registers' mean arrival meets the partitions' registers (pin arrival
# plus the middle of the view's insertion) plus a lag. The chain and the
# partitions' trees do not scale alike from the slow to the fast corner, so
# the chain length is the one that leaves the smaller of the two corners'
# misalignments. The lag keeps the spine's registers a little behind the
# partitions' at both corners. Hold into the partitions then needs fewer
# buffers on their 1,100 input pins each, and the load, search and broadcast
# paths into them have most of a cycle to spare.
proc view_insertion {view} {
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
  return [expr {([lindex $inside 0] + [lindex $inside 1]) / 2}]
}

# the larger misalignment of two corners, in ps
proc misalignment {spine target} {
  return [expr {max(abs([lindex $spine 0] - [lindex $target 0]), abs([lindex $spine 1] - [lindex $target 1]))}]
}

proc feed_block_clocks {port views trunk_master pin_master delay_master lag} {
  global cws_block_clocks
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set insertion [list [view_insertion $views/cws_partition_slow.lib] [view_insertion $views/cws_partition_fast.lib]]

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

  # A buffer at the port, a second at the middle of the partitions' clock
  # pins, one for each side halfway to its pair of pins, one halfway to each
  # pin, then one at each pin. With one branch net to all four half buffers,
  # the router took the west half of that net 170 um round the codebook
  # SRAMs, and the west pins were clocked 57 ps after the east ones at FF
  # (run t07): each side now has a net of its own with one load. Trunk wires
  # longer than 60 um get repeaters, as the spine's tree does (t07's 206 um
  # trunk reached the branch with 258 ps of slew at FF).
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set trunk [clock_buffer $trunk_master ${port}_partition_trunk $root \
    [$port_box xMax] [$port_box yMin]]
  lassign [centre $cws_block_clocks] middle_x middle_y
  set branch [clock_buffer $trunk_master ${port}_partition_branch $trunk $middle_x $middle_y]
  set sides [dict create]
  foreach iterm $cws_block_clocks {
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$x < $middle_x ? "west" : "east"}] $iterm
  }
  set pins {}
  dict for {side iterms} $sides {
    lassign [centre $iterms] side_x side_y
    set feed_x [expr {($middle_x + $side_x) / 2}]
    set feed [clock_buffer $trunk_master ${port}_partition_$side $branch $feed_x $middle_y]
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set name "[[$iterm getInst] getName]_clock"
      set half [clock_buffer $trunk_master ${name}_half $feed [expr {($feed_x + $x) / 2}] [expr {($middle_y + $y) / 2}]]
      $iterm connect [clock_buffer $pin_master $name $half $x $y]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  split_long_clock_nets $port 60 $trunk_master
  estimate_parasitics -placement

  set pin_arrival [mean_arrivals $pins]
  set target [list [expr {[lindex $pin_arrival 0] + [lindex $insertion 0] + $lag}] \
                   [expr {[lindex $pin_arrival 1] + [lindex $insertion 1] + $lag}]]

  # delay chain ahead of the spine's tree
  set registers [register_clock_pins $port]
  set spine [mean_arrivals $registers]
  utl::info FLW 990 [format "partition pins %.1f/%.1f ps, their registers %.1f/%.1f ps plus %.1f ps, spine registers %.1f/%.1f ps (slow/fast)" \
    {*}$pin_arrival [expr {[lindex $target 0] - $lag}] [expr {[lindex $target 1] - $lag}] $lag {*}$spine]
  set stages 0
  while {$stages < 24} {
    set net [$tree_input getNet]
    set name ${port}_spine_delay_$stages
    $tree_input disconnect
    $tree_input connect [clock_buffer $delay_master $name $net $tree_x $tree_y]
    estimate_parasitics -placement
    set longer [mean_arrivals $registers]
    if {[misalignment $longer $target] >= [misalignment $spine $target]} {
      # one stage too many: take it out again
      $tree_input disconnect
      $tree_input connect $net
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy [$block findNet ${name}_out]
      estimate_parasitics -placement
      break
    }
    set spine $longer
    incr stages
  }
  utl::info FLW 991 [format "%d delay stages ahead of the spine's tree: spine registers %.1f/%.1f ps against %.1f/%.1f ps" \
    $stages {*}$spine {*}$target]
}

# Leaf balancing
# Within one branch the tree builder leaves some leaves well ahead of the
# rest, and the registers on port paths must lie within 5% of the period of
# one another. Every leaf whose registers are early by more than the
# tolerance at the slow corner gets delay stages ahead of its driver, one a
# round, until it meets the mean arrival of all the clock's registers. Late
# leaves are left alone. The stages stand at their leaf, so they add no
# cluster of clock buffers anywhere.
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [register_clock_pins $clock] {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] in {SIGNAL CLOCK} &&
            [[$input getMTerm] getName] in {A CLK}} {
          return $input
        }
      }
    }
  }
  utl::error FLW 994 "no buffer or clock gate drives [$net getName]"
}

proc balance_clock_leaves {clock delay_master tolerance {rounds 8}} {
  set block [ord::get_db_block]
  set leaves [clock_leaves $clock]
  set target [lindex [mean_arrivals [concat {*}[dict values $leaves]]] 0]
  set stages [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    dict for {name pins} $leaves {
      set arrival [lindex [mean_arrivals $pins] 0]
      if {$target - $arrival <= $tolerance} continue
      set input [leaf_driver [$block findNet $name]]
      lassign [$input getAvgXY] found x y
      set count [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
      set net [$input getNet]
      $input disconnect
      set stem [plain_name $name]
      $input connect [clock_buffer $delay_master ${stem}_leaf_delay_$count $net $x $y]
      dict set stages $name [incr count]
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }
  set total 0
  foreach count [dict values $stages] {
    incr total $count
  }
  set early 0
  foreach pins [dict values $leaves] {
    if {$target - [lindex [mean_arrivals $pins] 0] > $tolerance} { incr early }
  }
  utl::info FLW 995 [format "%s: %d of %d leaves delayed with %d stages toward %.1f ps, %d still early by more than %.0f ps" \
    $clock [dict size $stages] [dict size $leaves] $total $target $early $tolerance]
}

# Clock buffers off the row ends beside the SRAMs
# Rows beside a codebook SRAM start 2 um from it, and their rails there are
# fed from one side only, through the first M5 strap inside the row. The
# partition feed's branch buffer and a sequencer leaf buffer at such a row
# end drew 65 uW where the rails alone dropped 8 mV, the top's worst VSS spot
# (grid analysis on t07's placement). Every clock buffer is therefore moved
# at least clearance um into the row.
proc clear_row_ends {clearance} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu [expr {2.0 + $clearance}]]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "cws_partition"} {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      lassign [$inst getLocation] x y
      if {[$cell xMin] < [$box xMax] + $margin && [$cell xMax] > [$box xMax]} {
        $inst setLocation [expr {[$box xMax] + $margin}] $y
        incr moved
      } elseif {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMin]} {
        $inst setLocation [expr {[$box xMin] - $margin - [$cell getDX]}] $y
        incr moved
      }
    }
  }
  utl::info FLW 974 "$moved clock buffers moved $clearance um or more off the row ends beside the SRAMs"
}

# Late leaves
# A leaf can only be delayed by balance_clock_leaves. So a leaf later than
# the mean of all registers by more than the tolerance at the slow corner is
# hung one level higher, on the net ahead of its parent buffer, and delayed
# back toward the mean with the others. A clock gate is never passed, and
# gated branches, which balance_clock_gates places as a whole, are left as
# they are. In run t07 the core reset synchroniser, a port register, sat
# 66.5 ps after the port registers' mean at SS on a late leaf of the
# builder's tree.
proc lift_late_leaves {clock tolerance} {
  set block [ord::get_db_block]
  set leaves [clock_leaves $clock]
  set target [lindex [mean_arrivals [concat {*}[dict values $leaves]]] 0]
  set lifted 0
  dict for {name pins} $leaves {
    set arrival [lindex [mean_arrivals $pins] 0]
    if {$arrival - $target <= $tolerance} continue
    lassign [sta::sta_to_db_pin [lindex $pins 0]] iterm bterm
    if {[clock_gate_of $iterm] ne ""} continue
    set input [leaf_driver [$block findNet $name]]
    set parent [leaf_driver [$input getNet]]
    if {![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
    $input disconnect
    $input connect [$parent getNet]
    incr lifted
    utl::info FLW 975 [format "%s: %d registers at %.1f ps, %.1f ps late, lifted above [[$parent getInst] getName]" \
      $name [llength $pins] $arrival [expr {$arrival - $target}]]
  }
  estimate_parasitics -placement
  utl::info FLW 976 [format "%s: %d leaves lifted one level (mean %.1f ps)" $clock $lifted $target]
}

# A gated branch whose registers are later than the ungated ones by more
# than the tolerance is lifted the same way, a level at a time up to four:
# its gate's clock pin is hung on the net ahead of its parent buffer, and
# balance_clock_gates delays it back. The input register, most of the port
# registers, stood 26 ps behind the rest at SS after the tree on t07's
# placement, behind a leaf buffer and three repeaters on the wire to its gate.
proc lift_late_gates {clock tolerance} {
  set block [ord::get_db_block]
  lassign [gated_branches $clock] branches free
  set target [lindex [mean_arrivals $free] 0]
  set lifted 0
  dict for {name pins} $branches {
    set clock_pin [[$block findInst $name] findITerm CLK]
    for {set level 0} {$level < 4} {incr level} {
      set arrival [lindex [mean_arrivals $pins] 0]
      if {$arrival - $target <= $tolerance} break
      set parent [leaf_driver [$clock_pin getNet]]
      if {![string match BUF* [[[$parent getInst] getMaster] getName]]} break
      $clock_pin disconnect
      $clock_pin connect [$parent getNet]
      estimate_parasitics -placement
      incr lifted
      utl::info FLW 977 [format "%s: %d registers at %.1f ps, %.1f ps late, lifted above [[$parent getInst] getName]" \
        $name [llength $pins] $arrival [expr {$arrival - $target}]]
    }
  }
  utl::info FLW 978 [format "%s: clock gates lifted by %d levels in all (ungated registers at %.1f ps)" $clock $lifted $target]
}

# Gated branches built by location
# Below a clock gate the tree builder hung some registers on a branch net
# that spans the whole unit (227 ps of slew at SS on the input register),
# and drove far leaves over one long net, which left the input register's
# leaves 80 ps apart. Each gate's branch is therefore built again here: its
# registers are cut into clusters by location, each with a buffer at its
# centre. A buffer beside the gate then feeds the cluster buffers through
# joints that cut them into quarters by location, to one depth, each joint at
# the centre of what it drives, so every register sees the same number of
# stages over similar wire. On the placed top this took the input register's
# leaves from 80 to 27 ps apart and its worst clock-pin slew at SS from 227 to
# 38 ps (run t04).
proc branch_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lassign [branch_sinks [$pin getNet]] below_sinks below_buffers
          lappend sinks {*}$below_sinks
          lappend buffers {*}$below_buffers
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# halves a list of pins across the longer side of their box, by count
proc halves {iterms} {
  set located {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $iterm $x $y]
  }
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -real -index [expr {$wide ? 1 : 2}] $located] {lindex $entry 0}]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc box_size {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# Spans in x of the macros in the spine. The codebook SRAMs fill the spine's
# height, so a cluster with registers on both sides of one had its buffer
# legalised beside the SRAM and a wire routed round it: the sequencer's
# command registers saw 107 ps of clock slew at SS behind such a leaf
# (run t07). Clusters are therefore cut at every SRAM first.
proc macro_spans {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "cws_partition"} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc region_of {iterm spans} {
  lassign [$iterm getAvgXY] found x y
  set region 0
  foreach span $spans {
    if {$x >= [lindex $span 1]} { incr region }
  }
  return $region
}

proc clusters {iterms size diameter {spans {}}} {
  if {[llength $spans]} {
    set regions [dict create]
    foreach iterm $iterms {
      dict lappend regions [region_of $iterm $spans] $iterm
    }
    set result {}
    foreach region [lsort -integer [dict keys $regions]] {
      lappend result {*}[clusters [dict get $regions $region] $size $diameter]
    }
    return $result
  }
  if {[llength $iterms] <= $size && [box_size $iterms] <= $diameter} {
    return [list $iterms]
  }
  lassign [halves $iterms] first second
  return [concat [clusters $first $size $diameter] [clusters $second $size $diameter]]
}

# Joins the loads (buffer inputs) under one net: each level cuts them into
# quarters by location, with a buffer at each quarter's centre.
proc join_loads {net loads depth master stem} {
  if {$depth == 0} {
    foreach load $loads {
      $load connect $net
    }
    return
  }
  set quarters {}
  foreach half [halves $loads] {
    if {[llength $half] > 1} {
      lappend quarters {*}[halves $half]
    } else {
      lappend quarters $half
    }
  }
  set index 0
  foreach quarter $quarters {
    if {![llength $quarter]} continue
    lassign [centre $quarter] x y
    set output [clock_buffer $master ${stem}$index $net $x $y]
    join_loads $output $quarter [expr {$depth - 1}] $master ${stem}${index}_
    incr index
  }
}

# The builder also put chains of delay buffers (delaybuf_*) ahead of the
# gates, to match levels of branches that are rebuilt here. Each gate's clock
# pin is moved up past every such buffer, also where the chain feeds other
# gates or SRAM clock buffers, and a buffer left without loads goes.
# balance_clock_gates then gives each gate the delay that its new branch
# needs. Left in, an exclusive chain kept the sequencer's slot registers 48 ps
# behind the other registers (run t04), and a shared one of six buffers kept
# the sequencer's command registers about 150 ps behind (run t05).
proc bypass_level_delays {gate} {
  set clock_pin [$gate findITerm CLK]
  set removed 0
  while {1} {
    set net [$clock_pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match *delaybuf_* [$buffer getName]]} break
    set input NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    $clock_pin disconnect
    $clock_pin connect $input
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

proc build_gate_branch {gate master size diameter} {
  set block [ord::get_db_block]
  set root [[$gate findITerm GCLK] getNet]
  lassign [branch_sinks $root] sinks buffers
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        odb::dbNet_destroy [$pin getNet]
      }
    }
    odb::dbInst_destroy $buffer
  }

  set stem [plain_name [$gate getName]]
  set leaf_inputs {}
  set index 0
  foreach cluster [clusters $sinks $size $diameter [macro_spans]] {
    lassign [centre $cluster] x y
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${stem}_leaf_$index]
    set net [odb::dbNet_create $block ${stem}_leaf_${index}_out]
    $net setSigType CLOCK
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} { $pin connect $net }
      if {[$pin isInputSignal]} { lappend leaf_inputs $pin }
    }
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    foreach sink $cluster {
      $sink connect $net
    }
    incr index
  }

  # The gate is a weak cell, so it drives one buffer beside it, and the
  # joints below cut the clusters into quarters until each joint drives at
  # most ten cluster buffers.
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set trunk [clock_buffer $master ${stem}_trunk $root $gate_x $gate_y]
  set depth 0
  while {[llength $leaf_inputs] > 10 * (1 << (2 * $depth))} {
    incr depth
  }
  join_loads $trunk $leaf_inputs $depth $master ${stem}_joint_
  utl::info FLW 996 [format "%s: %d registers in %d clusters, %d joint levels, %d buffers of the builder replaced" \
    [$gate getName] [llength $sinks] $index $depth [llength $buffers]]
}

# every clock gate of a clock whose branch holds more registers than one cluster
proc build_gate_branches {clock master size diameter} {
  set block [ord::get_db_block]
  set gates {}
  foreach pin [register_clock_pins $clock] {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    set gate [clock_gate_of $iterm]
    if {$gate ne "" && $gate ni $gates} {
      lappend gates $gate
    }
  }
  set bypassed 0
  foreach gate $gates {
    incr bypassed [bypass_level_delays $gate]
    lassign [branch_sinks [[$gate findITerm GCLK] getNet]] sinks buffers
    if {[llength $sinks] > $size} {
      build_gate_branch $gate $master $size $diameter
    }
  }
  utl::info FLW 997 "$clock: [llength $gates] clock gates moved up past $bypassed of the builder's delay buffers"
}

# Long clock wires
# The builder's gate tree has nets that run over 100 um to a far gate (the
# distributor's load gates, the sequencer's command gate). On the layout at
# global route such a wire gave 300 ps edges and 100 ps of delay that the
# placement estimate did not show, so the tree was balanced on figures that
# missed by up to 120 ps (run t06). Where the loads beyond the limit lie to
# one side, so that their centre is itself beyond the limit, they are taken
# off the net and driven by a buffer halfway to that centre, and the new net
# is looked at again. Loads spread around their driver are left as they are.
proc split_long_clock_nets {clock max_length master} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_length]
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend pending $net }
  }
  set added 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} { lappend far $iterm }
    }
    if {![llength $far]} continue
    lassign [centre $far] far_x far_y
    if {abs($far_x - $driver_x) + abs($far_y - $driver_y) <= $limit} continue
    set x [expr {($driver_x + $far_x) / 2}]
    set y [expr {($driver_y + $far_y) / 2}]
    set moved {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
        $iterm disconnect
        lappend moved $iterm
      }
    }
    # a later call can meet a driver that an earlier one named a repeater after
    set stem [plain_name [[$driver getInst] getName]]_repeater
    set index $added
    while {[$block findInst ${stem}_$index] ne "NULL"} {
      incr index
    }
    set name ${stem}_$index
    set output [clock_buffer $master $name $net $x $y]
    foreach iterm $moved {
      $iterm connect $output
    }
    lappend pending $output
    if {[incr added] > 200} {
      utl::error FLW 984 "more than 200 clock repeaters: the wires do not shorten"
    }
  }
  utl::info FLW 999 "$clock: $added repeaters on clock wires longer than $max_length um"
}
