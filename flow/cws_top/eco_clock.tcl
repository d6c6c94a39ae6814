# cws_top closing ECO: the spine's tree and delay chain set again on the routed clocks
# Sourced by eco.tcl after its clock trims, with the extraction read, the
# global router started incrementally and the list of trimmed cells open.
source $::env(CWS_FLOW_DIR)/cws_top/clock_feed.tcl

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
    if {[$iterm isOutputSignal]} {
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

# The clock cells above a register, from its leaf up to a clock gate or the port
proc clock_ancestors {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    lappend cells $driver
    if {[string match ICG* [[$driver getMaster] getName]]} break
    set input [clock_input $driver]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# a buffer's delay at each corner: {slow fast}
proc stage_delays {name} {
  set input [clock_arrivals [get_pins $name/A]]
  set output [clock_arrivals [get_pins $name/Y]]
  return [list [expr {[lindex $output 0] - [lindex $input 0]}] [expr {[lindex $output 1] - [lindex $input 1]}]]
}

# A buffer and its output net destroyed
proc destroy_buffer {inst} {
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  lappend ::destroyed $inst
  odb::dbInst_destroy $inst
  if {[$output_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$output_net getWire]
  }
  odb::dbNet_destroy $output_net
}

# Takes a buffer out: its loads go to its input's net, made anew.
proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  destroy_buffer $inst
  set fresh [renew_clock_net $input_net]
  foreach iterm $loads {
    $iterm connect $fresh
    lappend ::trimmed [$iterm getInst]
  }
  return $fresh
}

# Buffers left without a load are taken out, up to the first one that still
# drives something.
proc remove_unloaded {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
    set above [[$driver findITerm A] getNet]
    utl::info FLW 951 "[$driver getName]: no load left; taken out"
    destroy_buffer $driver
    set net $above
  }
  if {[llength [$net getITerms]] > 1} {
    renew_clock_net $net
  }
}

# Clock arrivals on the routed extraction, each corner's figure midway
# between its early and late edge
sta::worst_slack_cmd max
set spine_pins [register_clock_pins clk]
set spine_arrival [dict create]
set below [dict create]
set gated [dict create]
foreach pin $spine_pins {
  set name [get_full_name $pin]
  dict set spine_arrival $name [lindex [clock_arrivals $pin] 0]
  set cells [clock_ancestors [lindex [sta::sta_to_db_pin $pin] 0]]
  foreach cell $cells {
    dict lappend below [$cell getName] $name
  }
  dict set gated $name [expr {[llength $cells] && [string match ICG* [[[lindex $cells end] getMaster] getName]]}]
}
set spine_mean [expr {[tcl::mathop::+ {*}[dict values $spine_arrival]] / [dict size $spine_arrival]}]
proc spine_range {} {
  set values [dict values $::spine_arrival]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
utl::info FLW 952 [format "routed spine: %d registers, %s, mean %.1f ps at slow" \
  [dict size $spine_arrival] [spine_range] $spine_mean]

# the balancing stages' delays at slow
set block [ord::get_db_block]
set destroyed {}
set balancing [dict create]
foreach inst [$block getInsts] {
  if {[string match *leaf_delay_* [$inst getName]] && [$inst findITerm A] ne "NULL"} {
    dict set balancing [$inst getName] [lindex [stage_delays [$inst getName]] 0]
  }
}

# the delay chain ahead of the spine's tree, and the partitions' registers
set chain [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clk_spine_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $chain]} {
  utl::error FLW 957 "no clk_spine_delay stage in this tree"
}
set last_stage NULL
foreach name $chain {
  set inst [$block findInst $name]
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] == 1 && ![string match clk_spine_delay_* [[lindex $loads 0] getName]]} {
    set last_stage $inst
  }
}
if {$last_stage eq "NULL"} {
  utl::error FLW 957 "no end to the clk_spine_delay chain"
}
set step {0.0 0.0}
foreach name $chain {
  lassign [stage_delays $name] slow fast
  set step [list [expr {[lindex $step 0] + $slow / [llength $chain]}] [expr {[lindex $step 1] + $fast / [llength $chain]}]]
}
set block_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cws_partition"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend block_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set views $::env(CWS_PARTITION_VIEWS)
set inside [list [view_insertion $views/cws_partition_slow.lib] [view_insertion $views/cws_partition_fast.lib]]

