# cws_top closing ECO: last setup and hold misses of the routed ECO mended by Vt swaps, no routing
# Reads the slew round's 6_2_route and writes the variant's 6_1_fill.
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

set eco_db $::env(RESULTS_DIR)/6_2_route.odb
source $::env(CWS_FLOW_DIR)/cws_top/eco_session.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_slew.spef
}
constraints_again
report_eco "routed"

# Targets of both swap stages, in ps
set hold_target 4
set swap_setup_floor 1

# Faster flavours, and a cell's worst hold slack
set faster {R L L SL}
proc faster_master {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[dict get $::faster $flavour]]
}
proc eco_cell_hold {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slew misses
# A pin still over 95% of the limit after the slew round has its driver
# swapped to the next faster flavour, a flavour a round. On t26's first
# route this took five buffer inputs from up to 429 ps to up to 376 ps at
# SS, not under the 320 ps limit, hence the slew round. A swap that leaves
# any pin of the driver under the hold target, or under where it stood, is
# undone.
set slew_limit 320
proc slew_misses {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend pins [get_full_name $pin] $slew
    }
  }
  return $pins
}
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach {name slew} [slew_misses [expr {0.95 * $slew_limit}]] {
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $pin]]
    }
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells $driver]]
    set master [faster_master $inst]
    if {$master eq "NULL"} continue
    set old [[$inst getMaster] getName]
    set hold_before [eco_cell_hold $driver]
    $inst swapMaster $master
    if {[eco_cell_hold $driver] < min($hold_before, $hold_target)} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      continue
    }
    utl::info FLW 968 [format "round %d, %s: %.1f ps; %s %s -> %s" $round $name $slew $driver $old [$master getName]]
    incr changed
  }
  constraints_again
  if {!$changed} break
}
report_check_types -max_slew -scenes slow -max_count 10 -format end

# Setup misses
# The route can give a net far more wire than the session's estimate: in
# t26 the distribution net from u_distributor/in_data_q[181] to the load
# registers across the spine came out 57 ps slower, -49.3 ps at SS. A cell
# on a missing path goes to the next faster flavour of the same size (RVT,
# LVT, SLVT), which keeps its footprint and pins, so that no wire changes.
# The cell with the largest delay goes first, one cell a path a round. A
# swap that leaves any pin of the cell under the hold target at either
# corner, or under where it stood, is undone.
set setup_target 3
set sped {}
set kept_slow {}
for {set round 1} {$round <= 12} {incr round} {
  # names and delays first: a swap frees the paths that STA returned
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
      -group_path_count 200 -endpoint_path_count 1] {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
        lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    dict set ends [get_full_name [get_property $path endpoint]] [lsort -real -decreasing -index 1 $cells]
  }
  if {![dict size $ends]} break
  set changed 0
  dict for {end cells} $ends {
    foreach entry $cells {
      set name [lindex $entry 0]
      if {$name in $kept_slow} continue
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master [faster_master $inst]
      if {$master eq "NULL"} continue
      set old [[$inst getMaster] getName]
      set hold_before [eco_cell_hold $name]
      $inst swapMaster $master
      if {[eco_cell_hold $name] < min($hold_before, $hold_target)} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        lappend kept_slow $name
        continue
      }
      lappend sped $name
      utl::info FLW 966 [format "round %d, %s: %s %s -> %s" $round $end $name $old [$master getName]]
      incr changed
      break
    }
  }
  constraints_again
  if {!$changed} break
}
utl::info FLW 967 "[llength [lsort -unique $sped]] cells swapped to a faster flavour, [llength $kept_slow] kept for hold"
report_eco "after the setup swaps"

# Vt swaps
# The ECO's route gave six load_data pins of u_partition3 up to 5.6 ps of
# hold miss at FF that its session had seen at +15 ps before routing. A
# cell on such a path, from the launching register to the pin, goes to the
# next slower flavour of the same size (SLVT, LVT, RVT), which keeps its
# footprint and pins, so that no wire changes. The cell nearest the pin
# goes first. A swap that leaves any pin of the cell under 1 ps of setup
# slack at SS is undone. That is below the ECO's own 5 ps margin, but
# these slacks come from the routed database's extraction, and sign-off
# read t23's routed top within 0.05 ps of the flow.

