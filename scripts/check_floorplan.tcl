# Holds the placed design and the flow's settings to the floorplan and scan
# targets: utilization, outline, keep-outs, pin edges and order, macro
# orientation, scan chains and routing layers. Prints one line per miss.

set placed_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems 0

proc problem {message} {
  puts "check_floorplan: $message"
  incr ::problems
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# utilization at the floorplan, from the synthesized netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {abs($utilization - $::env(FLOORPLAN_UTILIZATION)) > 0.5} {
  problem [format "utilization %.2f%%, planned %s%%" $utilization $::env(FLOORPLAN_UTILIZATION)]
}

# outline: the die, long side east-west
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $::env(FLOORPLAN_ASPECT)) > 0.005 * $::env(FLOORPLAN_ASPECT)} {
  problem [format "die %.2f x %.2f um, ratio %.3f, planned %s with the long side east-west" \
    $die_width $die_height $ratio $::env(FLOORPLAN_ASPECT)]
}

# keep-outs: a placement blockage of at least one halo around each macro, no row and no cell inside it
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach macro $macros {
  lassign [corners [$macro getBBox]] x0 y0 x1 y1
  set zone [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [corners [$blockage getBBox]] b0 b1 b2 b3
    if {$b0 <= [lindex $zone 0] && $b1 <= [lindex $zone 1] && $b2 >= [lindex $zone 2] && $b3 >= [lindex $zone 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    problem "macro [$macro getName] has no placement blockage over its halo"
  }
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $zone]} {
      problem "row [$row getName] enters the halo of [$macro getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach macro $macros {
    lassign [corners [$macro getBBox]] x0 y0 x1 y1
    if {[overlap $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      problem "cell [$inst getName] lies inside the halo of [$macro getName]"
    }
  }
}

# pin edges by port group
set edges {
  north {pix_* luma_* reg_* clk rst_n test_mode scan_en scan_in*}
  south {out_* scan_out*}
  west {pt_in_*}
  east {pt_out_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    problem "pin $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set actual [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$actual ne $wanted} {
    problem "pin $name is on the $actual edge, planned $wanted"
  }
}

# pass-through order: bit i of pt_in and pt_out at the height and on the layer that the committed
# pin-order file gives
set heights {}
set order [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (\S+) ([0-9.]+)$} $line -> west east layer y]} {
    problem "pin-order file line not understood: $line"
    continue
  }
  foreach name [list $west $east] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      problem "pin-order file names $name, which the design lacks or has not placed"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($centre - $y) > 0.0005} {
      problem "pin $name is at y [format %.3f $centre], the pin-order file says $y"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      problem "pin $name is on [[$box getTechLayer] getName], the pin-order file says $layer"
    }
  }
  lappend heights $y
}
close $order
if {[llength $heights] != 288 || $heights ne [lsort -real $heights]} {
  problem "pin-order file holds [llength $heights] pairs, 288 expected in rising order"
}

# macro orientation: the two macros of a pair, and the two row copies, face each other
proc pin_edge {macro} {
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum [expr {$sum + $x}]
        incr count
      }
    }
  }
  set box [$macro getBBox]
  set middle [expr {$sum / $count}]
  return [expr {abs($middle - [$box xMin]) < abs($middle - [$box xMax]) ? "west" : "east"}]
}
set pairs {}
set row_copies {}
foreach macro $macros {
  if {[regexp {^(.*bank_pair[^.]*)\.} [plain [$macro getName]] -> pair]} {
    dict lappend pairs $pair $macro
  } elseif {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
    lappend row_copies $macro
  }
}
if {[dict size $pairs] != 4} {
  problem "[dict size $pairs] bank pairs found, 4 expected"
}
dict set pairs row_copies $row_copies
set previous_right -1
dict for {pair members} $pairs {
  if {[llength $members] != 2} {
    problem "$pair holds [llength $members] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
  if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} {
    problem "$pair: pins face [pin_edge $west] and [pin_edge $east], not the channel between them"
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel - $::env(BANK_CHANNEL)) > 0.5} {
    problem [format "%s: channel %.2f um, planned %s" $pair $channel $::env(BANK_CHANNEL)]
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    problem "$pair: the two macros are not side by side"
  }
  if {$pair ne "row_copies"} {
    if {[[$west getBBox] xMin] < $previous_right} {
      problem "$pair is not east of the pair before it"
    }
    set previous_right [[$east getBBox] xMax]
  }
}

# scan chains: each from scan_in[k] through SI and QN to scan_out[k]
set synchronizers {}
set listing [open $::env(OBJECTS_DIR)/synchronizers.txt]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^(reset_sync|sync_2ff) (\S+)$} $line -> kind path]} {
    lappend synchronizers $kind $path
  }
}
close $listing
proc owner {inst kind} {
  foreach {type path} $::synchronizers {
    if {$type eq $kind && [string first "$path." [plain [$inst getName]]] == 0} {
      return $path
    }
  }
  return ""
}
proc fan_in_flops {pin {depth 3}} {
  set found {}
  set net [$pin getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        lappend found $driver
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend found {*}[fan_in_flops $input [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[owner $inst reset_sync] ne ""} {
      problem "reset synchronizer flop [$inst getName] is a scan flop"
    }
  }
}

# Scan inputs and output ports that NET reaches directly or through buffers and
# inverters, as pairs of kind (flop or port) and object.
proc scan_loads {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found flop $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ends 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach {kind load} [scan_loads $net] {
      if {$kind eq "port" && $load eq "scan_out\[$chain\]"} {
        set ends 1
      } elseif {$kind eq "flop"} {
        set next $load
      }
    }
    if {$next eq "" || $ends} {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ends} {
    problem "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  if {$last ne "" && [set path [owner $last sync_2ff]] ne ""} {
    foreach inst [$block getInsts] {
      if {$inst ne $last && [owner $inst sync_2ff] eq $path && $last in [fan_in_flops [$inst findITerm D]]} {
        problem "chain $chain ends on the first stage of synchronizer $path"
      }
    }
  }
  lappend lengths $length
  incr stitched $length
}
set sorted [lsort -integer $lengths]
if {[lindex $sorted end] - [lindex $sorted 0] > 2} {
  problem "chains are unbalanced: [join $lengths {, }] flops"
}
if {$stitched != $scan_flops} {
  problem "$stitched of $scan_flops scan flops are in a chain"
}

# routing layers: signals on M1 to M7
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  problem "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the top signal layer is M7"
}
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        problem "pin [$bterm getName] is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        problem "signal net [$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

puts [format "check_floorplan: utilization %.2f%%, die %.2f x %.2f um, core %.2f x %.2f um, %d macros, chains %s" \
  $utilization $die_width $die_height $core_width $core_height [llength $macros] [join $lengths {, }]]
puts "check_floorplan: $problems problems"