# Late and early subtrees
# On t26's routed tree the spine spread over 129.5 ps at SS. The sequencer's
# command gate sat behind two repeaters that repair had put on its clock
# wire (its registers 75 ps after the mean), two leaves hung 68 ps below
# their repeater over a long wire (60 to 71 ps after the mean), and the
# distributor's gated load leaves came 53 ps before it. A register more than
# lift_limit ps after the mean lifts the highest clock cell above it whose
# registers all stay within subtree_room ps of the mean: the cell's input
# moves to the input net of the buffer that drives it. A gate is never
# passed. A register more than sink_limit ps before the mean delays the
# highest cell above it whose registers stay within subtree_room ps of the
# mean with one stage like the tree's balancing stages ahead of it. This
# runs ahead of the moves below, which then see only what it leaves.
set lift_limit 40
set sink_limit 40
set subtree_room 25
set sink_master BUFx4f_ASAP7_75t_L
set sink_delay [expr {[dict size $balancing] ? [tcl::mathop::+ {*}[dict values $balancing]] / [dict size $balancing] : 25.0}]
set input_arrival [dict create]
proc input_arrival {cell} {
  if {![dict exists $::input_arrival [$cell getName]]} {
    set iterm [clock_input $cell]
    dict set ::input_arrival [$cell getName] \
      [lindex [clock_arrivals [get_pins [$cell getName]/[[$iterm getMTerm] getName]]] 0]
  }
  return [dict get $::input_arrival [$cell getName]]
}
proc subtree_range {cell} {
  set values [lmap name [dict get $::below [$cell getName]] {dict get $::spine_arrival $name}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc shift_subtree {cell delay} {
  foreach name [dict get $::below [$cell getName]] {
    dict set ::spine_arrival $name [expr {[dict get $::spine_arrival $name] + $delay}]
  }
}
# the buffer that may be passed above a cell, or NULL
proc passable_driver {cell} {
  set driver [net_driver [[clock_input $cell] getNet]]
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} { return NULL }
  set master [[$driver getMaster] getName]
  if {![string match BUF* $master] || [string match clk_spine_delay_* [$driver getName]]} { return NULL }
  return $driver
}
# the subtrees as the trims before this stage left them
set below [dict create]
foreach pin $spine_pins {
  foreach cell [clock_ancestors [lindex [sta::sta_to_db_pin $pin] 0]] {
    dict lappend below [$cell getName] [get_full_name $pin]
  }
}
set lifted 0
set sunk 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  set order [lsort -real -decreasing -stride 2 -index 1 $spine_arrival]
  foreach {name arrival} $order {
    if {$arrival - $spine_mean <= $lift_limit} break
    if {[dict get $spine_arrival $name] - $spine_mean <= $lift_limit} continue
    set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
    foreach cell [lreverse [clock_ancestors $iterm]] {
      if {![dict exists $below [$cell getName]]} continue
      set driver [passable_driver $cell]
      if {$driver eq "NULL"} continue
      set gain [expr {[input_arrival $cell] - [input_arrival $driver]}]
      lassign [subtree_range $cell] earliest latest
      if {$gain <= 0 || $spine_mean - ($earliest - $gain) > $subtree_room} continue
      utl::info FLW 949 [format "%s: %.1f ps after the mean; %s lifted above %s (%.1f ps, %d registers, %.1f to %.1f ps from the mean)" \
        $name [expr {[dict get $spine_arrival $name] - $spine_mean}] [$cell getName] [$driver getName] $gain \
        [llength [dict get $below [$cell getName]]] [expr {$earliest - $gain - $spine_mean}] [expr {$latest - $gain - $spine_mean}]]
      set input [clock_input $cell]
      set old_net [$input getNet]
      $input disconnect
      $input connect [renew_clock_net [[clock_input $driver] getNet]]
      lappend trimmed $cell
      dict set input_arrival [$cell getName] [input_arrival $driver]
      shift_subtree $cell [expr {-$gain}]
      set names [dict get $below [$cell getName]]
      if {[dict exists $below [$driver getName]]} {
        dict set below [$driver getName] [lmap other [dict get $below [$driver getName]] {
          expr {$other in $names ? [continue] : $other}
        }]
      }
      remove_unloaded $old_net
      incr lifted
      set changed 1
      break
    }
  }
  set order [lsort -real -increasing -stride 2 -index 1 $spine_arrival]
  foreach {name arrival} $order {
    if {$spine_mean - $arrival <= $sink_limit} break
    if {$spine_mean - [dict get $spine_arrival $name] <= $sink_limit} continue
    set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
    foreach cell [lreverse [clock_ancestors $iterm]] {
      if {![dict exists $below [$cell getName]] || [string match clk_spine_delay_* [$cell getName]]} continue
      lassign [subtree_range $cell] earliest latest
      if {$latest + $sink_delay - $spine_mean > $subtree_room} continue
      set input [clock_input $cell]
      set net [$input getNet]
      if {[net_driver $net] eq "NULL"} continue
      lassign [$input getAvgXY] found x y
      set stage [plain_name [$cell getName]]_sink_delay
      for {set count 1} {[[ord::get_db_block] findInst $stage] ne "NULL"} {incr count} {
        set stage [plain_name [$cell getName]]_sink_delay_$count
      }
      utl::info FLW 948 [format "%s: %.1f ps before the mean; %s delayed by %s (%d registers, %.1f to %.1f ps from the mean)" \
        $name [expr {$spine_mean - [dict get $spine_arrival $name]}] [$cell getName] $stage \
        [llength [dict get $below [$cell getName]]] [expr {$earliest + $sink_delay - $spine_mean}] \
        [expr {$latest + $sink_delay - $spine_mean}]]
      $input disconnect
      $input connect [clock_buffer $sink_master $stage $net $x $y]
      renew_clock_net $net
      lappend trimmed [[ord::get_db_block] findInst $stage] $cell
      shift_subtree $cell $sink_delay
      incr sunk
      set changed 1
      break
    }
  }
  if {!$changed} break
}
utl::info FLW 939 [format "subtrees: %d lifted, %d delayed by a stage of about %.1f ps; spine %s by the stage delays" \
  $lifted $sunk $sink_delay [spine_range]]

