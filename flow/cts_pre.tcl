# Before the clock tree: scan_en buffered, clock wire estimate on M5, and the macros' and the clock
# mux's clock pins taken off clk

# scan_en is held at 0 by case analysis in func, and the resizer skips a constant net, so its
# 10,088 scan flop loads would stay on the input port's net. We free it for one repair, which
# buffers it to the SDC's fanout limit like any other net. It takes about 11 minutes.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# The platform estimates clock wires at 51 ohm/um. The tree routes on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, clocked well apart from the flops that
# talk to them. We take their clock pins off now and hang each on the register tree's nearest
# leaf once the tree is built (flow/cts_post.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins held back from the tree"

# The clock mux's test input is a sink of clk to the tree builder, which delays it to match the
# whole tree (20 delay buffers in r06), so that in test mode the register port clocked 340 ps
# after the core. We take the pin off too and hang it on the tree once it is built.
set mux_inst [$block findInst u_reg_clock_mux.u_select]
if {$mux_inst eq "NULL"} {
  utl::error FLW 933 "clock mux u_reg_clock_mux.u_select not found"
}
set mux_test_pin [$mux_inst findITerm A1]
set ::mux_test_net [[$mux_test_pin getNet] getName]
$mux_test_pin disconnect
utl::info FLW 934 "clock mux test input taken off $::mux_test_net"
