# SLVT share of the standard cells at each level, from final databases or netlists.
# PARTITION=6_final.v|odb TOP=6_final.v|odb openroad -no_init -exit scripts/slvt_share.tcl

set limit 35.0

# A database is counted in an openroad session of its own, since one session holds one database.
if {[info exists ::env(SLVT_ODB)]} {
  read_db $::env(SLVT_ODB)
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  dict for {master count} $counts {
    puts "MASTER $master $count"
  }
  exit 0
}

proc standard_cell {master} {
  return [expr {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}]
}

# masters of a hierarchical netlist, each counted once for every instance of its module
proc netlist_masters {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  set cells [dict create]
  set module ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+(\\\S+|\S+?)\s*[(;]} $line -> name]} {
      set module $name
      dict set cells $module [dict create]
      continue
    }
    if {$module eq "" || ![regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master instance]} continue
    if {$master in $keywords} continue
    set inner [dict get $cells $module]
    dict incr inner $master
    dict set cells $module $inner
  }
  set used {}
  dict for {module inner} $cells {
    foreach master [dict keys $inner] {
      if {[dict exists $cells $master]} { lappend used $master }
    }
  }
  set tops {}
  foreach module [dict keys $cells] {
    if {$module ni $used} { lappend tops $module }
  }
  if {[llength $tops] != 1} {
    error "$path has [llength $tops] top modules: [lrange $tops 0 3]"
  }
  return [flatten $cells [lindex $tops 0]]
}

proc flatten {cells module} {
  set result [dict create]
  dict for {master count} [dict get $cells $module] {
    if {[dict exists $cells $master] && [dict size [dict get $cells $master]]} {
      dict for {leaf leaf_count} [flatten $cells $master] {
        dict incr result $leaf [expr {$count * $leaf_count}]
      }
    } else {
      dict incr result $master $count
    }
  }
  return $result
}

proc database_masters {path} {
  set script [file normalize [info script]]
  set output [exec env SLVT_ODB=$path openroad -no_init -no_splash -exit $script 2>@1]
  set result [dict create]
  foreach {-> master count} [regexp -all -inline -line {^MASTER (\S+) (\d+)$} $output] {
    dict set result $master $count
  }
  if {![dict size $result]} {
    error "no instance read from $path"
  }
  return $result
}

proc masters {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  if {[string match *.odb $path]} {
    return [database_masters $path]
  }
  return [netlist_masters $path]
}

# {standard cells, SLVT cells, instances of master}
proc census {masters {block ""}} {
  set cells 0
  set slvt 0
  set blocks 0
  dict for {master count} $masters {
    if {[standard_cell $master]} {
      incr cells $count
      if {[string match *_ASAP7_75t_SL $master]} { incr slvt $count }
    } elseif {$master eq $block} {
      incr blocks $count
    }
  }
  return [list $cells $slvt $blocks]
}

set failures {}
proc judge {name cells slvt} {
  global limit failures
  if {$cells == 0} {
    puts "FAIL  $name: no standard cells found"
    lappend failures "$name has no standard cells"
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  set ok [expr {$share <= $limit}]
  puts [format "%s  %s: %d of %d standard cells SLVT, %.1f%% (at most %.0f%%)" \
    [expr {$ok ? "pass" : "FAIL"}] $name $slvt $cells $share $limit]
  if {!$ok} {
    lappend failures [format "%s %.1f%%" $name $share]
  }
}

if {[catch {
  if {![info exists ::env(PARTITION)] && ![info exists ::env(TOP)]} {
    error "give PARTITION and TOP"
  }
  if {[info exists ::env(PARTITION)]} {
    lassign [census [masters $::env(PARTITION)]] partition_cells partition_slvt
    judge cws_partition $partition_cells $partition_slvt
  }
  if {[info exists ::env(TOP)]} {
    if {![info exists partition_cells]} {
      error "the whole needs the partition: give PARTITION too"
    }
    lassign [census [masters $::env(TOP)] cws_partition] top_cells top_slvt copies
    judge "cws_top own" $top_cells $top_slvt
    if {$copies != 4} {
      error "the top holds $copies cws_partition instances, planned 4"
    }
    judge "cws_top whole (top + $copies x partition)" \
      [expr {$top_cells + $copies * $partition_cells}] [expr {$top_slvt + $copies * $partition_slvt}]
  }
} message]} {
  puts "FAIL slvt_share: $message"
  exit 1
}

if {[llength $failures]} {
  puts "FAIL slvt_share: [join $failures {, }] over $limit%"
  exit 1
}
puts "PASS slvt_share"
