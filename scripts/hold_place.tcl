# Hold buffers by what they serve, for the run records: openroad -exit scripts/hold_place.tcl
# with HOLD_PLACE_RESULTS naming a flow results folder (4_1_cts.odb, 4_cts.odb and 6_final.odb).

set results $::env(HOLD_PLACE_RESULTS)

# hold buffers after the clock tree and after the test-mode sessions
proc hold_names {odb_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}
set tree_names [hold_names $results/4_1_cts.odb]
set test_names [hold_names $results/4_cts.odb]

read_db $results/6_final.odb
set block [ord::get_db_block]

# unit: the top-level instance, with the lane generate block
proc unit_of {name} {
  regexp {^(g_[^.]*\.)?[^.]+} $name unit
  return [string map {\\ ""} $unit]
}

# Endpoints of a net through combinational cells: port, macro or register pins.
proc ends_of {net} {
  set id [$net getId]
  if {[info exists ::net_ends($id)]} {
    return $::net_ends($id)
  }
  set ::net_ends($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] -]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found [list macro [unit_of [$inst getName]] [[$iterm getMTerm] getName]]
    } elseif {[$master isSequential]} {
      lappend found [list register [unit_of [$inst getName]] [[$iterm getMTerm] getName]]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[ends_of [$output getNet]]
        }
      }
    }
  }
  set ::net_ends($id) [lsort -unique $found]
}

# Startpoints of a net through combinational cells: input ports, registers and macros.
proc starts_of {net} {
  set id [$net getId]
  if {[info exists ::net_starts($id)]} {
    return $::net_starts($id)
  }
  set ::net_starts($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found [list macro [unit_of [$inst getName]]]
    } elseif {[$master isSequential]} {
      lappend found [list register [unit_of [$inst getName]]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[starts_of [$input getNet]]
        }
      }
    }
  }
  set ::net_starts($id) [lsort -unique $found]
}

# input port groups
set input_groups {
  {^pix_(valid|first|tile|data)}       "pixel stream (pix_*)"
  {^luma_(valid|first|tile|data)}      "luma stream (luma_*)"
  {^out_ready$}                        "out_ready"
  {^pt_in_(data|side)}                 "pass-through (pt_in_*)"
  {^reg_(rst_n|req|write|addr|wdata)}  "register port (reg_*)"
  {^(rst_n|test_mode|scan_en|scan_in)} "control (rst_n, test_mode, scan_*)"
}
proc group_of {port} {
  foreach {pattern group} $::input_groups {
    if {[regexp $pattern $port]} {
      return $group
    }
  }
  return "other input ($port)"
}
set register_port_units {u_reg_port u_reg_reset_sync}

# classes
# A buffer whose startpoints are all input ports of one group is in that group's first stage. Otherwise a
# register-port unit at either end puts it in the register port, and else the endpoints decide: one
# unit, the macros, or, for endpoints in several units, the shared rows.
set counts [dict create]
set bit_counts [dict create]
set shared_sets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set starts [starts_of [[$inst findITerm A] getNet]]
  set ends [ends_of [[$inst findITerm Y] getNet]]

  set ports {}
  set groups {}
  set start_units {}
  foreach start $starts {
    lassign $start kind object
    if {$kind eq "port"} {
      lappend ports $object
      lappend groups [group_of $object]
    } else {
      lappend start_units $object
    }
  }
  set groups [lsort -unique $groups]
  set start_units [lsort -unique $start_units]
  set end_units {}
  set end_pins {}
  foreach end $ends {
    lassign $end kind object pin
    switch $kind {
      port {lappend end_units "output ports"}
      macro {lappend end_units [expr {[string match u_row_copy* $object] ? "row-copy macros" : "bank macros"}]}
      register {lappend end_units $object}
    }
    lappend end_pins $pin
  }
  set end_units [lsort -unique $end_units]

  set register_port 0
  foreach unit [concat $start_units $end_units] {
    if {$unit in $register_port_units} {
      set register_port 1
    }
  }
  if {[llength $groups] == 1 && [llength $start_units] == 0} {
    set class "first stage: [lindex $groups 0]"
    foreach port $ports {
      dict incr bit_counts $port
    }
  } elseif {[llength $groups] > 0} {
    set class "shared: input ports and other startpoints"
    dict incr shared_sets "from [join [concat $groups $start_units] { + }]"
  } elseif {$register_port} {
    set class "register port"
  } elseif {[llength $end_units] == 0} {
    set class "other: no endpoint"
  } elseif {$end_units eq [list "output ports"]} {
    set class "output ports"
  } elseif {[llength $end_units] == 1 && [string match *macros [lindex $end_units 0]]} {
    set class "macro inputs: [lindex $end_units 0]"
  } elseif {[llength $end_units] == 1} {
    set class "internal: [lindex $end_units 0]"
  } else {
    set class "shared: endpoints in several units"
    dict incr shared_sets "to [join $end_units { + }]"
  }

  if {[dict exists $tree_names $name]} {
    set stage tree
  } elseif {[dict exists $test_names $name]} {
    set stage capture
  } else {
    set stage route
  }
  dict incr counts "$class|total"
  dict incr counts "$class|$stage"
  if {[lsort -unique $end_pins] eq "SI"} {
    dict incr counts "$class|scan"
    dict incr counts "all|scan"
  }
  dict incr counts "all|total"
  dict incr counts "all|$stage"
}

