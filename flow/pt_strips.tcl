# Pass-through strips. The west stage of the bus goes into the rows west of the bank row and the east
# stage into those east of it, within the row's height, so that the bus between the stages crosses
# over the banks on M6. Left to the placer, both stages spread over the whole die and 244 of the 288
# bits ran around the bank row (r10). A region fence on these strips made global placement diverge
# (GPL-0305), so the flops are set on legal sites here, in the pin order from south to north, and
# fixed through global placement. flow/pt_release.tcl frees them afterwards, so that repair may size
# them and legalization moves them only as far as that needs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# bank row and its end strips
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 917 "expected 8 banks, found [llength $banks]"
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set strips [dict create \
  west [list [$core xMin] [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] - $halo}] west_stage pt_in] \
  east [list [expr {[tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]] + $halo}] [$core xMax] pt_out pt_out]]

# bus order from south to north, as the pin-order file gives it
set order {}
set listing [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^pt_in_(data|side)\[([0-9]+)\]\s} $line -> field bit]} {
    lappend order [list $field $bit]
  }
}
close $listing
if {[llength $order] != 288} {
  utl::error FLW 918 "[llength $order] pass-through pairs in $::env(PIN_ORDER_FILE), 288 expected"
}

dict for {side geometry} $strips {
  lassign $geometry left right stage _
  set flops {}
  foreach entry $order {
    lassign $entry field bit
    set name [expr {$stage eq "west_stage" ? "u_pt_pipe.west_stage_$field\\\[$bit\\\]\$_DFF_P_" : "u_pt_pipe.pt_out_$field\\\[$bit\\\]\$_DFF_P_"}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 919 "pass-through flop $name not found"
    }
    lappend flops $inst
  }
  set width [[[lindex $flops 0] getMaster] getWidth]

  # free sites in each row of the strip, between the fixed cells (taps) already there
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $row_bottom && [$box yMin] < $row_top} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }
  set slots {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x y
    set height [[$row getSite] getHeight]
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    if {$y < $row_bottom || $y + $height > $row_top || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set row_left [expr {max($left, [$row_box xMin])}]
    set row_right [expr {min($right, [$row_box xMax])}]
    set taken {}
    foreach box $fixed {
      lassign $box box_left box_bottom box_right
      if {$box_bottom == $y && $box_right > $row_left && $box_left < $row_right} {
        lappend taken [list $box_left $box_right]
      }
    }
    set x [expr {$origin_x + int(ceil(double($row_left - $origin_x) / $site)) * $site}]
    while {$x + $width <= $row_right} {
      set blocked ""
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set blocked [lindex $span 1]
        }
      }
      if {$blocked ne ""} {
        set x [expr {$origin_x + int(ceil(double($blocked - $origin_x) / $site)) * $site}]
        continue
      }
      lappend slots [list $x $y [$row getOrient]]
      set x [expr {$x + $width}]
    }
  }
  if {[llength $slots] < [llength $flops]} {
    utl::error FLW 921 "$side strip: [llength $slots] sites for [llength $flops] flops"
  }

  # spread evenly from south to north
  set slots [lsort -integer -index 1 [lsort -integer -index 0 $slots]]
  for {set k 0} {$k < [llength $flops]} {incr k} {
    lassign [lindex $slots [expr {$k * [llength $slots] / [llength $flops]}]] x y orient
    set inst [lindex $flops $k]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 925 [format "pass-through %s stage: %d flops on %d sites, %.2f to %.2f um by %.2f to %.2f um" $side \
    [llength $flops] [llength $slots] [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($row_bottom) / $dbu}] [expr {double($row_top) / $dbu}]]
}
