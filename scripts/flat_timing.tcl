# Flat timing of cws_top with the partitions as netlists, one mode and one corner a session.
# MODE=func|shift CORNER=slow|fast TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF= PARTITION_SPEF= SDC= OUT= sta -no_init -exit scripts/flat_timing.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
file mkdir $out
set report [file join $out $mode.$corner.rpt]

proc ps {seconds} {
  return [format "%+.1f" [sta::time_sta_ui $seconds]]
}

# inputs, verdict lines and the corner's libraries
set inputs [dict create top_netlist $::env(TOP_NETLIST) partition_netlist $::env(PARTITION_NETLIST) \
  top_spef $::env(TOP_SPEF) partition_spef $::env(PARTITION_SPEF) sdc $::env(SDC)]
source [file join [file dirname [info script]] timing_session.tcl]

# netlists
read_verilog [dict get $inputs top_netlist]
read_verilog [dict get $inputs partition_netlist]
link_design cws_top
set flat 1
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell is_hierarchical] != 1} {
    set flat 0
  }
}
result $mode/$corner/netlist $flat "[llength [get_cells -hierarchical *]] instances, partitions read as netlists: [expr {$flat ? "yes" : "no"}]"
if {!$flat} {
  finish
}

# parasitics
# Each partition copy's SPEF is stitched to the top's at the partition pins.
# A net or pin that a SPEF names and the netlist lacks gives only a warning,
# so those are counted.
set spef_errors {}
set unmatched 0
foreach scope [concat top $partitions] {
  if {$scope eq "top"} {
    set arguments [list [dict get $inputs top_spef]]
  } else {
    set arguments [list -path $scope [dict get $inputs partition_spef]]
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$arguments} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    lappend spef_errors "$scope: $message"
  }
  incr unmatched [regexp -all -line {^Warning.* not found} $text]
}
if {$unmatched} {
  lappend spef_errors "$unmatched nets or pins not in the netlist"
}
result $mode/$corner/spef [expr {![llength $spef_errors]}] \
  [expr {[llength $spef_errors] ? [join $spef_errors {; }] : "top and four partition copies read"}]

# constraints
# The top's SDC places its port budgets against the mean clock arrival, which
# needs the tree to be marked built before it is read. Nothing is timed before
# its set_load, so the SPEF read first stays right for the port nets; a second
# read_spef would add every net's capacitance again.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
if {[catch {read_sdc [dict get $inputs sdc]} message]} {
  result $mode/$corner/sdc 0 $message
  finish
}

# Derates
# The top's SDC derates its codebook SRAMs only. Flat, the partitions' bank
# SRAMs are in the design too and take the same 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# register clocks
# A register counts as clocked when both edges of a clock arrive at its clock
# pin, early and late. The clock network that all_registers -clock and
# check_setup -no_clock use ignores constants, so it is no help here.
proc clock_arrives {pin} {
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    if {abs([get_property $pin $property]) > 1e29} {
      return 0
    }
  }
  return 1
}

