# cws_top closing ECO: detailed route of the ECO's database, then fill and the variant's 6_1_fill
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CWS_FLOW_DIR)/lib/eco.tcl

set eco_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
source $::env(CWS_FLOW_DIR)/cws_top/eco_session.tcl

eco_detailed_route_fresh 6_eco $eco_db

# Fill, supplies and the variant's 6_1_fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_keep_segment_ends

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

eco_extract 6_eco $corners
constraints_again
report_eco "after"
