# Hold repair in one mode, in a session of its own: each test mode on the clock-tree database, then at
# global route each test mode again and func last
#
# In capture and shift, clk reaches the register port through the clock mux, and the paths between
# the register port and the core are timed only there: the functional constraints leave them to the
# register crossing. The flow's own repairs work in func alone, so we repair hold here with each test
# mode's constraints. A session holds one mode because the port budgets are set with reference
# pins, which OpenSTA cannot unset.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(TEST_HOLD_MODE)
set stage $::env(TEST_HOLD_STAGE)
set database [dict get {cts 4_cts.odb grt 5_1_grt.odb} $stage]
read_db $::env(RESULTS_DIR)/$database
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the stage, then the constraints
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read. Read before the global-route parasitics, the pick moved every port path by 6.9 ps at
# FF against sign-off's on r17 (run record r18). The placement estimate needs the clocks for its clock
# wires, so at the tree stage the constraints come first.
if {$stage eq "grt"} {
  source $::env(PROJECT_ROOT)/flow/grt_pre.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}_$mode.rpt
  estimate_parasitics -global_routing
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc worst {side} {
  set figures {}
  foreach scene {slow typical fast} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
    lappend figures [expr {$path eq "" ? "none" : [format "%.2f" [sta::time_sta_ui [$path slack]]]}]
  }
  return [join $figures " / "]
}

utl::info FLW 937 "$stage $mode before repair: hold [worst min] ps, setup [worst max] ps (SS / TT / FF)"

# The test modes share most paths with func, so their margin is func's. A larger one at the tree
# stage (25 ps) put 10,127 buffers on paths that func had left between 15 and 25 ps. Func comes last
# at global route and repairs setup too, since the test modes' buffers sit on its paths as well.
# The kit's hold cells serve func alone. A test-mode session checks setup at 100 MHz, so it would put a
# hold cell of about 100 ps at SS on a path that func needs. For the same reason it keeps off the nets
# that the stage's func repair barred (flow/setup_bars.tcl): in r27e the capture session's buffers took
# func setup at SS from +29.43 to -0.29 ps on out_ready.
source $::env(PROJECT_ROOT)/flow/setup_bars.tcl
if {$mode eq "func"} {
  repair_timing_helper -setup
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing_helper -hold -setup_margin $::env(HOLD_SETUP_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
} else {
  set barred [apply_setup_bars $::env(RESULTS_DIR)/setup_bars_$stage.txt]
  repair_timing_helper -hold -max_buffer_percent 35
  release_setup_bars $barred
}
report_hold_left $::env(HOLD_SLACK_MARGIN) {slow typical fast}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {$stage eq "grt"} {
  global_route -start_incremental
}

# hold buffers on the pass-through bus back into the bank row and its strips
source $::env(PROJECT_ROOT)/flow/pt_repeaters.tcl

detailed_placement
check_placement -verbose
if {$stage eq "grt"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}_${mode}_repair.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
} else {
  estimate_parasitics -placement
}
# The resizer's own count of hold buffers restarts whenever it takes some back, so we count them in the
# database.
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 938 "$stage $mode after repair: hold [worst min] ps, setup [worst max] ps (SS / TT / FF),\
  $hold_buffers hold buffers in the design"
write_db $::env(RESULTS_DIR)/$database