proc unclocked {pins} {
  set names {}
  foreach pin $pins {
    if {![clock_arrives $pin]} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

proc count_at {pins value} {
  set count 0
  foreach pin $pins {
    incr count [expr {[sta::pin_sim_logic_value $pin] eq $value}]
  }
  return $count
}

# This OpenSTA crashes on an arrival property read before the first full search.
sta::find_timing
set register_clocks [all_registers -clock_pins]
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
set scan_clocks [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == CLK"]
set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA || lib_pin_name == SE"]
set excused_inputs {rst_n presetn}

# shift: scan_en held at the scan flops
# OpenSTA disables the rising CLK to GCLK arc of an ICG cell whose ENA or SE
# is a constant 1, so with scan_en under case analysis no register behind a
# clock gate sees a clock. The case analysis is moved from the port to the SE
# pins of the scan flops, which still all shift, and the gates' SE pins then
# pass the clock. scan_en itself is held by the tester like the resets and is
# bounded by one shift period; its check_setup entry for input delay is excused.
if {$mode eq "shift"} {
  set scan_en [get_ports scan_en]
  set held [sta::pin_case_logic_value [sta::get_port_pin $scan_en]]
  set unclocked_before [llength [unclocked $register_clocks]]
  set scan_unclocked_before [llength [unclocked $scan_clocks]]
  set shifting_before [count_at $scan_enables 1]
  set gates_open_before [count_at $gate_enables 1]

  unset_case_analysis $scan_en
  set_case_analysis 1 $scan_enables
  set period [get_property [get_clocks clk] period]
  set_max_delay -ignore_clock_latency -from $scan_en $period
  lappend excused_inputs scan_en

  set shifting [count_at $scan_enables 1]
  set gates_open [count_at $gate_enables 1]
  set scan_count [llength $scan_flops]
  result $mode/$corner/scan_enable \
    [expr {$held eq "1" && $scan_count > 0 && $shifting_before == $scan_count && $shifting == $scan_count}] \
    "SDC holds scan_en at $held, $shifting_before of $scan_count scan flops at SE = 1 under it; moved to the SE pins: $shifting at 1, gate ENA or SE pins at 1 $gates_open_before before and $gates_open after, scan_en bounded by [format %.0f $period] ps"
}

set missing [unclocked $register_clocks]
set scan_missing [llength [unclocked $scan_clocks]]
set text "[llength $missing] of [llength $register_clocks] registers and $scan_missing of [llength $scan_clocks] scan flops without a clock"
if {$mode eq "shift"} {
  append text " ($unclocked_before and $scan_unclocked_before with scan_en under case analysis)"
}
if {[llength $missing]} {
  append text ": [join [lrange $missing 0 2] {, }]"
}
result $mode/$corner/register_clocks [expr {[llength $scan_clocks] > 0 && ![llength $missing] && !$scan_missing}] $text

set names {}
foreach clock [all_clocks] {
  lappend names "[get_name $clock] [format %.0f [sta::time_sta_ui [$clock period]]] ps [expr {[$clock is_propagated] ? "propagated" : "ideal"}]"
}
result $mode/$corner/clocks [expr {$clocks ne "propagated" || [llength [all_clocks]] > 0}] "[join $names {, }][expr {$clocks eq "propagated" ? "" : " (placement estimate)"}]"

sta::redirect_file_begin $report
puts "cws_top flat, mode $mode, corner $corner"
dict for {key path} $inputs {
  puts "$key $path"
}
sta::redirect_file_end

# annotation: every net with a load carries parasitics
# Unannotated drivers with no load (unused SRAM outputs and inputs) are
# allowed; a partially annotated one lost loads on the way and never is.
proc driver_loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  return [expr {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set counted [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> count partial]
set section ""
set loaded {}
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {$section eq "none" && [string trim $line] ne "" && [driver_loaded [string trim $line]]} {
    lappend loaded [string trim $line]
  }
}
sta::redirect_file_append_begin $report
puts "\n==== parasitic annotation\n$text"
sta::redirect_file_end
if {!$counted} {
  result $mode/$corner/annotation 0 "report not read"
} else {
  set text "$count drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
  if {[llength $loaded]} {
    append text ": [join [lrange $loaded 0 4] {, }]"
  }
  result $mode/$corner/annotation [expr {![llength $loaded] && $partial == 0}] $text
}

# constraints complete
# rst_n and presetn enter only through reset synchronisers and are bounded by
# set_max_delay in the SDC, so they carry no input delay, nor does scan_en in
# shift (bounded above). OpenSTA also lists endpoints reached only by
# set_max_delay paths (crossings, resets) as unconstrained; an endpoint with a
# finite slack is bounded and is not counted.
proc bounded {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return [expr {$object ne "" && [get_property $object slack_max] < 1e29}]
}

sta::redirect_string_begin
check_setup -verbose
set text [string trim [sta::redirect_string_end]]
sta::redirect_file_append_begin $report
puts "\n==== check_setup\n$text"
sta::redirect_file_end
set findings {}
set heading ""
set names {}
set unconstrained {}
set bounded_ends 0
foreach line [concat [split $text "\n"] {"Warning: end"}] {
  if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    if {[string match "*missing set_input_delay*" $heading]} {
      set names [lmap name $names {expr {$name in $excused_inputs ? [continue] : $name}}]
      set heading "input ports without input delay"
    } elseif {[regexp {unconstrained endpoints?\.$} $heading]} {
      if {![regexp {There (is|are) (\d+) } $heading -> verb listed] || $listed != [llength $names]} {
        lappend findings "unconstrained endpoints not read: $heading"
      }
      set unconstrained [lmap name $names {expr {[bounded $name] ? [continue] : $name}}]
      set bounded_ends [expr {[llength $names] - [llength $unconstrained]}]
      set names {}
    }
    if {$heading ne "" && [llength $names]} {
      lappend findings "[llength $names] [regsub {^(Warning|Error): (There (is|are) \d+ )?} $heading {}]: [join [lrange $names 0 2] {, }]"
    }
    set heading $line
    set names {}
  } elseif {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
set text "[llength $unconstrained] unconstrained endpoints ($bounded_ends bounded by set_max_delay only)"
if {[llength $unconstrained]} {
  append text ": [join [lrange $unconstrained 0 2] {, }]"
}
if {[llength $findings]} {
  append text "; [join $findings {; }]"
} else {
  append text ", otherwise clean apart from the input delay of [join $excused_inputs {, }]"
}
result $mode/$corner/check_setup [expr {![llength $unconstrained] && ![llength $findings]}] $text

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e10} {
    result $mode/$corner/$check 0 "no constrained path"
  } else {
    result $mode/$corner/$check [expr {$worst >= 0}] "WNS [ps $worst] ps, TNS [ps $total] ps"
  }
}

sta::redirect_file_append_begin $report
puts "\n==== worst path of each group, setup"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout input_pin} -digits 1
puts "\n==== worst path of each group, hold"
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout input_pin} -digits 1
puts "\n==== ten worst endpoints, setup"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "\n==== ten worst endpoints, hold"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

# paths across each partition's boundary, into and out of it
foreach partition $partitions {
  foreach {direction filter} {in "direction == input" out "direction == output"} {
    set pins [get_pins -quiet $partition/* -filter $filter]
    foreach {check side} {setup max hold min} {
      set name $mode/$corner/boundary/$partition/$direction/$check
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        result $name 1 "no path"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      result $name [expr {$slack >= 0}] "[format %+.1f $slack] ps $from -> $to"
      sta::redirect_file_append_begin $report
      puts "\n==== $partition $direction, $check"
      report_checks -through $pins -path_delay $side -fields {slew cap fanout input_pin} -digits 1
      sta::redirect_file_end
    }
  }
}

finish
