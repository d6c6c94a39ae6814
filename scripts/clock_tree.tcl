# Clock tree skew and insertion delay of one level, at SS, FF and TT, one corner a session.
# LEVEL=cws_partition|cws_top ODB=4_cts.odb|6_final.odb [SPEF=6_final.spef] [OUT=folder] openroad -no_init -exit scripts/clock_tree.tcl
# SKEW_LIMIT_PS and PARTITION_WINDOW_PS override the targets, for the check's own test only.

# Targets, from the specification's clock trees
# skew over every register of one clock, at each corner
set skew_limit_ps [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100}]
# a partition's registers (its pin's arrival plus the middle of its view's
# clock tree paths) against the top's mean register arrival
set partition_window_ps [expr {[info exists ::env(PARTITION_WINDOW_PS)] ? $::env(PARTITION_WINDOW_PS) : 50}]
# Port-register spread and clock-pin slew are sign-off's clocks check; they are
# printed here for the record and not judged.
# the flow's clock tree clusters at most 20 sinks a buffer, so a clock net with more sinks was never built
set sink_limit 64

set level $::env(LEVEL)
set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/timing_scripts/clock_tree/$level"}]
set corners {slow fast typ}
set failures 0

proc result {name ok text} {
  global failures
  puts [format "%-4s  %-32s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

# Each corner gets a session of its own, started from here three at a time.
# The child sessions print their items, and this one gives the verdict.
if {![info exists ::env(CORNER)]} {
  file mkdir $out
  set sessions {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    set log [file join $out $corner.log]
    lappend sessions $corner $log [open "|[list [info nameofexecutable] -no_init -exit [info script]] > $log 2>@1" w]
  }
  unset ::env(CORNER)
  set broken {}
  foreach {corner log channel} $sessions {
    if {[catch {close $channel}]} {
      lappend broken $corner
    }
  }
  set items {}
  foreach {corner log channel} $sessions {
    set handle [open $log]
    set lines [split [read $handle] "\n"]
    close $handle
    set finished 0
    foreach line $lines {
      if {[regexp {^(pass|FAIL)  } $line]} {
        puts $line
      }
      if {[regexp {^FAIL\s+(\S+)} $line -> item]} {
        lappend items $item
      }
      if {[regexp "^corner $corner done" $line]} {
        set finished 1
      }
    }
    if {!$finished} {
      puts [format "%-4s  %-32s %s" FAIL $corner/session "stopped before its end, see $log"]
      lappend items $corner/session
    }
  }
  if {[llength $items] || [llength $broken]} {
    puts "FAIL clock_tree: $level [join [lsort -unique $items] {, }]"
    exit 1
  }
  puts "PASS clock_tree: $level"
  exit 0
}

set corner $::env(CORNER)

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc finish {} {
  global corner
  puts "corner $corner done"
  exit 0
}

# inputs
set missing {}
foreach file [concat $odb $spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
result $corner/inputs [expr {![llength $missing]}] [expr {[llength $missing] ? "missing: [join $missing {, }]" : "[file tail $odb] [expr {$spef eq "" ? "with placement parasitics" : "with [file tail $spef]"}]"}]
if {[llength $missing]} {
  finish
}

# libraries
# The SRAM views are typical only and serve every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF typ TT} $corner]
foreach vt {L R SL} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $process]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
set view ""
if {$level eq "cws_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow_top/results/asap7/cws_partition/base"}]
  set view $views/cws_partition_$corner.lib
  read_liberty $view
}

read_db $odb
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Clock pins
# Registers are the edge-triggered sinks other than macros, whose clock pins
# are listed apart: the SRAMs and, at the top, the partitions. Clock gates
# count only for slew and for finding the tree.
set macro_pins {}
set macro_names {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict lappend macro_pins [expr {[$master getName] eq "cws_partition" ? "partitions" : "srams"}] $pin
        dict set macro_names [get_full_name $pin] 1
      }
    }
  }
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"]

