# Functional ECO of cws_top: unmapped APB offsets refused, written as the apb_eco variant's 6_1_fill
source $::env(SCRIPTS_DIR)/util.tcl

# Session: both corners, the partition's views, the functional constraints
# and the base's parasitics, for the base's slack and the written SDC
set base $::env(CWS_ECO_BASE)
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners kit {WC BC} {
  foreach file [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) \
      $::env(CWS_PARTITION_VIEWS)/cws_partition_$corner.lib] {
    read_liberty -corner $corner $file
  }
}
read_db $base/6_final.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}

proc report_eco {stage} {
  utl::info FLW 980 [format "%s: setup WNS %.2f ps at slow; hold WNS %.2f / %.2f ps at slow / fast" \
    $stage [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
}
report_eco "base"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc db_inst {name} { return [sta::sta_to_db_inst [get_cells $name]] }
proc pin_net {inst pin} { return [[[db_inst $inst] findITerm $pin] getNet] }

# Wires of the base
# Every net's wiring is written before the change and compared after it: a
# wire of any net that the ECO does not name, clock and scan nets included,
# that the router moved fails the stage.
set wires_before $::env(OBJECTS_DIR)/apb_eco_before.def
write_def $wires_before

# Sources of the patch
# The word offset comes from apb_paddr[11:2]. Each bit is taken from the net
# of its input buffer tree (buffers only) that has a pin nearest the flops
# that the ECO changes, so that the new wires stay short.
set pslverr_flop {u_apb_regs/pslverr_o$_SDFFE_PN0P_}
set write_flop {u_apb_regs/write_q$_SDFFE_PN0P_}
set pready_flop {u_apb_regs/pready_o$_SDFFE_PN0P_}
set idle_flop {u_apb_regs/state_q[0]$_DFF_P_}
lassign [[db_inst $pslverr_flop] getLocation] x0 y0
lassign [[db_inst $write_flop] getLocation] x1 y1
set target_x [expr {($x0 + $x1) / 2}]
set target_y [expr {($y0 + $y1) / 2}]

proc nearest_copy {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set best ""
  set best_distance 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      if {![$iterm isInputSignal]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $::target_x) + abs($y - $::target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

set word {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  lappend word [nearest_copy "apb_paddr\[$bit\]"]
}
set psel [nearest_copy apb_psel]
lassign $word w0 w1 w2 w3 w4 w5 w6 w7 w8 w9

# The idle state is state_q[0] (one-hot), as in the base's own decode of a
# setup phase. The reset comes from pready's next state, which in the setup
# phase of a plain access is high exactly when the slave is out of reset.
set idle_n [pin_net $idle_flop QN]
set pready_next [pin_net $pready_flop D]
set pslverr_old [pin_net $pslverr_flop D]
set write_old [pin_net $write_flop D]
foreach {name net} [list psel $psel idle_n $idle_n pready_next $pready_next \
    pslverr_next $pslverr_old write_next $write_old] {
  utl::info FLW 981 "$name: [$net getName]"
}
foreach bit {2 3 4 5 6 7 8 9 10 11} net $word {
  utl::info FLW 981 "apb_paddr\[$bit\]: [$net getName]"
}

# Fillers out
remove_fillers

# The patch
# mapped = is_rate || (word <= 9 && word != 3)
#   is_rate = !w9 !w8 !w7 w6 (!w5 || !(w4 | w3 | w2))
#   low     = !w6 !w5 !w4 !(w3 (w2 | w1)) !(!w3 !w2 w1 w0)
# refused = idle && psel && !mapped && pready's next state
# pslverr_o takes refused into its next state, and write_q loses it.
set added {}
set made_nets {}
proc gate {master name inputs} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_ASAP7_75t_R] u_apb_regs/unmapped_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create [ord::get_db_block] u_apb_regs/unmapped_${name}_y]
  [$inst findITerm Y] connect $out
  $inst setLocation $::target_x $::target_y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  lappend ::made_nets $out
  return $out
}

set high [gate OR3x1 high [list A $w9 B $w8 C $w7]]
set middle [gate OR3x1 middle [list A $w4 B $w3 C $w2]]
set rate_tail [gate NAND2x1 rate_tail [list A $w5 B $middle]]
set rate [gate AND2x2 rate [list A $w6 B $rate_tail]]
set not_upper [gate OAI21x1 not_upper [list A1 $w2 A2 $w1 B $w3]]
set clear_32 [gate NOR2x1 clear_32 [list A $w3 B $w2]]
set not_three [gate NAND3x1 not_three [list A $clear_32 B $w1 C $w0]]
set clear_654 [gate NOR3x1 clear_654 [list A $w6 B $w5 C $w4]]
set low [gate AND3x1 low [list A $clear_654 B $not_upper C $not_three]]
set neither [gate NOR2x1 neither [list A $rate B $low]]
set mapped [gate NOR2x1 mapped [list A $high B $neither]]
set no_access [gate NAND2x1 no_access [list A $psel B $pready_next]]
set refused [gate NOR3x1 refused [list A $idle_n B $mapped C $no_access]]
set refused_n [gate INVx1 refused_n [list A $refused]]

set pslverr_next [gate OR2x2 pslverr [list A $pslverr_old B $refused]]
[[db_inst $pslverr_flop] findITerm D] disconnect
[[db_inst $pslverr_flop] findITerm D] connect $pslverr_next
set write_next [gate AND2x2 write [list A $write_old B $refused_n]]
[[db_inst $write_flop] findITerm D] disconnect
[[db_inst $write_flop] findITerm D] connect $write_next
global_connect

# The nets that the ECO routes: those it made and those that gained or lost a pin
set eco_nets [concat $made_nets $word [list $psel $idle_n $pready_next $pslverr_old $write_old]]
set eco_nets [lsort -unique $eco_nets]
set eco_names [lsort [lmap net $eco_nets {$net getName}]]
utl::info FLW 982 "[llength $added] cells added, [llength $eco_nets] nets to route"

# Placement
# Nearest free sites to the two flops, within 12 um across and 8 um up or
# down, whose M1 and M2 no other net uses: every other net keeps its wires,
# and in the first trial the detailed placer's sites, under other nets' M2,
# left 11 shorts at the new cells' pins that no router pass removed.
source $::env(CWS_ECO_DIR)/place_clear.tcl
place_clear $added $target_x $target_y 12000 8000
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 983 [format "%s %s at (%.3f, %.3f) um, %.2f um from the flops" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {abs($x - $target_x) + abs($y - $target_y)}]]]
}

