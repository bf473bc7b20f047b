# Clock-network power at TT with sign-off's workload activity, on the tree stage, global route or a SPEF
# Environment: POWER_DB, POWER_ACTIVITY (sign-off's activity.tcl), POWER_PARASITICS (placement,
# global_route or a SPEF path), POWER_PORTS (optional, sign-off's ports.sdc)

set started [clock seconds]

proc fail {message} {
  puts "clock_power: FAIL: $message"
  exit 1
}

foreach name {POWER_DB POWER_ACTIVITY POWER_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set parasitics $::env(POWER_PARASITICS)
set ports [expr {[info exists ::env(POWER_PORTS)] ? $::env(POWER_PORTS) : ""}]
set sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set inputs [list $::env(POWER_DB) $::env(POWER_ACTIVITY) $sdc]
if {$ports ne ""} {
  lappend inputs $ports
}
if {$parasitics ni {placement global_route}} {
  lappend inputs $parasitics
}
foreach path $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$path is missing or unreadable"
  }
}

# TT Liberty with the macros' own views
# Sign-off's power session makes the macros' clocked arcs combinational, which here, with the clocks
# defined, would carry the clock to the macros' read data. We read the views as they are, which puts
# the macros' own power about 0.05 mW under sign-off's and leaves the clock network's unchanged.
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
read_db $::env(POWER_DB)

# func constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
if {$parasitics eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(PROJECT_ROOT)/flow/grt_pre.tcl
  set access {}
  foreach {name option} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend access $option $::env($name)
    }
  }
  pin_access {*}$access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_power.rpt
  estimate_parasitics -global_routing
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}

# Clock network
# An instance belongs to it when a clock arrives at one of its outputs, as sign-off groups it.
set network [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set instance [$pin instance]
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      dict set network [get_full_name $instance] 1
    }
  }
}
if {[dict size $network] == 0} {
  fail "no clock reaches an instance output"
}

# Workload activity, under the command units that sign-off sources it with
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$ports ne ""} {
  source $ports
}
# Annotated pins are recorded on their way in, since a clock pin reports the clock's activity whatever
# was set.
set annotated_pins [dict create]
rename sta::set_power_pin_activity sta::set_power_pin_activity_recorded
proc sta::set_power_pin_activity {pin args} {
  dict set ::annotated_pins $pin 1
  sta::set_power_pin_activity_recorded $pin {*}$args
}
namespace eval ::so {}
if {[catch {source $::env(POWER_ACTIVITY)} message]} {
  fail "activity $::env(POWER_ACTIVITY) can't be read: $message"
}

# Power by instance, and the activity that each unannotated pin takes
# With the clocks defined, a clock pin outside every clock gate's fan-out takes the clock's own
# activity (2 transitions a period) instead of its annotation. The workload runs those pins at the full
# rate, so the two agree within 0.01%.
set scene [sta::cmd_scene]
set total {0.0 0.0 0.0 0.0}
set clock_power 0.0
set buffers 0
set gates 0
set others [dict create]
set pins 0
set annotated 0
set left [dict create]
set clock_pins 0
set clock_left [dict create]
set examples {}
# POWER_INSTANCES names a file for each clock-network instance's power, to compare two trees
set listing ""
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set listing [open $::env(POWER_INSTANCES) w]
}
foreach instance [sta::network_leaf_instances] {
  set power [sta::instance_power $instance $scene]
  set total [lmap sum $total part $power {expr {$sum + $part}}]
  set master [get_property $instance ref_name]
  if {[dict exists $network [get_full_name $instance]]} {
    set clock_power [expr {$clock_power + [lindex $power 3]}]
    if {$listing ne ""} {
      puts $listing [format "%s %s %.4e" [get_full_name $instance] $master [lindex $power 3]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr buffers
    } elseif {[string match ICG* $master]} {
      incr gates
    } else {
      dict incr others $master
    }
  }
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set on_clock [sta::is_clock $pin]
    incr clock_pins $on_clock
    if {[dict exists $annotated_pins $pin]} {
      incr annotated
      continue
    }
    set activity [get_property $pin activity]
    set origin [lindex $activity 2]
    dict incr left $origin
    if {$on_clock} {
      dict incr clock_left $origin
      if {[llength $examples] < 3} {
        lappend examples [format "%s %.4g/ns %s" [get_full_name $pin] [expr {[lindex $activity 0] * 1e-9}] $origin]
      }
    }
  }
}

if {$listing ne ""} {
  close $listing
}
if {$annotated == 0} {
  fail "activity $::env(POWER_ACTIVITY) annotates no pin of $::env(POWER_DB)"
}
if {!($clock_power > 0.0)} {
  fail "clock power $clock_power W is not a measurement"
}

proc counts {counts} {
  if {[dict size $counts] == 0} {
    return "none"
  }
  return [join [lmap {name count} $counts {string cat $count " " $name}] ", "]
}
set counted [expr {$buffers + $gates + [tcl::mathop::+ 0 {*}[dict values $others]]}]
set source [expr {$parasitics in {placement global_route} ? $parasitics : [file tail $parasitics]}]
puts "clock_power: [file tail $::env(POWER_DB)], parasitics $source, activity [file tail $::env(POWER_ACTIVITY)]"
puts [format "clock_power: %.4f mW over %d clock-network instances (%d buffers, %d gates, other %s)" \
  [expr {$clock_power * 1e3}] $counted $buffers $gates [counts $others]]
lassign [lmap part $total {expr {$part * 1e3}}] internal switching leakage sum
puts [format "clock_power: total power %.4f mW (internal %.4f, switching %.4f, leakage %.4f), Liberty alone" \
  $sum $internal $switching $leakage]
puts [format "clock_power: %d of %d pins annotated (%.2f%%), the others take: %s" \
  $annotated $pins [expr {100.0 * $annotated / $pins}] [counts $left]]
puts "clock_power: $clock_pins clock-network pins, unannotated: [counts $clock_left][expr {[llength $examples] ? " ([join $examples {; }])" : ""}]"
puts "clock_power: [expr {[clock seconds] - $started}] s"
