# Signal tracks that the power straps take on M5, M6 and M7 over the bank row.
# Environment: CHECK_DB. A track is taken when a strap, widened by the layer's spacing and half a
# wire, covers its center line somewhere over the row.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# bank row
set row ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {$row eq ""} {
    set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $row x0 y0 x1 y1
    set row [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$row eq ""} {
  puts "strap_tracks: no bank found"
  exit 1
}
lassign $row row_x0 row_y0 row_x1 row_y1
puts [format "strap_tracks: bank row %.2f to %.2f um east-west, %.2f to %.2f um north-south" \
  [expr {double($row_x0) / $dbu}] [expr {double($row_x1) / $dbu}] [expr {double($row_y0) / $dbu}] [expr {double($row_y1) / $dbu}]]

foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  if {$vertical} {
    set tracks [$grid getGridX]
    set low $row_x0
    set high $row_x1
  } else {
    set tracks [$grid getGridY]
    set low $row_y0
    set high $row_y1
  }
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        # only straps that run over the row
        if {$vertical} {
          if {[$box yMax] <= $row_y0 || [$box yMin] >= $row_y1} {
            continue
          }
          lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        } else {
          if {[$box xMax] <= $row_x0 || [$box xMin] >= $row_x1} {
            continue
          }
          lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  if {$total == 0} {
    puts "strap_tracks: no $layer_name track over the bank row"
    exit 1
  }
  puts [format "strap_tracks: %s %s: %d of %d tracks over the bank row taken by straps (%.1f%%), %d left" \
    $layer_name [expr {$vertical ? "vertical" : "horizontal"}] $taken $total [expr {100.0 * $taken / $total}] [expr {$total - $taken}]]
}
