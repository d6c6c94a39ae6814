# cws_top closing ECO: slew misses of the routed ECO repaired on its extraction, written as 6_2_route
# The first pass of the ECO judged the nets that it buffered on placement
# estimates, and five buffer inputs of t26's routed ECO read up to 429 ps
# at SS against 320 ps, where Vt swaps of their drivers left 330 to 376 ps.
# This round judges every net on the route's extraction, repairs only what
# misses it, and routes the changed nets again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

set eco_db $::env(RESULTS_DIR)/6_1_route.odb
source $::env(CWS_FLOW_DIR)/cws_top/eco_session.tcl
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
constraints_again
report_eco "routed"

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [eco_masters]

# Repair on the extraction
# The nets that the repair changes are timed on the placement estimate; 10%
# of the limit is kept for their routes.
repair_design -slew_margin 10
set changed [eco_changed_since $before]
report_eco "after the slew repair"

eco_place_and_global_route $changed 6_eco_slew -allow_congestion
eco_detailed_route 6_eco_slew

# Fill, supplies and the routed database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_keep_segment_ends

write_db $::env(RESULTS_DIR)/6_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_2_route.sdc

eco_extract 6_eco_slew $corners
constraints_again
report_eco "after"