# Late registers
# The tree step balanced the spine's leaves on placement estimates. On t23's
# routed tree its registers spread over 123.6 ps at SS, against the
# specification's 100 ps. The latest sat behind the balancing stages
# (leaf_delay) that the estimate had called for, or behind repeaters on a
# long leaf wire (u_sequencer/seq_q[4], 81.6 ps after the mean, behind
# three). A register more than late_limit ps after the mean at SS loses the
# nearest balancing stage above it, if no register below that stage comes
# more than early_limit ps before the mean. A register with no such stage
# that is not behind a clock gate moves to the nearest leaf buffer of the
# ungated spine within leaf_reach um, whose registers lie near the mean.
set late_limit 45
set early_limit 25
set leaf_reach 40
set late {}
dict for {name arrival} $spine_arrival {
  if {$arrival - $spine_mean > $late_limit} {
    lappend late [list $arrival $name]
  }
}
set removed 0
set moved 0
foreach entry [lsort -real -decreasing -index 0 $late] {
  set name [lindex $entry 1]
  if {[dict get $spine_arrival $name] - $spine_mean <= $late_limit} continue
  set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
  set done 0
  foreach cell [clock_ancestors $iterm] {
    if {![dict exists $balancing [$cell getName]]} continue
    set delay [dict get $balancing [$cell getName]]
    set names [dict get $below [$cell getName]]
    set earliest [tcl::mathfunc::min {*}[lmap other $names {dict get $spine_arrival $other}]]
    if {$spine_mean - ($earliest - $delay) > $early_limit} continue
    utl::info FLW 953 [format "%s: %.1f ps after the mean; %s (%.1f ps, %d registers below) taken out" \
      $name [expr {[dict get $spine_arrival $name] - $spine_mean}] [$cell getName] $delay [llength $names]]
    foreach other $names {
      dict set spine_arrival $other [expr {[dict get $spine_arrival $other] - $delay}]
    }
    remove_clock_buffer $cell
    incr removed
    set done 1
    break
  }
  if {$done} continue
  if {[dict get $gated $name]} {
    utl::info FLW 954 [format "%s: %.1f ps after the mean, behind a clock gate, no balancing stage to take out; left" \
      $name [expr {[dict get $spine_arrival $name] - $spine_mean}]]
    continue
  }

  # the nearest ungated leaf whose registers lie within 10 ps of the mean
  set flop [$iterm getInst]
  set best NULL
  set best_distance $leaf_reach
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$leaf getName]]} continue
    set names [expr {[dict exists $below [$leaf getName]] ? [dict get $below [$leaf getName]] : {}}]
    if {![llength $names] || [dict get $gated [lindex $names 0]]} continue
    set leaf_mean [expr {[tcl::mathop::+ {*}[lmap other $names {dict get $spine_arrival $other}]] / [llength $names]}]
    if {abs($leaf_mean - $spine_mean) > 10} continue
    set distance [distance_um $flop $leaf]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
      set best_mean $leaf_mean
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 954 [format "%s: %.1f ps after the mean, no balancing stage to take out and no leaf within %g um; left" \
      $name [expr {[dict get $spine_arrival $name] - $spine_mean}] $leaf_reach]
    continue
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  set leaf_net [renew_clock_net [[$best findITerm Y] getNet]]
  $iterm connect $leaf_net
  lappend trimmed $flop
  remove_unloaded $old_net
  utl::info FLW 955 [format "%s: %.1f ps after the mean; moved to %s, %.1f um away, whose registers are at %.1f ps" \
    $name [expr {[dict get $spine_arrival $name] - $spine_mean}] [$best getName] $best_distance $best_mean]
  dict set spine_arrival $name $best_mean
  incr moved
}
utl::info FLW 956 [format "late registers: %d balancing stages taken out, %d registers moved; spine %s by the stage delays" \
  $removed $moved [spine_range]]

