# After the clock tree: macro clock pins onto the register tree, constraints with the tree
# built, then setup and hold repair and legalization

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flop that launches a macro input, through buffers and inverters
proc launching_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Each macro takes its clock where its input registers' clock gate takes its own, or, for
# ungated input registers, their leaf. The macro then clocks a little before its input
# registers, which holds its 50 ps hold window without delay buffers, and its read data
# starts early into the next stage.
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set control [expr {$pin_name eq "clk" ? "we_in" : ($pin_name eq "wclk" ? "wen_in" : "ren_in")}]
  set flop [launching_flop [$inst findITerm $control]]
  if {$flop eq ""} {
    utl::error FLW 931 "no register launches $inst_name/$control"
  }
  set clock_net [[$flop findITerm CLK] getNet]
  set gate [driver_of $clock_net]
  while {$gate ne "" && ![string match "ICG*" [[$gate getMaster] getName]] && [[$gate getMaster] getType] ne "BLOCK"} {
    set input ""
    foreach candidate [$gate getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "" || [[$input getNet] getName] eq $net_name} {
      set gate ""
      break
    }
    set gate [driver_of [$input getNet]]
  }
  if {$gate ne "" && [string match "ICG*" [[$gate getMaster] getName]]} {
    set clock_net [[$gate findITerm CLK] getNet]
  }
  $iterm connect $clock_net
  utl::info FLW 932 "$inst_name/$pin_name on [$clock_net getName], with [$flop getName]"
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TENON_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock mux's test input goes on the clk tree net at which the register port, clocked through
# the mux in test mode, lands closest to the core's mean arrival. The mux and the register port's
# own tree add the delay from the mux's functional input to the register port's flops.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set core_sinks {}
set port_sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  switch [get_property [lindex $clocks 0] full_name] {
    clk {lappend core_sinks $pin}
    reg_clk {lappend port_sinks $pin}
  }
}
set mux_inst [$block findInst u_reg_clock_mux.u_select]
set mux_functional [get_pins u_reg_clock_mux.u_select/B1]
set mux_delay [expr {[mean_arrival $port_sinks] - [get_property $mux_functional arrival_max_rise]}]
set target [expr {[mean_arrival $core_sinks] - $mux_delay}]
lassign [$mux_inst getLocation] mux_x mux_y
# Only buffers of the ungated tree qualify: the gated branches stop when their enables are low.
proc on_ungated_tree {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master]} {
      return 0
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
  }
  return 0
}
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9a-z_]*_clk$} [$inst getName]] || [string match "*u_*" [$inst getName]]} {
    continue
  }
  if {![on_ungated_tree $inst]} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double([$block getDbUnitsPerMicron])}]
  # about 1 ps for each 10 um of clock wire on M5
  set error [expr {abs([get_property $output arrival_max_rise] + $distance / 10.0 - $target)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $inst $distance]
  }
}
if {$best eq ""} {
  utl::error FLW 935 "no clk tree buffer found for the clock mux"
}
lassign $best error tap distance
set tap_net [[$tap findITerm Y] getNet]
[$mux_inst findITerm A1] connect $tap_net
utl::info FLW 936 [format "clock mux test input on %s, %.0f um away, %.1f ps from the target arrival of %.1f ps" \
  [$tap_net getName] $distance $error $target]
estimate_parasitics -placement

# The hold repair may take more buffers than the resizer allows by default (20% of the instances),
# since every macro input and every scan link between clock branches needs some.
repair_timing_helper -max_buffer_percent 35
detailed_placement
check_placement -verbose
