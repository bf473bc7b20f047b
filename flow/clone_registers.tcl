# Register clones for the fill window and the lane weight tables, from the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_limit [expr {[info exists ::env(CLONE_FANOUT)] ? $::env(CLONE_FANOUT) : 8}]
set span_limit [expr {round(([info exists ::env(CLONE_SPAN)] ? $::env(CLONE_SPAN) : 60) * $dbu)}]

set patterns {
  u_fill_window.lane_center*
  u_fill_window.lane_neighbors*
  u_fill_window.window*
  g_lane*.u_fill_lane.stage0_table*
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# Terminal loads behind NET as {iterm inverted} pairs, and the repeaters passed on the way. A tree
# that reaches a port is left alone.
proc trace_loads {net inverted loads_name repeaters_name} {
  upvar $loads_name loads $repeaters_name repeaters
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {![repeater $inst]} {
      lappend loads [list $iterm $inverted]
      continue
    }
    lappend repeaters $inst
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {![trace_loads $output [expr {$inverted ^ [inverter $inst]}] loads repeaters]} {
      return 0
    }
  }
  return 1
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half perimeter of the loads' bounding box
proc span {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_location [lindex $load 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Groups of at most LIMIT loads and a bounding box within SPAN. The loads are cut across their
# longer side, at the widest gap that keeps the number of groups.
proc split_loads {loads limit span_limit} {
  lassign [span $loads] width height
  set count [llength $loads]
  if {$count <= $limit && $width + $height <= $span_limit} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [pin_location [lindex $load 0]] $axis] $load]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set best ""
  for {set cut 1} {$cut < $count} {incr cut} {
    set left [expr {($cut + $limit - 1) / $limit}]
    set right [expr {($count - $cut + $limit - 1) / $limit}]
    if {$left + $right > $groups} {
      continue
    }
    set gap [expr {[lindex $keyed $cut 0] - [lindex $keyed [expr {$cut - 1}] 0]}]
    if {$best eq "" || $gap > [lindex $best 0]} {
      set best [list $gap $cut]
    }
  }
  set cut [lindex $best 1]
  set first {}
  set second {}
  foreach entry [lrange $keyed 0 [expr {$cut - 1}]] {
    lappend first [lindex $entry 1]
  }
  foreach entry [lrange $keyed $cut end] {
    lappend second [lindex $entry 1]
  }
  return [concat [split_loads $first $limit $span_limit] [split_loads $second $limit $span_limit]]
}

proc centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [pin_location [lindex $load 0]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# candidates
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend candidates $inst
      break
    }
  }
}

if {[llength $candidates] == 0} {
  utl::error FLW 961 "no fill window or weight table register found to clone"
}

# A register that feeds another candidate's D is cloned after it, so that its groups count the
# copies' D pins too (the window shifts through its own registers).
set feeds {}
foreach inst $candidates {
  set loads {}
  set repeaters {}
  trace_loads [[$inst findITerm QN] getNet] 0 loads repeaters
  set targets {}
  foreach load $loads {
    set load_inst [[lindex $load 0] getInst]
    if {$load_inst in $candidates && [[[lindex $load 0] getMTerm] getName] eq "D"} {
      lappend targets $load_inst
    }
  }
  dict set feeds $inst $targets
}
set order {}
set done {}
while {[llength $order] < [llength $candidates]} {
  set progress 0
  foreach inst $candidates {
    if {[dict exists $done $inst]} {
      continue
    }
    set ready 1
    foreach target [dict get $feeds $inst] {
      if {$target ne $inst && ![dict exists $done $target]} {
        set ready 0
      }
    }
    if {$ready} {
      lappend order $inst
      dict set done $inst 1
      set progress 1
    }
  }
  if {!$progress} {
    foreach inst $candidates {
      if {![dict exists $done $inst]} {
        lappend order $inst
        dict set done $inst 1
        break
      }
    }
  }
}

# clones
set cloned 0
set clones 0
set removed 0
set inverters 0
foreach inst $order {
  set net [[$inst findITerm QN] getNet]
  set loads {}
  set repeaters {}
  if {$net eq "NULL" || ![trace_loads $net 0 loads repeaters] || [llength $loads] == 0} {
    continue
  }
  # The loads are grouped by the first placement, which places no pins yet. The groups only set
  # the connectivity, so the timing-driven placement then puts each copy among its own loads.
  set groups [split_loads $loads $group_limit $span_limit]
  if {[llength $groups] == 1 && [llength $repeaters] == 0} {
    continue
  }

  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor
  set inverter_master [$db findMaster INVx2_ASAP7_75t_$flavor]

  # loads off the old tree, and the tree removed
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  # Each repeater once, in the order found. Sorting the handles would order them by memory address, and
  # the IDs that the clones reuse then changed from run to run, and with them the placement.
  set unique {}
  foreach repeater $repeaters {
    if {$repeater ni $unique} {
      lappend unique $repeater
    }
  }
  foreach repeater $unique {
    foreach iterm [$repeater getITerms] {
      set repeater_net [$iterm getNet]
      if {$repeater_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm disconnect
      if {$repeater_net ne $net && [llength [$repeater_net getITerms]] == 0 && [llength [$repeater_net getBTerms]] == 0} {
        odb::dbNet_destroy $repeater_net
      }
    }
    odb::dbInst_destroy $repeater
    incr removed
  }

  # The original keeps the group nearest to it.
  lassign [$inst getLocation] origin_x origin_y
  set nearest 0
  set nearest_distance ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centroid [lindex $groups $index]] x y
    set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }

  set name [$inst getName]
  set copy 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == $nearest} {
      set driver $inst
      set output $net
    } else {
      incr copy
      set driver [odb::dbInst_create $block [$inst getMaster] "${name}_clone$copy"]
      foreach pin {D CLK SE} {
        [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "${name}_clone${copy}_output"]
      [$driver findITerm QN] connect $output
      lassign [centroid $group] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr clones
    }

    # SDFH has only QN, so the loads that read the true value share one inverter behind the copy.
    set true_net ""
    foreach load $group {
      lassign $load iterm inverted
      if {!$inverted} {
        $iterm connect $output
        continue
      }
      if {$true_net eq ""} {
        set prefix [expr {$driver eq $inst ? $name : "${name}_clone$copy"}]
        set invert [odb::dbInst_create $block $inverter_master "${prefix}_invert"]
        [$invert findITerm A] connect $output
        set true_net [odb::dbNet_create $block "${prefix}_true"]
        [$invert findITerm Y] connect $true_net
        lassign [centroid $group] x y
        $invert setLocation $x $y
        $invert setPlacementStatus PLACED
        incr inverters
      }
      $iterm connect $true_net
    }
  }
  incr cloned
}

utl::info FLW 960 "cloned $cloned of [llength $candidates] registers into $clones copies, $removed buffers and inverters removed, $inverters inverters added"
