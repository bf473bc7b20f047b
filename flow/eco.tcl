# ECO on the routed database: clock leaf nets split to the fanout limit, hold repaired on extracted
# parasitics at SS, TT and FF, then the touched nets routed again and the rows refilled.
# Environment: ECO_SOURCE (the routed flow's results folder), RESULTS_DIR (this variant's) and, where it
# exists, ECO_ROUTING_REPORT (sign-off's routing report on the source).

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

# what each net connects and where each cell stands now, to find what the edits touch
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
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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

# Hold on extracted parasitics. On r10 sign-off's extraction equalled the final report's and no endpoint
# read better here than at sign-off, so the margin is for the nets that are routed again.
estimate_parasitics -placement
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -verbose

# Only new cells are legalized. The others are locked, so that the placer does not shift them
# under wires that stay.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    lappend changed $inst
  }
}

# Nets whose pins changed or moved
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
set touched [dict size $reroute]

# Some pins (the D, SI and SE pins of SDFHx1) have a bar on M2, and a kept wire can land anywhere on it.
# Where a routing worker's box holds such a landing but none of the pin's access points, detailed
# routing stops with DRT-1231 (r11, r12). Kept nets that land on a routing-layer pin shape away from the
# pin's preferred access point are routed again. Access points are stored already oriented, so only
# the pin shapes are flipped with their cell.
proc on_cell {inst x y} {
  lassign [$inst getLocation] left bottom
  set master [$inst getMaster]
  switch [$inst getOrient] {
    R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MX { return [list [expr {$left + $x}] [expr {$bottom + [$master getHeight] - $y}]] }
    MY { return [list [expr {$left + [$master getWidth] - $x}] [expr {$bottom + $y}]] }
    R180 { return [list [expr {$left + [$master getWidth] - $x}] [expr {$bottom + [$master getHeight] - $y}]] }
  }
  return {}
}
set lowest [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set pin_shapes [dict create]
set landed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  set pads {}
  set points {}
  set off_access 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_shapes $key]} {
      set boxes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] >= $lowest} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      dict set pin_shapes $key $boxes
    }
    if {[dict get $pin_shapes $key] eq {}} {
      continue
    }
    foreach box [dict get $pin_shapes $key] {
      lassign $box layer x0 y0 x1 y1
      set low [on_cell $inst $x0 $y0]
      set high [on_cell $inst $x1 $y1]
      if {$low eq {}} {
        set off_access 1
        continue
      }
      lappend pads [list $layer {*}[lsort -integer [list [lindex $low 0] [lindex $high 0]]] \
        {*}[lsort -integer [list [lindex $low 1] [lindex $high 1]]]]
    }
    lassign [$inst getLocation] left bottom
    foreach access [$iterm getPrefAccessPoints] {
      lassign [$access getPoint] x y
      lappend points [list [expr {$left + $x}] [expr {$bottom + $y}]]
    }
  }
  if {$pads eq {} && !$off_access} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {!$off_access} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getBottomLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getBottomLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                         $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set layer [[$decoder getLayer] getName]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach pad $pads {
      lassign $pad pad_layer x0 x1 y0 y1
      if {$layer eq $pad_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [list $x $y] ni $points} {
        set off_access 1
        break
      }
    }
  }
  if {$off_access} {
    dict set reroute [$net getName] $net
    incr landed
  }
}

# Nets that sign-off's router check flagged on the source, such as the corner-spacing marker of r10
# between a clock net with a double-spacing rule and its neighbour.
set flagged 0
if {[info exists ::env(ECO_ROUTING_REPORT)] && [file exists $::env(ECO_ROUTING_REPORT)]} {
  set report [open $::env(ECO_ROUTING_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^[^:]+: (.+) and (.+) at [-0-9.]+ [-0-9.]+ um$} $line -> first second]} {
      continue
    }
    foreach name [list $first $second] {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      if {$net eq "NULL"} {
        utl::warn FLW 944 "net $name of the routing report not found"
      } elseif {![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] $net
        incr flagged
      }
    }
  }
  close $report
}

dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 942 "$twins clock buffers split, [llength $changed] cells new or moved,\
  [dict size $reroute] nets to route again: $touched touched, $landed landing on pin bars, $flagged from the routing report"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  utl::error FLW 945 "detailed routing left $violations violations, see eco_route_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 943 "eco written"
