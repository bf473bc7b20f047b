# ECO on the routed database: clock leaf nets split to the fanout limit, hold repaired on extracted
# parasitics at SS, TT and FF, then the touched nets and those of flow/eco_reroute.txt routed again and
# the rows refilled.
# Environment: ECO_SOURCE (the routed flow's results folder), RESULTS_DIR (this variant's).

source $::env(SCRIPTS_DIR)/util.tcl

# all three corners of sign-off, from the final report's extraction
define_corners ss tt ff
foreach {corner libraries} {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 940 [format "before: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# what each net connects now, to find the nets that the edits touch
set before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set before [$net getName] [lsort $pins]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

# Fillers and decaps make room for the new cells and come back at the end.
remove_fillers
foreach inst [$block getInsts] {
  if {[string match "DECAP*" [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/flow/grt_pre.tcl
global_route -start_incremental

# Clock leaf nets over the fanout limit get a twin of their buffer, on the same input, which takes
# the half of the sinks farther west.
set limit 24
set twins 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      lappend sinks [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    }
  }
  # The row copies' clock pins share a leaf with flops, and their load broke the clock slew limit
  # at TT there. A net with macro clock pins gives them to the twin instead.
  set macro_sinks {}
  foreach entry $sinks {
    if {[[[[lindex $entry 0] getInst] getMaster] isBlock]} {
      lappend macro_sinks $entry
    }
  }
  if {[llength $macro_sinks] && [llength $macro_sinks] < [llength $sinks]} {
    set moving $macro_sinks
  } elseif {[llength $sinks] > $limit} {
    set moving [lrange [lsort -real -index 1 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
  } else {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setOrient [$inst getOrient]
  $twin setPlacementStatus PLACED
  foreach entry $moving {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr twins
  utl::info FLW 941 "[$net getName]: [llength $moving] of [llength $sinks] sinks moved to [$twin getName]"
}
global_connect

# hold on extracted parasitics, with room for the difference from sign-off's extraction
estimate_parasitics -placement
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# New wires for every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne [$inst getLocation]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
set listing [open $::env(PROJECT_ROOT)/flow/eco_reroute.txt]
foreach line [split [read $listing] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 944 "net $name of flow/eco_reroute.txt not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
close $listing
utl::info FLW 942 "$twins clock buffers split, $touched nets to route again"
global_route -end_incremental

# saved ahead of routing, which can stop on a pin that it no longer reaches (DRT-1231 in r11)
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 943 "eco written"
