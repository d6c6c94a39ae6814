# cws_top closing ECO on the routed database, written as the eco variant's 6_1_fill
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

set base $::env(CWS_ECO_BASE)
set eco_db $base/6_final.odb
source $::env(CWS_FLOW_DIR)/cws_top/eco_session.tcl
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}
constraints_again

# Hold endpoints under the margin at either corner
proc hold_endpoints {margin} {
  set pins {}
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {$pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

# Fillers out, incremental global routing on
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [eco_masters]

# Clock trims
# The spine's tree is balanced on the routed wires by Vt swaps, and its delay
# chain set against the partitions (eco_clock.tcl). The repairs below then
# see the new clocks.
set block [ord::get_db_block]
proc db_inst {name} { return [sta::sta_to_db_inst [get_cells $name]] }
proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set trimmed {}
source $::env(CWS_FLOW_DIR)/cws_top/eco_clock.tcl


# Ports that reach a clock gate's enable, timed against the block's mean
# The port budgets are placed against the mean clock arrival of the
# registers. Flat, that mean counts the partitions' registers and lies later
# than the spine's own: m_axis_tready's path to u_collector/u_gate_out came
# 43.3 ps later flat than in the top's own timing at SS in t10 (-40.2 ps flat
# against +3.0 ps). A clock gate is clocked ahead of its registers, so such a
# path is the first to miss. This session times these ports' budgets 60 ps
# tighter (the 43.3 ps and a margin), so that the repairs keep delay off the
# path, and puts the specification's budgets back before the SDC is written.
# Hold buffers on such a path that misses the tighter budget are taken out;
# hold repair then places the delay that its other endpoints need where
# setup allows, nearer those endpoints.
set flat_offset 60
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == ENA"]
set handle [open $::env(SDC_FILE)]
set sdc_text [read $handle]
close $handle
set budgets {}
foreach {line reference budget patterns} [regexp -all -inline -line \
    {^set_input_delay \{\*\}\$(\w+) -max (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $sdc_text] {
  foreach pattern $patterns {
    lappend budgets $pattern $reference $budget
  }
}
set tightened {}
set hold_buffers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set paths [find_timing_paths -from $port -to $gate_enables -path_delay max -group_path_count 1]
  if {![llength $paths]} continue
  set found 0
  foreach {pattern reference budget} $budgets {
    if {[string match $pattern $name]} {
      set found 1
      break
    }
  }
  if {!$found} {
    # the resets, bounded by set_max_delay from the port
    utl::info FLW 969 "$name: reaches a clock gate's enable without an input budget; left as it is"
    continue
  }
  set_input_delay {*}[set ::$reference] -max [expr {$budget + $flat_offset}] $port
  lappend tightened $port $reference $budget
  set path [lindex [find_timing_paths -from $port -to $gate_enables -path_delay max -group_path_count 1] 0]
  utl::info FLW 969 [format "%s: budget %s ps timed as %s ps; slack %.1f ps at %s" $name $budget \
    [expr {$budget + $flat_offset}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  if {[get_property $path slack] >= 0} continue
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [regexp {(^|/)hold\d+$} [get_full_name $cell]]
        && [get_full_name $cell] ni $hold_buffers} {
      lappend hold_buffers [get_full_name $cell]
    }
  }
}
# Each buffer taken out joins its two nets into one made anew (or into the
# port's net), and the cells on that net are routed again. The resizer's own
# buffer removal cannot be used here: incremental global routing then tries
# to join the two nets' routes and stops (GRT-0703).
foreach name $hold_buffers {
  set buffer [db_inst $name]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    utl::warn FLW 972 "$name drives a port; left in"
    continue
  }
  set keep [expr {[llength [$in_net getBTerms]] ? $in_net : [odb::dbNet_create $block ${name}_joined]}]
  set moved {}
  foreach net [list $in_net $out_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend moved $iterm
      }
    }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $moved {
    if {[$iterm getNet] ne $keep} {
      $iterm disconnect
      $iterm connect $keep
    }
    if {[$iterm getInst] ni $trimmed} {
      lappend trimmed [$iterm getInst]
    }
  }
  foreach net [list $in_net $out_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ne $keep} {
      odb::dbNet_destroy $net
    }
  }
}
if {[llength $hold_buffers]} {
  utl::info FLW 970 "hold buffers taken out: [join $hold_buffers {, }]"
}

# Late port registers
# A port register's clock may lie at most 5% of the period (44.6 ps) from
# the mean arrival of the clk registers. In t23, eight s_axis_tdata registers
# at the die's west edge hung on a leaf of the input gate's tree one repeater
# deeper than its other leaves, 45.4 ps after the mean at SS. A port register
# more than 38 ps after the mean gets its leaf buffer, and the repeaters that
# feed only that leaf, swapped to the SLVT cell of the same size, which keeps
# the footprint and the pins, so that no wire changes. The hold repair below
# sees the earlier clock.
set port_skew_trim 38
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "lib_pin_name == CLK"] {
  if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set port_flops {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  if {[get_full_name $port] in {scan_en scan_mode rst_n presetn}} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
  }
}
set swapped {}
foreach name [lsort -unique $port_flops] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {![llength $clock_pin] || [get_full_name [get_property $clock_pin clocks]] ne "clk"} continue
  set late [expr {[get_property $clock_pin arrival_max_rise] - $mean_arrival}]
  if {$late <= $port_skew_trim} continue
  utl::info FLW 975 [format "%s: %.1f ps after the mean clk arrival of %.1f ps at slow" $name $late $mean_arrival]
  set stage [clock_driver [db_inst $name]]
  while {$stage ne "NULL" && [[$stage getMaster] getName] ne "" && [$stage findITerm A] ne "NULL"} {
    set master [[$stage getMaster] getName]
    if {[$stage getName] ni $swapped && [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} fast_master]} {
      set fast [[ord::get_db] findMaster $fast_master]
      if {$fast ne "NULL" && $master ne $fast_master} {
        $stage swapMaster $fast
        lappend swapped [$stage getName]
        # same footprint and pins: not legalised, its nets keep their wires
        dict set before [$stage getName] $fast_master
        utl::info FLW 976 "[$stage getName]: $master -> $fast_master"
      }
    }
    # go up only while the stage above drives this stage alone
    set in_net [[$stage findITerm A] getNet]
    set above NULL
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} { set above [$iterm getInst] }
    }
    if {$above eq "NULL" || [llength [$in_net getITerms]] != 2 || [$above findITerm A] eq "NULL"} break
    set stage $above
  }
}

