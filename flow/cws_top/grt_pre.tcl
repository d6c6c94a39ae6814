# cws_top before global routing

# Hold repair after the tree needs more buffers than the resizer's default
# share of 20% of the instances, here as in the clock tree step.
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  repair_timing_helper_stock -max_buffer_percent 40 {*}$args
}