# Input-port hold read 9 to 17 ps better here than in sign-off in t24 to t26
# while the SDC picked its reference pin before the extraction was read (the
# constraints are now read again after it). Paths from input ports keep a
# 20 ps target, and a swap on such a path is kept only with 20 ps of setup.
set port_hold_target 20
proc eco_cell_setup {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set slower {SL L L R}
set swapped {}
set refused {}
proc slower_master {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[dict get $::slower $flavour]]
}
for {set round 1} {$round <= 8} {incr round} {
  # names first: a swap frees the paths that STA returned
  set ends [dict create]
  foreach {from target floor} [list {} $hold_target $swap_setup_floor [all_inputs] $port_hold_target $port_hold_target] {
    set options [expr {[llength $from] ? [list -from $from] : {}}]
    foreach path [find_timing_paths {*}$options -path_delay min -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $ends $end]} continue
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend pins [get_full_name $pin]
        }
      }
      dict set ends $end [list $pins $floor]
    }
  }
  if {![dict size $ends]} break
  set changed 0
  dict for {end entry} $ends {
    lassign $entry pins floor
    foreach pin_name [lreverse $pins] {
      set pin [get_pins $pin_name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if {$name in $refused} continue
      set master [slower_master $inst]
      if {$master eq "NULL"} continue
      set old [[$inst getMaster] getName]
      $inst swapMaster $master
      set setup [eco_cell_setup $name]
      if {$setup < $floor} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        lappend refused $name
        continue
      }
      lappend swapped $name
      utl::info FLW 977 [format "round %d, %s: %s %s -> %s" $round $end $name $old [$master getName]]
      incr changed
      break
    }
  }
  constraints_again
  if {!$changed} break
}
utl::info FLW 978 "[llength [lsort -unique $swapped]] cells swapped to a slower flavour, [llength $refused] refused for setup"
report_eco "after the Vt swaps"

# Input ports into hardened blocks
# Sign-off read scan_in[0] to u_partition0 at -0.25 ps in t24, where this
# session read +16.3 ps. Where Vt swaps leave such a path under 20 ps, its
# buffers are slowest already, so the block's own clock buffers (those that
# drive only the next stage on its clock pin) go to the next faster flavour.
# The swap is undone if setup at SS falls under 1 ps or hold at FF under
# where it stood.
set blocks {}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -slack_max $port_hold_target \
    -group_path_count 200 -endpoint_path_count 1] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getName] ni $blocks} {
    lappend blocks [$inst getName]
    utl::info FLW 979 [format "%s to %s: hold %.2f ps at FF" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
foreach name $blocks {
  set inst [[ord::get_db_block] findInst $name]
  set stages {}
  set clock_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_net [$iterm getNet]
    }
  }
  while {$clock_net ne "NULL" && [llength [$clock_net getITerms]] == 2} {
    set driver NULL
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
    lappend stages $driver
    set clock_net [[$driver findITerm A] getNet]
  }
  set setup_before [sta::worst_slack -max -scene slow]
  set hold_before [sta::worst_slack -min -scene fast]
  set undo {}
  foreach stage $stages {
    set master [faster_master $stage]
    if {$master eq "NULL"} continue
    lappend undo $stage [[$stage getMaster] getName]
    utl::info FLW 980 "[$stage getName]: [[$stage getMaster] getName] -> [$master getName]"
    $stage swapMaster $master
  }
  constraints_again
  set setup_after [sta::worst_slack -max -scene slow]
  set hold_after [sta::worst_slack -min -scene fast]
  if {$setup_after < min($setup_before, $swap_setup_floor) || $hold_after < min($hold_before, $hold_target)} {
    foreach {stage old} $undo {
      $stage swapMaster [[ord::get_db] findMaster $old]
    }
    constraints_again
    utl::info FLW 981 [format "%s: clock swaps undone (setup %.2f ps, hold %.2f ps)" $name $setup_after $hold_after]
  }
}
report_eco "after the block clock swaps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
