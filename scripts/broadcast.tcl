# Codebook broadcast of cws_top: wire, buffers and inverters only, each bit from its own register bit, in budget at SS.
# ODB=3_place.odb|6_final.odb [SPEF=6_final.spef] [PARTITION_SDC=...] [PARTITION_CONFIG=...] [VIEWS=...] [OUT=...] openroad -no_init -exit scripts/broadcast.tcl

set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set partition_sdc [expr {[info exists ::env(PARTITION_SDC)] ? $::env(PARTITION_SDC) : "constraints/cws_partition.func.sdc"}]
set partition_config [expr {[info exists ::env(PARTITION_CONFIG)] ? $::env(PARTITION_CONFIG) : "signoff/cws_partition.toml"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow_top/results/asap7/cws_partition/base"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/timing_scripts/broadcast"}]
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set width 112
set failures 0
set reasons {}

proc result {name ok text} {
  global failures reasons
  puts [format "%-4s  %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
    lappend reasons $name
  }
}

proc finish {} {
  global failures reasons
  if {$failures} {
    puts "FAIL broadcast: [join $reasons {, }]"
    exit 1
  }
  puts "PASS broadcast"
  exit 0
}

# inputs
set missing {}
foreach file [concat $odb $spef $partition_sdc $partition_config $views/cws_partition_slow.lib] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
result inputs [expr {![llength $missing]}] [expr {[llength $missing] ? "missing: [join $missing {, }]" : "[file tail $odb] [expr {$spef eq "" ? "with placement parasitics" : "with [file tail $spef]"}]"}]
if {[llength $missing]} {
  finish
}

# Budget
# The partition's SDC and its sign-off limits must give wedge_mask the same
# maximum input delay.
set handle [open $partition_sdc]
set found [regexp -line {^\s*set_input_delay\s.*-max\s+([0-9.]+)\s+\[get_ports wedge_mask\*?\]} [read $handle] -> budget_ps]
close $handle
set handle [open $partition_config]
set limited [regexp {name\s*=\s*"wedge_mask\*?"[^\[]*input_ns\s*=\s*\[\s*[0-9.]+\s*,\s*([0-9.]+)\s*\]} [read $handle] -> budget_ns]
close $handle
if {!$found || !$limited} {
  result budget 0 "wedge_mask input budget not found in [expr {$found ? $partition_config : $partition_sdc}]"
  finish
}
result budget [expr {abs($budget_ps - 1000.0 * $budget_ns) < 0.5}] "$budget_ps ps in [file tail $partition_sdc], $budget_ns ns in [file tail $partition_config]"

# SS libraries, the SRAM's typical view and the partition's slow view
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $views/cws_partition_slow.lib

read_db $odb
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Clocks are propagated once the database holds a tree.
set placed [regexp {^[123]_} [file tail $odb]]
if {!$placed} {
  set clock_tree_built 1
}
read_sdc constraints/cws_top.func.sdc
if {!$placed} {
  set_propagated_clock [all_clocks]
}
sta::worst_slack_cmd max

# Broadcast register: wedge_mask_o of u_codebook, one flop a bit
set registers {}
foreach cell [get_cells -quiet u_codebook/wedge_mask_o*] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[regexp {^u_codebook/wedge_mask_o\[(\d+)\]} [get_full_name $cell] -> bit] && [$master isSequential]} {
    dict set registers $bit $cell
  }
}
set complete [expr {[dict size $registers] == $width}]
for {set bit 0} {$bit < $width} {incr bit} {
  if {![dict exists $registers $bit]} {
    set complete 0
  }
}
result registers $complete "[dict size $registers] flops u_codebook/wedge_mask_o\[*\] (wanted bits 0 to [expr {$width - 1}])"
if {!$complete} {
  finish
}

# Trace each pin back to its driving register through buffers and inverters.
# Returns {register output inversions buffers} or {error text}.
proc trace {pin} {
  set inversions 0
  set buffers 0
  for {set step 0} {$step < 100} {incr step} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      return [list error "unconnected at [get_full_name $pin]"]
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return [list error "[llength $drivers] drivers on [get_full_name $net]"]
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      return [list error "driven from port [get_full_name $driver]"]
    }
    set inst [$driver instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set cell [$inst liberty_cell]
    if {[$master isBlock]} {
      return [list error "macro [get_full_name $inst] ([$master getName])"]
    }
    if {[$master isSequential]} {
      return [list register $inst [get_name [$driver port]] $inversions $buffers]
    }
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return [list error "logic gate [get_full_name $inst] ([$master getName])"]
    }
    if {[$cell is_inverter]} {
      incr inversions
    } else {
      incr buffers
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return [list error "no register within 100 stages"]
}