# Routing of the ECO's nets alone
# The detailed router rips up and reroutes neighbours and clock trunks of the
# nets it routes, and in the top's closing ECO its first pass flagged 3,465
# violations all over the die on wires that it had not routed. The ECO's nets
# are therefore routed in a session of their own, read from the placed DEF,
# in which every other signal net is held as a special net (a session read
# from the database stopped with a double free after the route).
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set names_file $::env(OBJECTS_DIR)/apb_eco_nets.txt
set handle [open $names_file w]
puts $handle [join $eco_names "\n"]
close $handle
set placed $::env(OBJECTS_DIR)/apb_eco_placed.def
write_def $placed
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Route and replay
# The routing session writes the ECO's wires as commands, which are replayed
# here into this session's database.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set routed $::env(OBJECTS_DIR)/apb_eco_wires.tcl
exec env CWS_ECO_PLACED=$placed CWS_ECO_NETS=$names_file CWS_ECO_ROUTED=$routed \
  $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(CWS_ECO_DIR)/route_held.tcl >@ stdout 2>@ stderr

set encoder [odb::new_dbWireEncoder]
proc wire_begin {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net ni $::eco_nets || [$net getWire] ne "NULL"} {
    utl::error FLW 993 "$name: not an unrouted ECO net"
  }
  set ::junctions [dict create]
  $::encoder begin [odb::dbWire_create $net]
}
proc wire_end {} { $::encoder end }
proc path {layer type} { $::encoder newPath [[ord::get_db_tech] findLayer $layer] $type }
proc junction {id layer type} {
  $::encoder newPath [dict get $::junctions $id] [[ord::get_db_tech] findLayer $layer] $type
}
proc point {id x y} { dict set ::junctions $id [$::encoder addPoint $x $y] }
proc point_ext {id x y ext} { dict set ::junctions $id [$::encoder addPoint $x $y $ext] }
proc tech_via {id name} { dict set ::junctions $id [$::encoder addTechVia [[ord::get_db_tech] findVia $name]] }
proc shapes {name found} { dict set ::routed_shapes $name $found }
proc iterm {inst pin} { $::encoder addITerm [[[ord::get_db_block] findInst $inst] findITerm $pin] }
proc bterm {name} { $::encoder addBTerm [[ord::get_db_block] findBTerm $name] }
source $::env(CWS_ECO_DIR)/wires.tcl
set routed_shapes [dict create]
source $routed
set patches 0
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 986 "[$net getName] has no wire after the replay"
  }
  set found [dict get $routed_shapes [$net getName]]
  set replayed [wire_shapes $wire]
  foreach shape $replayed {
    if {$shape ni $found} {
      utl::error FLW 994 "[$net getName]: the replay drew a shape that the router did not: $shape"
    }
  }
  set missing {}
  foreach shape $found {
    if {$shape ni $replayed} {
      lappend missing $shape
    }
  }
  if {![llength $missing]} continue
  $encoder append $wire
  foreach shape $missing {
    lassign $shape layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
  }
  $encoder end
  incr patches [llength $missing]
  if {[wire_shapes $wire] ne $found} {
    utl::error FLW 995 "[$net getName]: the replayed wire differs from the router's"
  }
}
utl::info FLW 996 "wires of [llength $eco_nets] nets replayed, $patches patches added"

# Segment ends of the ECO's nets
# As in the closing ECOs, a segment hidden inside a longer one on its layer
# is copied into the wire as a patch, so that the DEF writer keeps its end
# extension in the GDS. The shared procedure walks every net and would patch
# the base's nets a second time, so only the ECO's nets are walked here.
proc keep_segment_ends {nets} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set encoder [odb::new_dbWireEncoder]
  set patched 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set segments {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} {
          lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set hidden {}
    foreach inner $segments {
      lassign $inner layer x0 y0 x1 y1
      foreach outer $segments {
        lassign $outer other u0 v0 u1 v1
        if {$other ne $layer || $outer in $hidden} continue
        if {$u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1
            && ($u0 < $x0 || $v0 < $y0) && ($u1 > $x1 || $v1 > $y1)} {
          lappend hidden $outer
        }
      }
    }
    if {![llength $hidden]} continue
    $encoder append $wire
    foreach segment $hidden {
      lassign $segment layer x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
    $encoder end
    incr patched [llength $hidden]
  }
  utl::info FLW 984 "$patched segment ends of the ECO's nets kept as patches"
}
keep_segment_ends $eco_nets

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Wires of every other net as they were in the base, clock and scan nets included
set after $::env(OBJECTS_DIR)/apb_eco_after.def
write_def $after
exec python3 $::env(CWS_ECO_DIR)/compare_wires.py $wires_before $after $names_file >@ stdout

write_db $::env(RESULTS_DIR)/6_1_fill.odb
