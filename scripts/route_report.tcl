# Routed wire of the pass-through bus by layer, over the bank row and in all
#   openroad -no_init -exit scripts/route_report.tcl   (env ROUTE_DB)
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the bank row's extent
set row_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {$row_left eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_left row_bottom row_right row_top
  }
  set row_left [expr {min($row_left, [$box xMin])}]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
  set row_top [expr {max($row_top, [$box yMax])}]
}
if {$row_left eq ""} {
  puts "route_report: no bank macro found"
  exit 1
}

# nets from the west stage to the east stage
set total [dict create]
set over [dict create]
set nets 0
foreach net [$block getNets] {
  if {![string match "u_pt_pipe.west_stage_*" [$net getName]]} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "route_report: [$net getName] has no routed wire"
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
    dict incr total $layer 0
    dict set total $layer [expr {[dict get $total $layer] + $length}]
    set left [expr {max([$shape xMin], $row_left)}]
    set right [expr {min([$shape xMax], $row_right)}]
    if {$right > $left && [$shape yMin] < $row_top && [$shape yMax] > $row_bottom} {
      dict incr over $layer 0
      dict set over $layer [expr {[dict get $over $layer] + double($right - $left) / $dbu}]
    }
  }
}
puts [format "route_report: %d pass-through nets, bank row x %.1f to %.1f um" $nets \
  [expr {double($row_left) / $dbu}] [expr {double($row_right) / $dbu}]]
puts "route_report: layer  total um  over the bank row um"
foreach layer [lsort [dict keys $total]] {
  set above [expr {[dict exists $over $layer] ? [dict get $over $layer] : 0.0}]
  puts [format "route_report: %-5s %9.1f %9.1f" $layer [dict get $total $layer] $above]
}
