# Power grid: M1 and M2 follow the rows, straps on M5, M6 and M7 carry the
# supply down from a mesh on M8 and M9, which holds the block's power pins.
# Pitches come from the drop analysis of r10 (runs/r12_power_grid.rst): M6 and
# M7 at twice the density of r10, M8 and M9 likewise, and the row copies with
# a grid of their own.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rows beside the bank row are short, so the M5 pitch is set to put one
# strap pair over the middle of the pass-through strip at each end of the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_left [$core xMax]
set row_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin])}]
    set row_right [expr {max($row_right, [[$inst getBBox] xMax])}]
  }
}
set west_middle [expr {([$core xMin] + $row_left) / 2.0 / $dbu}]
set east_middle [expr {([$core xMax] + $row_right) / 2.0 / $dbu}]
set strap_pair [expr {2 * 0.12 + 0.072}]
set spans [expr {round(($east_middle - $west_middle) / 5.4)}]
set m5_pitch [expr {round(($east_middle - $west_middle) / $spans / 0.048) * 0.048}]
set m5_offset [expr {fmod($west_middle - $strap_pair / 2 - double([$core xMin]) / $dbu, $m5_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

# A row copy draws about 5.5 mW on 8.4 x 28 um, six times the density of a bank.
# With the core straps alone its current crowded into one or two M5 straps and
# ran along M6 to the nearest M7 (r10: 18 to 27 mV in M6). Its own M5 and M6
# straps spread it over every M4 pin strip and every M7 strap above.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
