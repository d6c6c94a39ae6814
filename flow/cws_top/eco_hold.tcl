# cws_top closing ECO: last hold misses of the routed ECO mended by Vt swaps, no routing
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

set eco_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(CWS_FLOW_DIR)/cws_top/eco_session.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
report_eco "routed"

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
set hold_target 4
set swap_setup_floor 1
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
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 200 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend ends [get_full_name [get_property $path endpoint]] $pins
  }
  if {![llength $ends]} break
  set changed 0
  foreach {end pins} $ends {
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
      if {$setup < $swap_setup_floor} {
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
  if {!$changed} break
}
utl::info FLW 978 "[llength [lsort -unique $swapped]] cells swapped to a slower flavour, [llength $refused] refused for setup"
report_eco "after the Vt swaps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
