# Hold slack of every endpoint in one mode, under one parasitic estimate, for hold_margins.py

source $::env(SCRIPTS_DIR)/util.tcl

set corners $::env(HOLD_MARGINS_CORNERS)
set mode $::env(HOLD_MARGINS_MODE)
set wires $::env(HOLD_MARGINS_WIRES)
set out_file $::env(HOLD_MARGINS_OUT)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_MARGINS_DB)
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5

# The port budgets count from the register nearest the mean clock arrival, chosen when the constraints
# are read. Sign-off reads them after the SPEF, and the flow's repairs before their estimate, with all
# three corners defined. On r17's layout the two choices differ by 6.9 ps for every port path at FF.
switch $wires {
  placement {
    read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  global_route {
    read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    # The stored guides give no parasitics (GRT-0008), so the design is routed again as the flow's
    # test-mode sessions do it.
    source $::env(PROJECT_ROOT)/flow/grt_pre.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  default {
    read_spef $wires
    read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
  }
}

set out [open $out_file w]
set block [ord::get_db_block]

# worst hold slack per endpoint pin and corner, up to 300 ps
proc write_slacks {out corners kind} {
  foreach corner $corners {
    set worst [dict create]
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -slack_max 300]
    foreach path $paths {
      set pin [get_full_name [$path pin]]
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    dict for {pin slack} $worst {
      puts $out [format "%s\t%s\t%s\t%.3f" $kind $corner $pin $slack]
    }
  }
}
write_slacks $out $corners slack

# In a session of one corner: the early delay of each hold buffer with the wire ahead of it, from its
# driver's output to its own output, the larger of rise and fall, and the endpoints behind it. Its
# removal would take that delay off every path through it.
if {[info exists ::env(HOLD_MARGINS_BUFFERS)] && $::env(HOLD_MARGINS_BUFFERS)} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set input_net [get_nets -of_objects [get_pins $name/A]]
    # A buffer on an input port is counted from its own input pin, without the wire ahead of it.
    set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [get_pins $name/A]
    }
    set delays {}
    foreach edge {rise fall} {
      set before [get_property $driver arrival_min_$edge]
      set after [get_property [get_pins $name/Y] arrival_min_$edge]
      lappend delays [expr {$after - $before}]
    }
    set ends [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {get_full_name $pin}]
    puts $out [format "buffer\t%s\t%s\t%s\t%.3f\t%s" $corners $name [get_full_name $driver] \
      [tcl::mathfunc::max {*}$delays] [join $ends " "]]
  }
}

# Removal check: the listed hold buffers are taken out and every endpoint is timed again. The nets
# that they joined keep no wire, which makes their arrivals early, so the check errs on the safe side.
if {[info exists ::env(HOLD_MARGINS_REMOVE)] && $::env(HOLD_MARGINS_REMOVE) ne ""} {
  set handle [open $::env(HOLD_MARGINS_REMOVE)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  remove_buffers {*}$names
  set left 0
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  puts $out [format "removed\t%d\t%d" [expr {[llength $names] - $left}] $left]
  write_slacks $out $corners after
}
close $out
puts "hold_margins: $mode $corners $wires written to $out_file"
