# ECO procedures on a routed database: snapshots, legalisation, incremental routing,
# extraction and the DEF writer's segment ends

# Snapshots of the instances, so that each round knows what it added or resized
proc eco_masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc eco_changed_since {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# A buffer's master some sizes up, in its own flavour, or "" for a cell
# that is not a buffer of the list
set eco_buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
proc eco_bigger_buffer {inst steps} {
  if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]
      || [lsearch $::eco_buffer_sizes $size] < 0} {
    return ""
  }
  set index [expr {min([lsearch $::eco_buffer_sizes $size] + $steps, [llength $::eco_buffer_sizes] - 1)}]
  return [lindex $::eco_buffer_sizes $index]_ASAP7_75t_$vt
}

# Legalises the changed cells with every other cell locked, then routes their
# nets again. The global router must have been started incrementally before
# the edits.
proc eco_place_and_route {changed stem} {
  eco_place_and_global_route $changed $stem
  eco_detailed_route $stem
}

# On the top the incremental end stopped on congestion (GRT-0232) with about
# 200 cells changed (t26), and the same edits, let through once, then routed
# in detail with no violation. Only the changed nets are routed in detail,
# over the untouched wires of the rest, so the top passes -allow_congestion
# here; the detailed route's violation count is the judge.
proc eco_place_and_global_route {changed stem {grt_args {}}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 961 "$stem: [llength $changed] cells legalised, [llength $nets] nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt {*}$grt_args
}

# The router can stop on a pin of an untouched instance that has no access
# point (DRT-1231), when a later pass rips up a net of that instance. The
# wires of that instance's nets are then taken out too and the route is run
# again, at most three times. The pin is read from the session's log, since
# the error carries only its code.
proc eco_detailed_route {stem} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {[eco_route_attempt $stem] eq ""} {
      return
    }
  }
  error "$stem: detailed routing stopped on DRT-1231 three times"
}

# A second detailed_route in one session starts from the first one's
# unfinished routes: in t23's ECO it ended at 870 violations through 64
# passes, the count at which the first attempt had stopped. This form
# writes the database with the instance's wires taken out to ODB, marks it
# for another attempt in a new session, and stops.
proc eco_detailed_route_fresh {stem odb} {
  file delete $odb.retry
  set inst [eco_route_attempt $stem]
  if {$inst eq ""} {
    return
  }
  write_db $odb
  close [open $odb.retry w]
  error "$stem: DRT-1231 on [$inst getName]; its nets' wires are taken out in $odb for a new session"
}

# One detailed route: an empty result when it ends, or the instance of the
# pin without access, whose nets' wires it has taken out.
proc eco_route_attempt {stem} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    return ""
  }
  if {![string match *DRT-1231* $message]
      || ![info exists ::env(LOG_DIR)] || ![info exists ::env(RUN_LOG_NAME_STEM)]} {
    error $message
  }
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log]} {
    error $message
  }
  set handle [open $log]
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins]} {
    error $message
  }
  set pin [lindex $pins end]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error $message
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 964 "$stem: $pin had no access point; the nets of [$inst getName] are routed again"
  return $inst
}

# Parasitics of the routed result at every corner. Extraction drops the
# router's patches from the wires, so a database is written before it, never
# after.
proc eco_extract {stem corners} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$stem.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$stem.spef
  }
}

# The DEF writer draws each wire path as one polygon. Where the router ends a
# path with a stub shorter than the wire is wide, the end extension of the
# segment before it is lost in the GDS, so such segments are copied into the
# wire as patches, which DEF keeps as rectangles.
proc eco_keep_segment_ends {} {
  set tech [ord::get_db_tech]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set encoder [odb::new_dbWireEncoder]
  set patched 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    set segments {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} {
          lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
    $encoder end
    incr patched [llength $hidden]
  }
  utl::info FLW 962 "$patched segment ends kept as patches"
}
