# cws_partition floorplan: monitor keep-out, bank SRAMs, pins
source $::env(CWS_FLOW_DIR)/lib/floorplan.tcl
source $::env(CWS_FLOW_DIR)/lib/checks.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_urx [um [$die xMax]]
set core_llx [um [$core xMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# Monitor keep-out
# The chip's droop and process monitor sits in the south-west corner of the
# pin edge: no cells, no wiring on M1 to M4 and no pins in 8 x 8 um.
set keepout {0 0 8 8}
add_keepout $keepout {M1 M2 M3 M4}

# Bank SRAMs
#
# cws_bank_store's gen_bank[b].gen_plane[p], with planes 0 and 1 the
# predictions and plane 2 the source. Each SRAM has all its pins on its west
# edge (R0), read data in the lowest 12.3 um, so MY turns them east.
#   bank 0 predictions: west column, pins east, prediction 0 below 1
#   bank 1 predictions: east column, pins west, prediction 0 below 1
#   sources: back to back in the north middle, bank 0 pins west, bank 1 east
# Every SRAM is flush with the core edge, so no short row is left beside one.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {gen_bank\\?\[(\d)\\?\]\.gen_plane\\?\[(\d)\\?\]} [$inst getName] -> bank plane]} {
    utl::error FLW 961 "SRAM [$inst getName] outside the bank store"
  }
  dict set srams $bank,$plane $inst
}
if {[dict size $srams] != 6} {
  utl::error FLW 962 "[dict size $srams] bank SRAMs found, 6 expected"
}

set master [[dict get $srams 0,0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
# The stacked SRAMs stand one placement step (2.16 um) apart. Abutted, the
# lowest read-data pin of the upper one lay within M4 spacing of the lower
# one's obstruction, a marker no router can clear.
set upper [expr {$core_ury - $sram_height}]
set lower [expr {$upper - $sram_height - 2.16}]
set middle [expr {0.054 * round(($core_llx + $core_urx) / 2 / 0.054)}]

place_fixed [dict get $srams 0,0] $core_llx $lower MY
place_fixed [dict get $srams 0,1] $core_llx $upper MY
place_fixed [dict get $srams 1,0] [expr {$core_urx - $sram_width}] $lower R0
place_fixed [dict get $srams 1,1] [expr {$core_urx - $sram_width}] $upper R0
place_fixed [dict get $srams 0,2] [expr {$middle - $sram_width}] $upper R0
place_fixed [dict get $srams 1,2] $middle $upper MY

check_macros {R0 MY}

# Pins
#
# All on the south edge on M5, facing the top's spine, west to east:
#   scan_*                  packed, next to the keep-out
#   load_* control and load_data[127:0], spread
#   search_*, clk, rst_n, wedge_mask, packed about the middle
#   load_data[255:128], spread
#   result_*                packed at the east end
# Packed groups use 0.384 um (eight M5 tracks).
set pitch 0.384
set gap 2.0
set west [expr {[lindex $keepout 2] + 1.0}]
set east [expr {$die_urx - 1.0}]

set scan [concat [ports_matching scan_en] [ports_matching scan_in*] [ports_matching scan_out*]]
set load_west [concat [ports_matching load_valid] [ports_matching load_bank] \
  [ports_matching load_plane*] [ports_matching load_addr*] [ports_matching load_weight*] \
  [lrange [ports_matching load_data*] 0 127]]
set load_east [lrange [ports_matching load_data*] 128 end]
set centre [concat [ports_matching search_*] [ports_matching clk] [ports_matching rst_n] \
  [ports_matching wedge_mask*]]
set result [ports_matching result_*]

set centre_from [expr {$die_urx / 2 - [llength $centre] * $pitch / 2}]
set result_from [expr {$east - [llength $result] * $pitch}]

set scan_to [place_south_pins $scan M5 $west {} $pitch]
set centre_to [place_south_pins $centre M5 $centre_from {} $pitch]
place_south_pins $result M5 $result_from {} $pitch
place_south_pins $load_west M5 [expr {$scan_to + $gap}] [expr {$centre_from - $gap}]
place_south_pins $load_east M5 [expr {$centre_to + $gap}] [expr {$result_from - $gap}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 963 "pin [$bterm getName] has no place"
  }
  incr placed
}
utl::info FLW 964 "$placed pins placed"
