# cws_top closing ECO: slew misses of the routed ECO repaired on its extraction, written as 6_2_route
# The first pass of the ECO judged the nets that it buffered on placement
# estimates, and five buffer inputs of t26's routed ECO read up to 429 ps
# at SS against 320 ps, where Vt swaps of their drivers left 330 to 376 ps.
# This round judges every net on the route's extraction, sizes up the
# drivers of the nets that miss, and routes the changed cells' nets again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

set eco_db $::env(RESULTS_DIR)/6_1_route.odb
source $::env(CWS_FLOW_DIR)/cws_top/eco_session.tcl

# The incremental route is started ahead of the estimate, as in the first
# pass: the other order stops the repair (EST-0104).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [eco_masters]
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
constraints_again
report_eco "routed"

# Drivers sized up, or long wires split, on the extraction
# The resizer's repair_design judges each net on its own estimate, and on
# t26's route it found the nine misses and changed nothing. The driver of
# each pin over 90% of the limit on the extraction therefore goes two sizes
# up, as the first pass does for the output ports. Where the pin is more
# than 15% over the limit, the wire's own resistance dominates: two sizes
# up and an SLVT driver took wire18164/A only from 429 to 335 ps at SS, over
# a net of 33 fF where the straight line is 54 um. Such a pin gets a buffer
# of its driver's flavour halfway along the line instead.
set slew_limit 320
set misses {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 0.9 * $slew_limit} {
    lappend misses [get_full_name $pin] $slew
  }
}
# Each edit needs the estimate's state, brought up to date (insert_buffer
# stops with EST-0104 on the extraction's, and after a resize); the
# extraction is read again after them.
set split 0
foreach {name slew} $misses {
  estimate_parasitics -placement
  set pin [get_pins $name]
  set source ""
  foreach output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set source $output
  }
  set driver [expr {$source eq "" ? "" : [sta::sta_to_db_inst [get_cells -of_objects $source]]}]
  set bigger [expr {$driver eq "" ? "" : [eco_bigger_buffer $driver 2]}]
  if {$bigger eq ""} {
    utl::warn FLW 937 [format "%s: %.1f ps, driver not a buffer of the list; left" $name $slew]
    continue
  }
  set old [[$driver getMaster] getName]
  if {$slew > 1.15 * $slew_limit} {
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x1 y1
    lassign [[lindex [sta::sta_to_db_pin $source] 0] getAvgXY] found x0 y0
    regexp {_ASAP7_75t_(\w+)$} $old -> vt
    set stem eco_slew_$split
    insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_$vt \
      -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name $stem -net_name ${stem}_net
    incr split
    utl::info FLW 938 [format "%s: %.1f ps; %s inserted halfway from %s" $name $slew $stem [$driver getName]]
    continue
  }
  replace_cell [get_cells [$driver getName]] $bigger
  utl::info FLW 938 [format "%s: %.1f ps; %s %s -> %s" $name $slew [$driver getName] $old $bigger]
}
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
constraints_again
set changed [eco_changed_since $before]
report_eco "after the slew repair"

eco_place_and_global_route $changed 6_eco_slew -allow_congestion
eco_detailed_route 6_eco_slew

# Fill, supplies and the routed database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_keep_segment_ends

write_db $::env(RESULTS_DIR)/6_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_2_route.sdc

eco_extract 6_eco_slew $corners
constraints_again
report_eco "after"
