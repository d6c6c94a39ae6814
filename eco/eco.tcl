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

# The patch
# No tool computes a functional patch, so eco/cone_patch.py takes the fan-in
# cone of every register whose next state the patched synthesis changes
# (pslverr_o and write_q, which share the refusal term), cut wherever one of
# its nets computes what a net of this database already does from the same
# registers and ports, and writes the rest as commands. A first version built the decode by hand at the two
# registers' inputs. It passed the bench on both netlists, but in states of the
# one-hot APB state register that no run reaches (two state bits set) it
# disagreed with the patched synthesis, and equivalence failed on both
# registers. The old cones' gates that then drive nothing are taken out.
set pslverr_flop {u_apb_regs/pslverr_o$_SDFFE_PN0P_}
set write_flop {u_apb_regs/write_q$_SDFFE_PN0P_}
lassign [[db_inst $pslverr_flop] getLocation] x0 y0
lassign [[db_inst $write_flop] getLocation] x1 y1
set target_x [expr {($x0 + $x1) / 2}]
set target_y [expr {($y0 + $y1) / 2}]

set cone_file $::env(OBJECTS_DIR)/apb_eco_cone.tcl
exec python3 $::env(CWS_ECO_DIR)/cone_patch.py --patched $::env(CWS_ECO_SYNTH) --routed $base/6_final.v \
  --module cws_apb_regs --instance u_apb_regs --liberty $::env(PLATFORM_DIR)/lib/NLDM --out $cone_file >@ stdout

# A net of the base that the patch reads is taken from its buffer tree, at
# the copy with a pin nearest the two flops, so that the new wires stay short.
proc nearest_copy {net} {
  set best $net
  set best_distance -1
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $::target_x) + abs($y - $::target_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

set added {}
set touched {}
proc cone_net {source} {
  lassign $source kind ref
  set block [ord::get_db_block]
  if {$kind eq "new"} {
    set name u_apb_regs/unmapped_eco$ref
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  set net [$block findNet $ref]
  if {$net eq "NULL"} {
    utl::error FLW 997 "the patch reads $ref, which the database does not have"
  }
  set copy [nearest_copy $net]
  lappend ::touched $copy
  return $copy
}
proc cone_gate {master name pins} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
    u_apb_regs/unmapped_eco[string range $name [string length u_apb_regs/] end]]
  foreach {pin source} $pins {
    set net [cone_net $source]
    [$cell findITerm $pin] connect $net
    lappend ::touched $net
  }
  $cell setLocation $::target_x $::target_y
  $cell setPlacementStatus PLACED
  lappend ::added $cell
}
proc cone_register {flop net} {
  set pin [[db_inst $flop] findITerm D]
  lappend ::touched [$pin getNet]
  $pin disconnect
  $pin connect [cone_net [list new $net]]
}
source $cone_file

# Dead gates of the old cones
# A gate whose output drives nothing any more goes, and so does its output
# net, back through its inputs while that leaves another gate without a load.
set removed {}
set removed_nets {}
set destroyed {}
set queue [lsort -unique $touched]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net in $destroyed || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || $driver in $added || [[$driver getMaster] isSequential]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    if {$input ne $net} {
      lappend queue $input
      lappend touched $input
    }
  }
  lappend removed [$driver getName]
  lappend removed_nets [$net getName]
  utl::info FLW 998 "[$driver getName] ([[$driver getMaster] getName]) drives nothing and is removed with [$net getName]"
  odb::dbInst_destroy $driver
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  lappend destroyed $net
}
global_connect

# The nets that the ECO routes: those it made and those that gained or lost a pin
set eco_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend eco_nets $net
    }
  }
}
foreach net $touched {
  if {$net ni $destroyed} {
    lappend eco_nets $net
  }
}
set eco_nets [lsort -unique $eco_nets]
set eco_names [lsort [lmap net $eco_nets {$net getName}]]
utl::info FLW 982 "[llength $added] cells added, [llength $removed] removed, [llength $eco_nets] nets to route"
set handle [open $::env(OBJECTS_DIR)/apb_eco_removed.txt w]
puts $handle [join [concat $removed $removed_nets] "\n"]
close $handle

# Placement
# Nearest free sites to the two flops, within 30 um across and 24 um up or
# down, whose M1 and M2 no other net uses once the ECO's own nets have lost
# their wires: every other net keeps its wires,
# and in the first trial the detailed placer's sites, under other nets' M2,
# left 11 shorts at the new cells' pins that no router pass removed.
remove_fillers
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(CWS_ECO_DIR)/place_clear.tcl
place_clear $added $target_x $target_y 30000 24000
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
set names_file $::env(OBJECTS_DIR)/apb_eco_nets.txt
set handle [open $names_file w]
puts $handle [join $eco_names "\n"]
close $handle
set placed $::env(OBJECTS_DIR)/apb_eco_placed.def
write_def $placed
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Route and replay
# The routing session writes its DEF, whose entries for the ECO's nets are
# replayed here into this session's database and written out again: they must
# come out exactly as the router wrote them, patches included.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set routed $::env(OBJECTS_DIR)/apb_eco_routed.def
set replay $::env(OBJECTS_DIR)/apb_eco_wires.tcl
exec env CWS_ECO_PLACED=$placed CWS_ECO_NETS=$names_file CWS_ECO_ROUTED=$routed \
  $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(CWS_ECO_DIR)/route_held.tcl >@ stdout 2>@ stderr
exec python3 $::env(CWS_ECO_DIR)/def_wires.py $routed $names_file $replay >@ stdout

set encoder [odb::new_dbWireEncoder]
proc wire_begin {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net ni $::eco_nets || [$net getWire] ne "NULL"} {
    utl::error FLW 993 "$name: not an unrouted ECO net"
  }
  $::encoder begin [odb::dbWire_create $net]
}
proc wire_end {} { $::encoder end }
proc path {layer type} { $::encoder newPath [[ord::get_db_tech] findLayer $layer] $type }
proc point {x y} { $::encoder addPoint $x $y }
proc point_ext {x y ext} { $::encoder addPoint $x $y $ext }
proc tech_via {name} { $::encoder addTechVia [[ord::get_db_tech] findVia $name] }
proc rect {x0 y0 x1 y1} { $::encoder addRect $x0 $y0 $x1 $y1 }
source $replay
foreach net $eco_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 986 "[$net getName] has no wire after the replay"
  }
}
utl::info FLW 996 "wires of [llength $eco_nets] nets replayed"
set replayed $::env(OBJECTS_DIR)/apb_eco_replayed.def
write_def $replayed
exec python3 $::env(CWS_ECO_DIR)/compare_wires.py --only $routed $replayed $names_file >@ stdout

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
# the nets that the ECO routes or removes may differ
set allowed_file $::env(OBJECTS_DIR)/apb_eco_allowed.txt
set handle [open $allowed_file w]
puts $handle [join [concat $eco_names $removed_nets] "\n"]
close $handle
exec python3 $::env(CWS_ECO_DIR)/compare_wires.py $wires_before $after $allowed_file >@ stdout

write_db $::env(RESULTS_DIR)/6_1_fill.odb
