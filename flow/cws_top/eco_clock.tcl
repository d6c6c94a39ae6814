# cws_top closing ECO: the spine's tree balanced and its delay chain set again on the routed clocks
# Sourced by eco.tcl with the extraction read, the global router started
# incrementally and the lists before (cell masters) and trimmed open.
source $::env(CWS_FLOW_DIR)/cws_top/clock_feed.tcl

# The clock cells above a register, from its leaf up to the port, through
# the clock gates
proc clock_ancestors {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    lappend cells $driver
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

# Clock arrivals on the routed extraction, each corner's figure midway
# between its early and late edge, and the registers below each clock cell
sta::worst_slack_cmd max
set spine_pins [register_clock_pins clk]
set spine_arrival [dict create]
set below [dict create]
foreach pin $spine_pins {
  set name [get_full_name $pin]
  dict set spine_arrival $name [lindex [clock_arrivals $pin] 0]
  foreach cell [clock_ancestors [lindex [sta::sta_to_db_pin $pin] 0]] {
    dict lappend below [$cell getName] $name
  }
}
proc dict_mean {values} {
  return [expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}]
}
proc spine_range {arrivals} {
  set values [dict values $arrivals]
  return [format "%.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [dict_mean $arrivals]]
}
utl::info FLW 952 "routed spine: [dict size $spine_arrival] registers, [spine_range $spine_arrival] at slow"

set block [ord::get_db_block]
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

# Threshold-voltage balance
# A clock cell swapped for its twin of another Vt keeps its footprint and
# pins, so no wire changes and the extraction stays true. The earlier trims
# here lifted subtrees, added stages and moved registers, and each was judged
# on the placement estimate of the nets it made: on t26 a lifted leaf then
# took 129 ps over the long wire that it inherited, where the estimate had
# put its subtree 14 ps before the mean. Now the latest register's nearest
# clock cell whose registers all lie on the late side goes one Vt faster
# (R, L, SL), and the earliest register's nearest cell whose registers all
# lie on the early side one Vt slower, a cell a round, timed again on the
# extraction after each swap, until the spine fits vt_window ps either side
# of its mean at slow. On t26's routed tree this took the spine from 132.3
# to 94.0 ps at slow with 24 swaps. The spine delay chain is left to the
# step below.
set vt_window 45
set vt_order {R L SL}

proc vt_twin {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return NULL
  }
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}[lindex $::vt_order $index]]
}

proc spine_arrivals_now {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin $::spine_pins {
    dict set arrivals [get_full_name $pin] [lindex [clock_arrivals $pin] 0]
  }
  return $arrivals
}

# one swap toward the window: {cell old-master new-master register offset}, or {}
proc vt_swap_once {arrivals mean late_limit early_limit} {
  set order [lsort -real -stride 2 -index 1 $arrivals]
  foreach {step limit sequence} [list 1 $late_limit [lreverse $order] -1 $early_limit $order] {
    foreach {a b} $sequence {
      # lreverse turns each name-arrival pair round
      if {$step > 0} { lassign [list $b $a] name arrival } else { lassign [list $a $b] name arrival }
      set by [expr {$step * ($arrival - $mean)}]
      if {$by <= $limit} break
      set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
      foreach cell [clock_ancestors $iterm] {
        if {![dict exists $::below [$cell getName]]} continue
        set twin [vt_twin $cell $step]
        if {$twin eq "NULL"} continue
        # the whole subtree lies on the same side of the mean
        set values [lmap other [dict get $::below [$cell getName]] {dict get $arrivals $other}]
        if {$step > 0 && [tcl::mathfunc::min {*}$values] - $mean < -$early_limit / 2.0} continue
        if {$step < 0 && [tcl::mathfunc::max {*}$values] - $mean > $late_limit / 2.0} continue
        set old [[$cell getMaster] getName]
        $cell swapMaster $twin
        return [list [$cell getName] $old [$twin getName] $name $by]
      }
    }
  }
  return {}
}

set vt_swaps 0
for {set round 0} {$round < 200} {incr round} {
  set spine_arrival [spine_arrivals_now]
  set swap [vt_swap_once $spine_arrival [dict_mean $spine_arrival] $vt_window $vt_window]
  if {![llength $swap]} break
  lassign $swap cell old new register by
  utl::info FLW 948 [format "%s: %.1f ps from the mean; %s %s -> %s" $register $by $cell $old $new]
  # same footprint and pins: not legalised, its nets keep their wires
  dict set before $cell $new
  incr vt_swaps
}
# the budgets' reference pin may be a swapped cell's
constraints_again
set spine_arrival [spine_arrivals_now]
utl::info FLW 949 "clock Vt balance: $vt_swaps swaps; spine [spine_range $spine_arrival] at slow"

# Reset synchronisers on one leaf
# The spine's reset synchroniser is cleared by the core's. In t26 the tree
# step left its last stage on a leaf of its own, 80 ps after the core
# synchroniser's leaf at FF, and the clear's removal check missed by 9 ps
# there; delay on the clear instead broke setup through the flop's clear arc
# into the spine's reset tree. Every synchroniser stage that is not on the
# leaf of the core synchroniser's last stage moves onto it, so that the
# check shares the whole clock path. A leaf left without loads is taken out
# with each buffer above it that then drives nothing. The leaf net that
# gains the stage is made anew; the net above a removed buffer keeps its
# extraction, with the branch to that buffer still in it.
proc db_flop {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}
set reset_leaf [[[db_flop {u_core_reset_sync/stage_q[1]$_DFF_PN0_}] findITerm CLK] getNet]
set reset_moves {}
foreach name {u_core_reset_sync/stage_q[0]$_DFF_PN0_ u_spine_reset_sync/stage_q[0]$_DFF_PN0_
    u_spine_reset_sync/stage_q[1]$_DFF_PN0_} {
  set clock [[db_flop $name] findITerm CLK]
  if {[$clock getNet] ne $reset_leaf} {
    lappend reset_moves $clock
  }
}
if {[llength $reset_moves]} {
  set reset_leaf [renew_clock_net $reset_leaf]
  foreach clock $reset_moves {
    set old_net [$clock getNet]
    $clock disconnect
    $clock connect $reset_leaf
    lappend trimmed [$clock getInst]
    utl::info FLW 953 "[[$clock getInst] getName]: moved from [$old_net getName] to [$reset_leaf getName]"
    while {[llength [$old_net getITerms]] == 1} {
      set driver [net_driver $old_net]
      if {$driver eq "NULL"} break
      set input [[clock_input $driver] getNet]
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      utl::info FLW 953 "[$driver getName]: left without loads, taken out"
      odb::dbInst_destroy $driver
      if {[$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
      }
      odb::dbNet_destroy $old_net
      set old_net $input
    }
  }
}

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
