# After the global-route repairs: the pass-through bus's new repeaters back into the bank row and its
# strips, then the touched nets routed again and the guides written anew

global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/pt_repeaters.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeaters.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# nets that the test modes' hold repairs leave alone (flow/setup_bars.tcl)
source $::env(PROJECT_ROOT)/flow/setup_bars.tcl
write_setup_bars $::env(RESULTS_DIR)/setup_bars_grt.txt
