# cws_top closing ECO: detailed route of the ECO's database, then fill, written as 6_1_route
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

set eco_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
source $::env(CWS_FLOW_DIR)/cws_top/eco_session.tcl

eco_detailed_route_fresh 6_eco $eco_db

# Fill, supplies and the routed database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_keep_segment_ends

write_db $::env(RESULTS_DIR)/6_1_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_route.sdc

eco_extract 6_eco $corners
constraints_again
report_eco "after"
