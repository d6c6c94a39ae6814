# cws_top closing ECO: slew misses of the routed ECO, clock pins included, repaired on its extraction, written as 6_2_route
# The first pass of the ECO judged the nets that it buffered on placement
# estimates, and five buffer inputs of t26's routed ECO read up to 429 ps
# at SS against 320 ps, where Vt swaps of their drivers left 330 to 376 ps.
# This round judges every net on the route's extraction, sizes up the
# drivers of the nets that miss, splits clock leaves whose pins miss the
# clock slew limit, and routes the changed nets again.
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
# Clock-pin slew
# Sign-off holds register clock pins to 60 ps at the typical corner; this
# session times SS, which on t26's route read 1.11 times TT on the same pins
# (72.7 ps against 65.6 ps). Clock pins over 64 ps at SS are gathered by
# leaf here, on the extraction, and each such group moves below.
set clock_slew_limit 64
set clock_misses [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend clock_misses [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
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

# The pins over the clock slew limit leave their leaf for a new buffer of
# the leaf's master at their centre, fed from the leaf's own input net. On
# t26 clkbuf_leaf_15_clk_regs drove registers from x = 124 to 222 um, and
# its eight far ones read 63.6 to 65.6 ps at TT; an SLVT or larger leaf
# buffer gave 64.1 and 63.2 ps, as the wire dominates. Both nets that the
# leaf drove and was fed by are made anew, so that the extraction read below
# leaves them to the estimate.
source $::env(CWS_FLOW_DIR)/cws_top/clock_feed.tcl
set block [ord::get_db_block]
dict for {net_name pins} $clock_misses {
  set net [$block findNet $net_name]
  set leaf [net_driver $net]
  set input [expr {$leaf eq "NULL" ? "NULL" : [clock_input $leaf]}]
  if {$input eq "NULL"} {
    utl::warn FLW 936 "$net_name: no buffer drives it; left"
    continue
  }
  set iterms [lmap name $pins {lindex [sta::sta_to_db_pin [get_pins $name]] 0}]
  lassign [centre $iterms] x y
  set feed [renew_clock_net [$input getNet]]
  set stem [plain_name [$leaf getName]]_split
  set split_net [clock_buffer [[$leaf getMaster] getName] $stem $feed $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $split_net
  }
  renew_clock_net [[$leaf findITerm Y] getNet]
  utl::info FLW 939 [format "%s: %d clock pins over %g ps at SS moved to %s at (%.1f, %.1f) um" \
    [$leaf getName] [llength $iterms] $clock_slew_limit $stem [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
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