# Spine delay against the routed partition feed
# The tree step set the delay chain ahead of the spine's tree on placement
# estimates, where t23's partitions' registers came 12.8 ps before the
# spine's mean at SS. On the routed top the feed's long wires (50 ps on the
# 109 um net into the branch buffer alone, alike at SS and FF) put them
# 51.0 ps after it at SS and 59.2 ps at FF, over the specification's 50 ps.
# Stages like the chain's own are added at its end for as long as the larger
# of the two corners' offsets falls. Wire delay does not scale with the
# corner, so the two offsets cannot both reach zero.
set tree_input NULL
foreach iterm [[[$last_stage findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_input $iterm
  }
}
lassign [$last_stage getLocation] stage_x stage_y
set master [[$last_stage getMaster] getName]
proc block_offsets {} {
  set pins [mean_arrivals $::block_pins]
  set spine [mean_arrivals $::spine_pins]
  return [list [expr {[lindex $pins 0] + [lindex $::inside 0] - [lindex $spine 0]}] \
               [expr {[lindex $pins 1] + [lindex $::inside 1] - [lindex $spine 1]}]]
}
proc worst_offset {offsets} {
  return [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
}
set offset [block_offsets]
utl::info FLW 958 [format "partitions' registers %+.1f / %+.1f ps from the spine's mean at slow / fast; %d chain stages of %.1f / %.1f ps" \
  {*}$offset [llength $chain] {*}$step]
renew_clock_net [$tree_input getNet]
set stages 0
while {$stages < 8} {
  set net [$tree_input getNet]
  set name clk_spine_delay_eco_$stages
  $tree_input disconnect
  $tree_input connect [clock_buffer $master $name $net $stage_x $stage_y]
  set longer [block_offsets]
  if {[worst_offset $longer] >= [worst_offset $offset]} {
    # one stage too many: taken out again
    $tree_input disconnect
    $tree_input connect $net
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet ${name}_out]
    break
  }
  set offset $longer
  incr stages
}
utl::info FLW 958 [format "%d stages added to the chain: partitions' registers %+.1f / %+.1f ps from the spine's mean" \
  $stages {*}$offset]

set trimmed [lmap inst $trimmed {expr {$inst in $destroyed ? [continue] : $inst}}]

# The spine's spread and the partitions' offsets at both corners
proc report_spine_clock {stage} {
  sta::worst_slack_cmd max
  set pins [register_clock_pins clk]
  set slow {}
  set fast {}
  foreach pin $pins {
    lassign [clock_arrivals $pin] pin_slow pin_fast
    lappend slow $pin_slow
    lappend fast $pin_fast
  }
  set means {}
  foreach corner {slow fast} {
    set values [set $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend means $mean
    utl::info FLW 959 [format "%s: spine at %s %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  set views $::env(CWS_PARTITION_VIEWS)
  set inside [list [view_insertion $views/cws_partition_slow.lib] [view_insertion $views/cws_partition_fast.lib]]
  foreach pin $::block_pins {
    set arrival [clock_arrivals $pin]
    utl::info FLW 959 [format "%s: %s registers %+.1f / %+.1f ps from the spine's mean at slow / fast" $stage \
      [get_full_name $pin] [expr {[lindex $arrival 0] + [lindex $inside 0] - [lindex $means 0]}] \
      [expr {[lindex $arrival 1] + [lindex $inside 1] - [lindex $means 1]}]]
  }
}