# Parasitics
# A net that the ECO changes loses its extracted parasitics, and was then
# timed without its wire: u_codebook/_450_ drove wedge_mask[80] with 332 ps
# at SS after t10's ECO, where the session had seen no violation. An
# estimate from placement is made and the extraction read over it again, so
# that the nets made anew above keep their estimate, and each net that the
# repairs change is estimated again from its pins' locations.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}
constraints_again
foreach {port reference budget} $tightened {
  set_input_delay {*}[set ::$reference] -max [expr {$budget + $flat_offset}] $port
}
report_eco "after the clock trims"
proc report_clock_range {stage} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "lib_pin_name == CLK"] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  utl::info FLW 971 [format "%s: %d clk register pins, arrival %.1f (%s) to %.1f ps (%s) at slow" $stage \
    [llength $arrivals] {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
}
report_clock_range "after the clock trims"
report_spine_clock "after the clock trims"
foreach name {u_core_reset_sync/stage_q[1]$_DFF_PN0_/CLK u_sequencer/cand[1]$_SDFFE_PN0P_/CLK
    u_sequencer/remaining_o[9]$_DFFE_PP_/CLK} {
  utl::info FLW 965 [format "%s: arrival %.1f ps at slow after the clock trims" $name \
    [get_property [get_pins $name] arrival_max_rise]]
}


# Slew, the partition pins' limit included, then setup and hold
# The detailed router reroutes nets beside the changed ones, and a long net
# can come out longer than it was: search_cand[4] (INVx1, 100 um) went from
# 269 ps to 340 ps at SS in t12. The first pass therefore keeps 20% below the
# limit on the extracted nets.
repair_design -slew_margin 20
# Output ports: the resizer does not judge a port's own slew (apb_prdata[12]
# stayed at 320.6 ps in t10 and t12). A port over 85% of the limit gets its
# driver two sizes up.
# (The port's slew_max property gives the falling slew only, 264 ps against
# 320.6 ps rising at apb_prdata[12] in t12, so both edges are read.)
foreach port [all_outputs] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {$slew < 0.85 * 320} continue
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set bigger [expr {$driver eq "" ? "" : [eco_bigger_buffer $driver 2]}]
  if {$bigger eq ""} {
    utl::warn FLW 973 [format "%s: %.1f ps, driver not a buffer of the list; left" [get_full_name $port] $slew]
    continue
  }
  set old [[$driver getMaster] getName]
  replace_cell [get_cells [$driver getName]] $bigger
  utl::info FLW 974 [format "%s: %.1f ps; %s %s -> %s" [get_full_name $port] $slew [$driver getName] $old $bigger]
}
# The resizer's own buffer removal would stop incremental global routing
# (GRT-0703, as in t25's first session), so setup repair leaves buffers in.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Endpoints that hold repair leaves
# The resizer stops on a few endpoints (RSZ-0064). Each gets a buffer ahead
# of its pin, round by round, while the setup slack of every path through
# the pin allows it. An asynchronous reset pin also starts paths through its
# flop's clear arc: three buffers on u_spine_reset_sync/stage_q[1]/RESETN,
# whose own recovery check had 689 ps to spare, put the spine's reset tree
# 60 ps over the period in t26.
set block [ord::get_db_block]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach name [hold_endpoints $hold_margin] {
    set pin [get_pins $name]
    # one path a group: the recovery check's and those through the clear arc
    set setup [lmap path [find_timing_paths -through $pin -path_delay max -scenes slow] {get_property $path slack}]
    if {![llength $setup] || [tcl::mathfunc::min {*}$setup] < 50} continue
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x y
    set stem eco_hold_${round}_$added
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $stem -net_name ${stem}_net
    incr added
  }
  utl::info FLW 963 "hold round $round: $added endpoints given a buffer"
  if {!$added} break
}
# The hold buffers load some nets that the first pass had repaired. The nets
# changed here are timed on the placement estimate, which the routed wires
# exceed: wedge_mask[80] read 275.5 ps on the estimate and 328.9 ps on t10's
# extraction. This pass keeps 15% below the limit, so that a changed net
# stays under 320 ps when routed.
repair_design -slew_margin 15

# The specification's budgets back, for the report and the written SDC
foreach {port reference budget} $tightened {
  set_input_delay {*}[set ::$reference] -max $budget $port
}

# Legalisation and global routing. The detailed route runs in sessions of
# its own (eco_route.tcl), so that it can start again afresh.
eco_place_and_global_route [lsort -unique [concat [eco_changed_since $before] $trimmed]] 6_eco -allow_congestion
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
report_eco "before the detailed route"