# hold buffers of the earlier stages gone by the final database
set missing 0
foreach name [concat [dict keys $tree_names] [dict keys $test_names]] {
  if {[$block findInst $name] eq "NULL"} {
    incr missing
  }
}
puts [format "hold buffers: %d in 6_final (%d tree stage, %d test modes at the tree, %d global route and after), %d earlier ones missing" \
  [dict get $counts all|total] [dict get $counts all|tree] [dict get $counts all|capture] \
  [dict get $counts all|route] $missing]

# class table
proc count {class column} {
  return [expr {[dict exists $::counts "$class|$column"] ? [dict get $::counts "$class|$column"] : 0}]
}
set classes {}
foreach {pattern group} $input_groups {
  lappend classes "first stage: $group"
}
lappend classes "register port"
set internal {}
foreach key [dict keys $counts internal:*|total] {
  lappend internal [list [lindex [split $key |] 0] [dict get $counts $key]]
}
foreach entry [lsort -integer -decreasing -index 1 $internal] {
  lappend classes [lindex $entry 0]
}
foreach key [lsort [dict keys $counts *|total]] {
  set class [lindex [split $key |] 0]
  if {$class ni $classes && $class ne "all"} {
    lappend classes $class
  }
}
lappend classes all

set total [dict get $counts all|total]
set class_rows [list {Class Buffers Share "Tree stage" "Test modes" "Global route" "SI only"}]
foreach class $classes {
  lappend class_rows [list [expr {$class eq "all" ? "Total" : $class}] [count $class total] \
    [format %.1f%% [expr {100.0 * [count $class total] / $total}]] [count $class tree] \
    [count $class capture] [count $class route] [count $class scan]]
}

set shared_rows [list {"Shared between" Buffers}]
set rare 0
foreach {units number} [lsort -stride 2 -index 1 -integer -decreasing $shared_sets] {
  if {$number < 5} {
    incr rare $number
  } else {
    lappend shared_rows [list $units $number]
  }
}
lappend shared_rows [list "other sets, under 5 buffers each" $rare]

# hold buffers per bit in each input group
set bit_rows [list {"Input group" Bits Buffers Min Median Max}]
foreach {pattern group} $input_groups {
  set per_bit {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [group_of $port] eq $group} {
      lappend per_bit [expr {[dict exists $bit_counts $port] ? [dict get $bit_counts $port] : 0}]
    }
  }
  set per_bit [lsort -integer $per_bit]
  set bits [llength $per_bit]
  set median [expr {([lindex $per_bit [expr {($bits - 1) / 2}]] + [lindex $per_bit [expr {$bits / 2}]]) / 2.0}]
  lappend bit_rows [list $group $bits [count "first stage: $group" total] [lindex $per_bit 0] \
    [format %g $median] [lindex $per_bit end]]
}

# reStructuredText simple table, first column left
proc write_table {channel rows} {
  set widths {}
  foreach row $rows {
    for {set k 0} {$k < [llength $row]} {incr k} {
      set length [string length [lindex $row $k]]
      if {$k >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $k]} {
        lset widths $k $length
      }
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}]]
  puts $channel $rule
  for {set line 0} {$line < [llength $rows]} {incr line} {
    set row [lindex $rows $line]
    set cells {}
    for {set k 0} {$k < [llength $row]} {incr k} {
      lappend cells [format [expr {$k == 0 ? "%-*s" : "%*s"}] [lindex $widths $k] [lindex $row $k]]
    }
    puts $channel [string trimright [join $cells]]
    if {$line == 0 || $line == [llength $rows] - 1} {
      puts $channel $rule
    }
  }
  puts $channel ""
}

puts "Classes"
write_table stdout $class_rows
puts "Shared buffers"
write_table stdout $shared_rows
puts "First-stage buffers per input bit"
write_table stdout $bit_rows