proc registers {clock} {
  global macro_names
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {![dict exists $macro_names [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# registers on port paths, from ports that carry a budget
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set unbudgeted [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end]
set unbudgeted [lmap name $unbudgeted {string trim $name}]
set sources {}
foreach port [all_inputs] {
  if {[get_name $port] ni $unbudgeted && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend sources $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $sources -endpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

# arrival: midway between the early and the late rising edge
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) / 2}]
}

proc clocked_by {pin name} {
  return [expr {$name in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

proc summary {times} {
  set sum [tcl::mathop::+ 0.0 {*}$times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low [expr {$sum / [llength $times]}] $high]
}

# the view's own insertion: its min and max clock tree path on clk
proc view_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\("([-0-9.eE]+)"} $side]
    if {![regexp $pattern $text -> value]} {
      return ""
    }
    lappend found $value
  }
  return $found
}

set report [open [file join $out $corner.arrivals.tsv] w]
puts $report "clock\tkind\tpin\tarrival_ps\tslew_ps"

foreach clock [all_clocks] {
  set name [get_name $clock]

  # A built tree has no clock net with more sinks than a cluster.
  set widest 0
  set widest_net ""
  set sink_pins [registers $clock]
  foreach pin [concat $gate_pins {*}[dict values $macro_pins]] {
    if {[clocked_by $pin $name]} {
      lappend sink_pins $pin
    }
  }
  set nets {}
  foreach pin $sink_pins {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict incr nets [get_full_name $net]
    }
  }
  dict for {net count} $nets {
    if {$count > $widest} {
      set widest $count
      set widest_net $net
    }
  }
  set tree [expr {[llength $sink_pins] > 0 && $widest <= $sink_limit && [$clock is_propagated]}]
  result $corner/$name/tree $tree "[llength $sink_pins] sinks, at most $widest on one net ($widest_net, limit $sink_limit)"
  if {!$tree} {
    continue
  }

  # registers, and those on port paths
  set times {}
  set port_times {}
  foreach pin [registers $clock] {
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    lappend times $time
    set on_port [dict exists $port_registers [get_full_name [$pin instance]]]
    if {$on_port} {
      lappend port_times [list $time [get_full_name $pin]]
    }
    puts $report "$name\t[expr {$on_port ? "port_register" : "register"}]\t[get_full_name $pin]\t[ps $time]\t$slew"
  }
  if {![llength $times]} {
    result $corner/$name/registers 0 "no register reached"
    continue
  }
  lassign [summary $times] low mean high
  set skew [expr {($high - $low) * 1e12}]
  result $corner/$name/registers [expr {$skew <= $skew_limit_ps}] \
    "[llength $times] registers, arrival [ps $low] to [ps $high] ps, insertion (mean) [ps $mean] ps, skew [format %.1f $skew] ps (limit $skew_limit_ps)"

  if {[llength $port_times]} {
    lassign [summary [lmap entry $port_times {lindex $entry 0}]] port_low port_mean port_high
    set worst 0.0
    set worst_pin ""
    foreach entry $port_times {
      lassign $entry time pin
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin $pin
      }
    }
    result $corner/$name/port_registers 1 \
      "[llength $port_times] registers, arrival [ps $port_low] to [ps $port_high] ps, skew [ps [expr {$port_high - $port_low}]] ps, [format %+.1f [expr {$worst * 1e12}]] ps from the mean at $worst_pin (for the record)"
  } else {
    result $corner/$name/port_registers 1 "none"
  }

  # macro clock pins
  foreach kind {srams partitions} {
    set pins [expr {[dict exists $macro_pins $kind] ? [dict get $macro_pins $kind] : {}}]
    set pins [lmap pin $pins {expr {[clocked_by $pin $name] ? $pin : [continue]}}]
    if {![llength $pins]} {
      continue
    }
    set macro_times {}
    set parts {}
    foreach pin $pins {
      set time [arrival $pin]
      if {$time eq ""} {
        continue
      }
      lappend macro_times $time
      puts $report "$name\t$kind\t[get_full_name $pin]\t[ps $time]\t[get_property $pin slew_max]"
      if {$kind eq "partitions"} {
        lappend parts [list [get_name [$pin instance]] $time]
      }
    }
    if {![llength $macro_times]} {
      result $corner/$name/$kind 0 "no arrival at [llength $pins] clock pins"
      continue
    }
    lassign [summary $macro_times] macro_low macro_mean macro_high
    if {$kind eq "srams"} {
      result $corner/$name/srams 1 "[llength $macro_times] SRAM clock pins, arrival [ps $macro_low] to [ps $macro_high] ps, mean [ps $macro_mean] ps"
      continue
    }

    # Partitions: the pin's arrival plus the view's own tree, against the top's mean.
    set inside [view_insertion $view]
    if {$inside eq ""} {
      result $corner/$name/partitions 0 "no clock tree path in [file tail $view]"
      continue
    }
    lassign $inside inside_min inside_max
    foreach entry $parts {
      lassign $entry partition time
      set first [expr {$time * 1e12 + $inside_min}]
      set last [expr {$time * 1e12 + $inside_max}]
      set offset [expr {($first + $last) / 2 - $mean * 1e12}]
      result $corner/$name/$partition [expr {abs($offset) <= $partition_window_ps}] \
        [format "pin %.1f ps, registers inside %.1f to %.1f ps by the view, top mean %.1f ps, middle %+.1f ps from it (limit %g)" \
        [expr {$time * 1e12}] $first $last [expr {$mean * 1e12}] $offset $partition_window_ps]
    }
  }

  # clock-pin slew, held at the typical corner
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin $sink_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  result $corner/$name/slew 1 [format "worst clock-pin slew %.1f ps at %s (for the record)" $worst_slew $worst_slew_pin]
}
close $report

finish
