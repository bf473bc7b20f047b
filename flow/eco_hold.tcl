# Hold repair of the ECO in one mode, in a session of its own, on the database that flow/eco.tcl placed
# The make target runs capture, shift and func in that order. A session holds one mode because the port
# budgets are set with reference pins, which OpenSTA cannot unset.

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(ECO_HOLD_MODE)
set margin $::env(ECO_HOLD_MARGIN_PS)

define_corners ss tt ff
foreach {corner libraries} {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Extraction of the routed source, without the nets that have lost their wires
# Those are the nets that this ECO routes again, new ones included, and they take the placement estimate.
set unrouted [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set unrouted [string map {\\ {}} [$net getName]] 1
  }
}
set spef $::env(RESULTS_DIR)/6_0_eco_hold_$mode.spef
set source [open $::env(ECO_SOURCE)/6_final.spef]
set copy [open $spef w]
set indices [dict create]
set skip 0
while {[gets $source line] >= 0} {
  if {$skip} {
    set skip [expr {![string match {[*]END*} $line]}]
    continue
  }
  if {[regexp {^[*]D_NET (\S+)} $line -> index] && [dict exists $indices $index]} {
    set skip 1
    continue
  }
  if {[regexp {^([*][0-9]+) (\S+)$} $line -> index name] && [dict exists $unrouted [string map {\\ {}} $name]]} {
    dict set indices $index 1
  }
  puts $copy $line
}
close $source
close $copy
estimate_parasitics -placement
foreach corner {ss tt ff} {
  read_spef -corner $corner $spef
}
file delete $spef

# The port budgets' reference register is picked when the constraints are read, so they come after the
# extraction, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc eco_worst {side} {
  set figures {}
  foreach corner {ss tt ff} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
    lappend figures [expr {$path eq "" ? "none" : [format "%.2f" [sta::time_sta_ui [$path slack]]]}]
  }
  return [join $figures " / "]
}

proc eco_hold_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
utl::info FLW 985 "eco $mode before repair: hold [eco_worst min] ps, setup [eco_worst max] ps (SS / TT / FF),\
  [eco_hold_buffers $block] hold buffers, [dict size $unrouted] nets on the placement estimate"

# what each net connects and where each cell stands now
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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/flow/grt_pre.tcl
global_route -start_incremental

# Func comes last and repairs setup too, since the test modes' buffers sit on its paths as well. Only
# func may take the kit's hold cells, as in flow/test_hold.tcl.
if {$mode eq "func"} {
  repair_timing -setup -max_buffer_percent 1 -verbose
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin $margin -max_buffer_percent 5 -verbose
set_dont_use $::env(HOLD_CELLS)

# Only new cells are legalized, as in flow/eco.tcl.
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

# nets of new, resized or moved cells, and nets whose pins changed
set reroute [dict create]
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $pins]} {
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

utl::info FLW 986 "eco $mode after repair: hold [eco_worst min] ps, setup [eco_worst max] ps (SS / TT / FF),\
  [eco_hold_buffers $block] hold buffers, [dict size $reroute] nets to route again"
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
utl::info FLW 987 "eco $mode written"
