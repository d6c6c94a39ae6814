# cws_partition before global routing

# Write data for the two source SRAMs reaches both of them, and they stand
# back to back with their pins facing out, so those nets cross the SRAMs on
# M5 and M6. Repair then puts repeaters on the crossing, over an SRAM, up to
# 48 um from the nearest row, beyond the legaliser's usual reach of 27 um.
# The legaliser is given 60 um for the rest of this step.
rename detailed_placement detailed_placement_within_reach
proc detailed_placement {args} {
  detailed_placement_within_reach -max_displacement {60 60} {*}$args
}
