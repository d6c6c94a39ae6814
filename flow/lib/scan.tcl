# Scan flop swap

# Replaces every DFFHQN flop by the SDFH flop of the same drive and Vt, with SE
# on the scan enable and SI tied low until the chains are stitched. The kit
# has no scan_replace, and swapMaster refuses masters with other pins, so
# each flop is rebuilt under its own name. Instances matching a pattern in
# skip (reset synchronisers) are left alone, and any other flop left over
# stops the flow.
proc swap_scan_flops {scan_enable {skip {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable [$block findNet $scan_enable]
  if {$enable eq "NULL"} {
    utl::error FLW 920 "no net $scan_enable"
  }

  # One tie cell here; the floorplan's repair_tie_fanout gives every SI its own.
  set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
  set tie_net [odb::dbNet_create $block scan_tie_lo]
  set tie [odb::dbInst_create $block $tie_master scan_tie_lo_cell]
  [$tie findITerm $tie_port] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 921 "no scan twin for $master"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match {ICG*} [$master getName]] || [string match {SDFH*} [$master getName]]} continue
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {!$skipped} { lappend left "$name ([$master getName])" }
  }
  if {[llength $left]} {
    utl::error FLW 922 "[llength $left] flops without a scan twin, first [lindex $left 0]"
  }
  if {$swapped == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 923 "$swapped flops swapped for scan flops"
  return $swapped
}

# Clock port of a flop

# Follows the CLK net back through clock gates, buffers and inverters to the
# top-level port that drives it, or returns "" when it ends elsewhere.
proc clock_source_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      ICG*    { set pin CLK }
      BUF*    { set pin A }
      INV*    { set pin A }
      CKINV*  { set pin A }
      default { return "" }
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  return ""
}

# Chain stitching

# Puts the scan flops of one clock into as many chains as there are port
# pairs. The flops are cut into vertical stripes of equal count, one a chain,
# and each stripe is walked in rows of 5.4 um (four cell rows), alternating
# east and west, so that each QN-to-SI hop is short. Each chain starts on its
# scan_in port and ends on its scan_out port, whose tie-low driver is removed.
# A chain never ends on a flop whose name matches one of the avoid regular
# expressions (first stages of synchronisers): such a flop swaps places with
# the one before it.
proc stitch_scan_chains {flops in_ports out_ports {avoid {}}} {
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  if {$chains != [llength $out_ports] || $chains == 0} {
    utl::error FLW 930 "scan ports do not pair: [llength $in_ports] in, [llength $out_ports] out"
  }
  if {[llength $flops] < $chains} {
    utl::error FLW 931 "[llength $flops] flops for $chains chains"
  }

  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend located [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set located [lsort -real -index 1 $located]

  set total [llength $located]
  set row 5.4
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]

    set keyed {}
    foreach entry [lrange $located $first $last] {
      lassign $entry inst x y
      set band [expr {int($y / $row)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $key]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }

    set tail [lindex $order end]
    foreach pattern $avoid {
      if {[regexp $pattern [$tail getName]]} {
        set order [lreplace $order end-1 end $tail [lindex $order end-1]]
        break
      }
    }

    set in_bterm [$block findBTerm [lindex $in_ports $chain]]
    set out_bterm [$block findBTerm [lindex $out_ports $chain]]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      utl::error FLW 932 "no port [lindex $in_ports $chain] or [lindex $out_ports $chain]"
    }

    set source [$in_bterm getNet]
    foreach inst $order {
      connect_scan_input $inst $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $source
      }
    }

    set old [$out_bterm getNet]
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIELO* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      } else {
        utl::error FLW 933 "[$out_bterm getName] is driven by [$tie getName]"
      }
    }
    $out_bterm connect $source
    odb::dbNet_destroy $old

    utl::info FLW 934 [format "chain %s -> %s: %d flops" \
      [$in_bterm getName] [$out_bterm getName] [llength $order]]
  }
}

# Moves one flop's SI from its tie cell to a chain net, and removes the tie
# cell when nothing else reads it.
proc connect_scan_input {inst net} {
  set si [$inst findITerm SI]
  set old [$si getNet]
  $si disconnect
  $si connect $net
  if {$old eq "NULL" || $old eq $net} return
  set readers 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} { incr readers }
  }
  if {$readers == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $old
  }
}
