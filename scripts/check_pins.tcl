# Pass-through pin order and heights against the pin-order file (check_floorplan.tcl checks the edges).
# Environment: CHECK_DB (the .odb), PIN_ORDER_FILE (default the committed flow/tenon_cwf.pin_order).

set problems 0
proc problem {message} {
  puts "check_pins: $message"
  incr ::problems
}

proc finish {} {
  puts "check_pins: $::problems problems"
  puts "check_pins: [expr {$::problems ? {FAIL} : {PASS}}]"
  exit [expr {$::problems ? 1 : 0}]
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  problem "no database (CHECK_DB)"
  finish
}
set order_file [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) :
                      "[file dirname [file dirname [file normalize [info script]]]]/flow/tenon_cwf.pin_order"}]
if {![file exists $order_file]} {
  problem "pin-order file $order_file is missing"
  finish
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre height and layer of a pin, or an empty list if it is not placed.
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

# pairs as the file lists them, south to north
set pairs {}
set listed [dict create]
set file [open $order_file]
foreach line [split [read $file] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (\S+) ([0-9.]+)$} $line -> west east layer y]} {
    problem "pin-order file line not understood: $line"
    continue
  }
  lappend pairs [list $west $east $layer $y]
  foreach name [list $west $east] {
    dict incr listed $name
  }
  if {![regexp {^pt_in_(data|side)\[(\d+)\]$} $west -> field bit] || $east ne "pt_out_$field\[$bit\]"} {
    problem "pin-order file pairs $west with $east, not bit for bit"
  }
}
close $file

# every pass-through port listed once
set bus_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pt_in_* $name] || [string match pt_out_* $name]} {
    incr bus_ports
    if {![dict exists $listed $name]} {
      problem "port $name is missing from the pin-order file"
    }
  }
}
dict for {name count} $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    problem "pin-order file names $name, which the design lacks"
  } elseif {$count > 1} {
    problem "pin-order file lists $name $count times"
  }
}

# both pins of a pair at one height, on the file's layer
set west_heights {}
set east_heights {}
foreach pair $pairs {
  lassign $pair west east layer y
  set places {}
  foreach name [list $west $east] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      continue
    }
    set place [pin_place $bterm]
    if {$place eq {}} {
      problem "pin $name is not placed as one shape"
      continue
    }
    if {[lindex $place 1] ne $layer} {
      problem "pin $name is on [lindex $place 1], the pin-order file says $layer"
    }
    if {[lindex $place 0] != round($y * $dbu)} {
      problem [format "pin %s is at y %.3f um, the pin-order file says %s" $name [expr {double([lindex $place 0]) / $dbu}] $y]
    }
    dict set places $name [lindex $place 0]
  }
  if {[dict size $places] == 2} {
    set west_y [dict get $places $west]
    set east_y [dict get $places $east]
    if {$west_y != $east_y} {
      problem [format "%s is at y %.3f um and %s at %.3f um" $west [expr {double($west_y) / $dbu}] \
        $east [expr {double($east_y) / $dbu}]]
    }
    lappend west_heights [list $west $west_y]
    lappend east_heights [list $east $east_y]
  }
}

# Sorted by height, each edge must give the file's order from south to north.
foreach heights [list $west_heights $east_heights] edge {west east} {
  set wanted {}
  foreach entry $heights {
    lappend wanted [lindex $entry 0]
  }
  set placed {}
  foreach entry [lsort -integer -index 1 $heights] {
    lappend placed [lindex $entry 0]
  }
  set misplaced 0
  foreach name $wanted actual $placed {
    if {$name ne $actual} {
      if {$misplaced == 0} {
        problem "$edge edge out of the pin-order file's order: $actual stands where $name should"
      }
      incr misplaced
    }
  }
  if {$misplaced > 1} {
    problem "$edge edge: $misplaced pins out of order in all"
  }
  set ties [expr {[llength $heights] - [llength [lsort -unique -integer [lmap entry $heights {lindex $entry 1}]]]}]
  if {$ties > 0} {
    problem "$edge edge: $ties pins share a height with another"
  }
}

puts "check_pins: [file tail $::env(CHECK_DB)]: [llength $pairs] pairs in [file tail $order_file], $bus_ports pass-through ports"
finish
