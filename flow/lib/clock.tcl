# Clock tree helpers

# The tree builder puts macros on a tree of their own and balances it apart
# from the registers, so an SRAM can be clocked well before the registers
# that feed it and take its data. We take the SRAMs' clock pins off the net
# before the tree is built. Afterwards each SRAM gets a clock buffer of its
# own at its pin, driven from the input net of the nearest clock gate. The
# registers behind that gate see the gate and two or three tree levels
# more, so the SRAM is clocked somewhat early, which its read path welcomes,
# and its pin is driven from close by, for a sharp edge.
proc detach_macro_clocks {master pin} {
  global cws_detached_clocks
  set cws_detached_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 980 "[$inst getName]/$pin is not connected"
    }
    lappend cws_detached_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 981 "[llength $cws_detached_clocks] $master clock pins taken off the clock net"
}

proc attach_macro_clocks {buffer_master} {
  global cws_detached_clocks
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  foreach entry $cws_detached_clocks {
    lassign $entry iterm root
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach gate $gates {
      set net [[$gate findITerm CLK] getNet]
      if {$net eq "NULL" || [clock_root_of $net] ne $root} continue
      lassign [[$gate findITerm CLK] getAvgXY] found gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $gate
      }
    }
    if {$best eq ""} {
      utl::error FLW 982 "no clock gate on $root for [$macro getName]"
    }

    set name "[$macro getName]_clock"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} { $pin connect [[$best findITerm CLK] getNet] }
      if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 983 [format "%s clocked by %s, beside %s's feed (%.1f um away)" \
      [$macro getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# The port that a clock net comes from, up the buffer chain, or "".
proc clock_root_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $name] && ![string match *INV* $name]} { return "" }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
