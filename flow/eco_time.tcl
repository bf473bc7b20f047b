# Figures of one ECO round in one mode, on its final layout and extraction, for scripts/eco_rounds.py

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(ECO_TIME_MODE)

define_corners ss tt ff
foreach {corner libraries} {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}

# the round's layout, or the ECO's input layout for round 0
set source $::env(RESULTS_DIR)
if {[info exists ::env(ECO_TIME_SOURCE)] && $::env(ECO_TIME_SOURCE) ne ""} {
  set source $::env(ECO_TIME_SOURCE)
}
read_db $source/6_final.odb
foreach corner {ss tt ff} {
  read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set figures [open $::env(RESULTS_DIR)/eco_figures_$mode.txt w]
foreach corner {ss tt ff} {
  foreach {side figure} {min hold max setup} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format "%.2f" [sta::time_sta_ui [$path slack]]]}]
    puts $figures "${figure}_${corner}_ps $slack"
  }
}

# Data slew at SS against its limit
# The clock network is left to scripts/check_clocks.tcl, because report_check_types gives clock pins
# Liberty's limit and not the constraints' clock-path limit.
sta::redirect_string_begin
report_check_types -max_slew -scenes ss -max_count 1000000 -no_line_splits
set text [sta::redirect_string_end]
set data ""
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
    continue
  }
  if {$data ne "" && $slack >= [lindex $data 3]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  # A bit of a bus pin, such as a macro's rdata_out[36], keeps its index unescaped.
  if {$pin eq "" && [string first / $name] > 0} {
    set instance [string map {[ \\[ ] \\]} [string map {\\ {}} [file dirname $name]]]
    set pin [get_pins -quiet $instance/[file tail $name]]
  }
  if {$pin eq ""} {
    utl::error FLW 1109 "pin $name of the slew report at ss not found"
  }
  if {[llength [get_property $pin clocks]] == 0} {
    set data [list $slew $limit $name $slack]
  }
}
if {$data eq ""} {
  utl::error FLW 1109 "slew report at ss without data pins"
}
puts $figures [format "slew_ss_ps %s\nslew_limit_ss_ps %s\nslew_pin_ss %s" {*}[lrange $data 0 2]]
close $figures
utl::info FLW 1110 "eco figures of $mode written"
