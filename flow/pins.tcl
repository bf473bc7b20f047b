# Pin placement. The pass-through bus enters on the west edge and leaves on the
# east edge, each bit at the height that the committed pin-order file gives it.
# place_pins then spreads the other groups along their edges.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# pass-through bus, south to north
set order [open $::env(PIN_ORDER_FILE)]
set pairs 0
foreach line [split [read $order] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (M\d) ([0-9.]+)$} $line -> west east layer y]} {
    error "pins: line of $::env(PIN_ORDER_FILE) not understood: $line"
  }
  if {$y <= 0 || $y >= $die_height} {
    error "pins: $west and $east at y $y um lie off the $die_height um edge"
  }
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr pairs
}
close $order
puts "pins: $pairs pass-through pairs placed from $::env(PIN_ORDER_FILE)"

# copy beside the results, for the ECO variant and the hand-off
file copy -force $::env(PIN_ORDER_FILE) $::env(RESULTS_DIR)/tenon_cwf.pin_order

# The clock enters at the middle of the north edge, so that the tree's root sits near the core's centre
# line. From the north-east corner, where the pin placer put it until r17, the trunk crossed 177 um to the
# centre, and the tree-stage trial t5 with the pin moved read the flops' mean clock 35 ps earlier at SS.
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2.0}] $die_height] \
  -force_to_die_boundary

# north and south groups
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match pt_* $name] || $name eq "clk"} {
    continue
  }
  if {[string match out_* $name] || [string match scan_out* $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
# The output stream sits at the middle of the south edge, under the output formatter, which the
# pin placer otherwise drew east with its pins (r10).
set south_middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" [expr {$south_middle - 40.0}] [expr {$south_middle + 40.0}]]
