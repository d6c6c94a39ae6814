# Functional ECO of cws_top: the placed DEF with the ECO's routed nets spliced
# in, finished as the variant's 6_1_fill
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CWS_ECO_SPLICED)
set block [ord::get_db_block]
set handle [open $::env(CWS_ECO_NETS)]
set eco_nets [lmap name [split [string trim [read $handle]] "\n"] {$block findNet $name}]
close $handle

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
# A DEF carries no connection rules, so the grid's are given again.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Wires of every other net as they were in the base, clock and scan nets included
set after $::env(OBJECTS_DIR)/apb_eco_after.def
write_def $after
exec python3 $::env(CWS_ECO_DIR)/compare_wires.py $::env(CWS_ECO_BEFORE) $after $::env(CWS_ECO_NETS) >@ stdout

write_db $::env(RESULTS_DIR)/6_1_fill.odb
