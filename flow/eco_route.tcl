# Detailed route of the ECO, one attempt a session, then fill

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
set block [ord::get_db_block]
set attempt $::env(ECO_ROUTE_ATTEMPT)
set attempts $::env(ECO_ROUTE_ATTEMPTS)

# Pins that stopped earlier attempts
# On a routed block the router can stop with DRT-1231 on a pin whose net kept its wire (r11, r12), where
# one of its workers holds the wire's landing on the pin but none of the pin's access points. The
# make target collects those pins in ECO_ACCESS_PINS, and their nets are routed again from their guides.
# The last attempt routes every net again from its guide, as the flow's own route did.
set torn 0
if {$attempt == $attempts} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
} elseif {[file exists $::env(ECO_ACCESS_PINS)]} {
  set pins [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [string trim [read $pins]] "\n"] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
      utl::warn FLW 958 "pin $pin of an earlier attempt not found"
      continue
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      utl::info FLW 959 "[$net getName] on $pin routed again"
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  close $pins
}
utl::info FLW 960 "attempt $attempt of $attempts, $torn more nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
if {![design_is_routed]} {
  utl::error FLW 945 "detailed routing left nets open, see eco_route_drc_$attempt.rpt"
}

# The router's markers are one of the figures that judge the round, so a round with markers goes on to
# its final report.
set markers [drt::detailed_route_num_drvs]
set figures [open $::env(RESULTS_DIR)/eco_route.txt w]
puts $figures "markers $markers"
close $figures
if {$markers > 0} {
  utl::warn FLW 1108 "detailed routing left $markers markers, see eco_route_drc_$attempt.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 943 "eco written, $markers router markers"
