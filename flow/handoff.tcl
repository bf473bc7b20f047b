# Hand-off views of the final layout for one corner and mode, in a session of its own: with several
# corners loaded, a timing model gets the slow corner's clock-to-output at the fast one too.
# Environment: HANDOFF_CORNER (ss, tt or ff), HANDOFF_MODE (func, shift or capture), HANDOFF_DIR.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# write_timing_model would count the ports' outside driver into every arc, so the model is written
# without it and the integrator's own drivers apply.
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the mode's constraints, with the outside drivers put back
if {$corner eq "tt"} {
  foreach port [all_inputs] {
    sta_set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $port
  }
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/tenon_cwf.$mode.sdc
}

if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  foreach port [all_inputs] {
    set_input_transition 0 $port
  }
  write_timing_model -library_name tenon_cwf_$corner $::env(HANDOFF_DIR)/tenon_cwf_$corner.lib
}

# corner-free views, once
if {$corner eq "tt" && $mode eq "func"} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_DIR)/tenon_cwf.v
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/tenon_cwf.lef
}
puts "handoff: $corner $mode written"
