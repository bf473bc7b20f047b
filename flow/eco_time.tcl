# Figures of one ECO round in one mode, on its final layout and extraction, for scripts/eco_rounds.py

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(ECO_TIME_MODE)

define_corners ss tt ff
foreach {corner libraries} {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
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

# Slew against its limits, at every pin
# The limit that report_check_types gives a pin is Liberty's, or the constraints' own where they set a
# tighter one, such as a limit on clock paths. Data pins are judged at SS. Clock pins are judged at every
# corner, and the clock pins of registers and macros at TT against the specification's limit too.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [string map {\\ {}} [get_full_name $pin]] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        dict set clock_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
      }
    }
  }
}
foreach corner {ss tt ff} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  set data ""
  set clock ""
  set sink_slew 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      continue
    }
    if {[dict exists $clock_pins [string map {\\ {}} $name]]} {
      set sink_slew [expr {max($sink_slew, $slew)}]
    }
    if {$data ne "" && $clock ne "" && $slack >= [lindex $data 3] && $slack >= [lindex $clock 3]} {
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
      utl::error FLW 1109 "pin $name of the slew report at $corner not found"
    }
    set check [list $slew $limit $name $slack]
    if {[llength [get_property $pin clocks]] > 0} {
      if {$clock eq "" || $slack < [lindex $clock 3]} {
        set clock $check
      }
    } elseif {$data eq "" || $slack < [lindex $data 3]} {
      set data $check
    }
  }
  if {$data eq "" || $clock eq ""} {
    utl::error FLW 1109 "slew report at $corner without data or clock pins"
  }
  if {$corner eq "ss"} {
    puts $figures [format "slew_ss_ps %s\nslew_limit_ss_ps %s\nslew_pin_ss %s" {*}[lrange $data 0 2]]
  }
  puts $figures [format "clock_slew_%s_ps %s\nclock_slew_limit_%s_ps %s\nclock_slew_pin_%s %s" \
    $corner [lindex $clock 0] $corner [lindex $clock 1] $corner [lindex $clock 2]]
  puts $figures "clock_pin_slew_${corner}_ps $sink_slew"
}
close $figures
utl::info FLW 1110 "eco figures of $mode written"