# The late rising clk edge at a register's clock pin, once the tree is built.
# Only paths tagged with clk itself count: the pin also carries the tags of
# exceptions and of other sources. Ideal clocks launch at 0 whatever the
# arrival that the untreed clock net shows at the pin.
proc clock_arrival {register} {
  set latest ""
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\sclk \^ \(clock (prop|ideal)\)} [$path tag]]} {
        set latest [expr {$latest eq "" ? [$path arrival] : max($latest, [$path arrival])}]
      }
    }
    $paths finish
  }
  return $latest
}

file mkdir $out
set report [open [file join $out paths.tsv] w]
puts $report "pin\tregister\tinverters\tbuffers\tdelay_ps\tslack_ps"
set drives [dict create]
foreach partition $partitions {
  set errors {}
  set worst_delay 0.0
  set worst_pin ""
  set worst_slack 1e30
  set stages {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set pin [get_pins -quiet "$partition/wedge_mask\[$bit\]"]
    if {$pin eq ""} {
      lappend errors "no pin wedge_mask\[$bit\]"
      continue
    }
    set traced [trace $pin]
    if {[lindex $traced 0] eq "error"} {
      lappend errors "bit $bit: [lindex $traced 1]"
      continue
    }
    lassign $traced kind register output inversions buffers

    # The flop's QN counts as one more inversion.
    if {![regexp {^u_codebook/wedge_mask_o\[(\d+)\]} [get_full_name $register] -> source] || [dict get $registers $source] ne $register} {
      lappend errors "bit $bit: register [get_full_name $register] in the way"
      continue
    }
    if {$source != $bit} {
      lappend errors "bit $bit: driven by broadcast bit $source"
      continue
    }
    set inverted [expr {($inversions + ($output eq "QN")) % 2}]
    if {$inverted} {
      lappend errors "bit $bit: inverted ($inversions inverters after $output)"
      continue
    }
    dict incr drives $bit
    lappend stages [expr {$inversions + $buffers}]

    # Timing from the register's clock pin to the partition pin, late, at SS
    set ends [find_timing_paths -from $register -to $pin -path_delay max -group_path_count 1]
    set launch [expr {$placed ? 0.0 : [clock_arrival $register]}]
    if {![llength $ends] || $launch eq ""} {
      lappend errors "bit $bit: not timed"
      continue
    }
    set end [lindex $ends 0]
    set delay [expr {([$end data_arrival_time] - $launch) * 1e12}]
    set slack [expr {[$end slack] * 1e12}]
    puts $report "[get_full_name $pin]\t[get_full_name $register]\t$inversions\t$buffers\t[format %.1f $delay]\t[format %.1f $slack]"
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst_pin [get_full_name $pin]
    }
    set worst_slack [expr {min($worst_slack, $slack)}]
  }

  if {[llength $errors]} {
    result $partition/structure 0 "[llength $errors] of $width bits: [join [lrange $errors 0 3] {; }]"
  } else {
    result $partition/structure 1 "$width bits, each from its own register bit with even inversion, [tcl::mathfunc::min {*}$stages] to [tcl::mathfunc::max {*}$stages] buffers and inverters"
  }
  if {$worst_pin ne ""} {
    # The budget holds the wire; the pin's own setup slack holds the cycle,
    # launch and capture clocks included.
    result $partition/timing [expr {$worst_delay <= $budget_ps && $worst_slack >= 0}] \
      [format "clock pin to partition pin at most %.1f ps at %s (budget %s ps), setup slack at the pins from %.1f ps" $worst_delay $worst_pin $budget_ps $worst_slack]
  } else {
    result $partition/timing 0 "no bit timed"
  }
}
close $report

# Each register bit reaches all four partitions and nothing else on the way.
set short [lmap bit [dict keys $registers] {expr {[dict exists $drives $bit] && [dict get $drives $bit] == [llength $partitions] ? [continue] : $bit}}]
result fanout [expr {![llength $short]}] [expr {[llength $short] ? "bits not reaching every partition cleanly: [join [lrange $short 0 7] {, }]" : "every bit reaches the four partitions"}]

# the launch clock against the mean arrival that the partition's budget counts from
if {$placed} {
  result clock 1 "ideal clocks (placement estimate)"
} else {
  result clock 1 [format "propagated, broadcast register clock %.1f ps, mean clock arrival %.1f ps" \
    [expr {[clock_arrival [dict get $registers 0]] * 1e12}] [mean_clock_arrival clk]]
}

finish
