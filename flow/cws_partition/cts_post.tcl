# cws_partition after the clock tree: SRAM clocks, budgets on the tree, repair
source $::env(CWS_FLOW_DIR)/lib/clock.tcl
source $::env(CWS_FLOW_DIR)/lib/checks.tcl
source $::env(CWS_FLOW_DIR)/lib/report.tcl

attach_macro_clocks BUFx4f_ASAP7_75t_L

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(CWS_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

global_connect
check_legal_placement
check_supplies
check_vt_share SL 0.35

report_stage_timing 4_cts
report_clock_skew -digits 1
