# Macro placement. The bank row lies under the north band: four bank pairs,
# k = 0 to 3 from west to east, each pair mirrored so that the pin edges of its
# two banks face a common channel. The pairs stand back to back, where the banks
# have no pins, and the rest of the width goes to the pass-through strips at
# both ends of the row. The row copies face each other across a channel of the
# same width at the centre of the south band, under the bank row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(BANK_CHANNEL)
set halo $::env(MACRO_HALO)

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The pin edge of both macros is the west one, so the western macro of a pair is mirrored.
proc place_facing {west east left bottom channel} {
  lassign [macro_size $west] width height
  place_macro -macro_name [$west getName] -location [list $left $bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$left + $width + $channel}] $bottom] -orientation R0
}

# banks by pair
set pairs {}
set row_copies {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {^(.*bank_pair[^.]*)\.} [$inst getName] -> pair]} {
      utl::error FLW 910 "bank [$inst getName] is not inside a bank pair"
    }
    dict lappend pairs $pair $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend row_copies $inst
  }
}
if {[dict size $pairs] != 4 || [llength $row_copies] != 2} {
  utl::error FLW 911 "expected 4 bank pairs and 2 row copies, found [dict size $pairs] and [llength $row_copies]"
}

# bank row
set pair_names [lsort -dictionary [dict keys $pairs]]
lassign [macro_size [lindex [dict get $pairs [lindex $pair_names 0]] 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel}]
set strip [expr {($core_right - $core_left - 4 * $pair_width) / 2.0}]
if {$strip < 2 * $halo} {
  utl::error FLW 912 [format "core too narrow for the bank row: %.2f um strips at its ends" $strip]
}
set bank_bottom [expr {$core_top - $::env(NORTH_BAND) - $bank_height}]
set left [expr {$core_left + $strip}]
foreach pair $pair_names {
  set banks [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $pairs $pair]]
  if {[llength $banks] != 2} {
    utl::error FLW 913 "bank pair $pair holds [llength $banks] banks"
  }
  place_facing {*}$banks $left $bank_bottom $channel
  set left [expr {$left + $pair_width}]
}

# row copies, centred under the bank row
set row_copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $row_copies]
lassign [macro_size [lindex $row_copies 0]] copy_width copy_height
set copy_left [expr {($core_left + $core_right) / 2.0 - $copy_width - $channel / 2.0}]
set copy_bottom [expr {$bank_bottom - $::env(ROW_COPY_GAP) - $copy_height}]
place_facing {*}$row_copies $copy_left $copy_bottom $channel

# keep-outs: a hard placement blockage of one halo around every macro
foreach inst [concat {*}[dict values $pairs] $row_copies] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  utl::info FLW 914 [format "%s at %.3f %.3f %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

