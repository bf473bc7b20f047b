# Scan chains, stitched by location after the first global placement. The die
# is cut into vertical stripes of equal flop count, one chain a stripe, and each
# chain runs north to south in rows that alternate direction, from scan_in[k]
# on the north edge to scan_out[k] on the south edge. SDFH has only QN, so the
# data inverts at every flop. Both stages of a synchronizer go into the chain
# together, first stage ahead, so that no chain ends on a first stage.

# pass-through flops into their strips, and register clones, before the chains are drawn
source $::env(PROJECT_ROOT)/flow/pt_strips.tcl
source $::env(PROJECT_ROOT)/flow/clone_registers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set row_band [expr {round(2.7 * $dbu)}]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that reach PIN through at most three levels of logic.
proc fan_in_flops {pin {depth 3}} {
  set found {}
  set net [$pin getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      lappend found $driver
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[fan_in_flops $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# A driver left without loads, and then its own constant or buffer feeders.
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set feeders {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set feeder [[lindex [$net getITerms] 0] getInst]
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
      lappend feeders $feeder
    }
  }
  odb::dbInst_destroy $inst
  foreach feeder $feeders {
    remove_dead $feeder
  }
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain [$inst getName]]_scan"]
    $pin connect $net
  }
  return $net
}

# synchronizer flops
set sync_paths {}
set listing [open $::env(OBJECTS_DIR)/synchronizers.txt]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^sync_2ff (\S+)$} $line -> path]} {
    lappend sync_paths $path
  }
}
close $listing

set flops {}
set sync_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain [$inst getName]]
  set owner ""
  foreach path $sync_paths {
    if {[string first "$path." $name] == 0} {
      set owner $path
    }
  }
  if {$owner eq ""} {
    lappend flops $inst
  } else {
    dict lappend sync_flops $owner $inst
  }
}

# Units to order: single flops, and synchronizer pairs at their first stage.
set units {}
foreach inst $flops {
  lappend units [list {*}[center $inst] [list $inst]]
}
dict for {path members} $sync_flops {
  set paired {}
  foreach second $members {
    foreach first [fan_in_flops [$second findITerm D]] {
      if {$first in $members && $first ne $second} {
        lappend units [list {*}[center $first] [list $first $second]]
        lappend paired $first $second
      }
    }
  }
  if {[llength $paired] != [llength $members] || [llength [lsort -unique $paired]] != [llength $members]} {
    utl::error FLW 920 "cannot pair the stages of synchronizer $path"
  }
}
set total 0
foreach unit $units {
  incr total [llength [lindex $unit 2]]
}

# stripes of equal flop count, west to east
set units [lsort -integer -index 0 $units]
set stripes {}
set stripe {}
set count 0
foreach unit $units {
  lappend stripe $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= $total * ([llength $stripes] + 1) / $chains && [llength $stripes] < $chains - 1} {
    lappend stripes $stripe
    set stripe {}
  }
}
lappend stripes $stripe

set record [open $::env(RESULTS_DIR)/tenon_cwf.scan_chains w]
puts $record "# written by flow/scan_stitch.tcl: chain, position from scan_in, flop"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  # north to south in bands of rows, alternating west-east and east-west
  set bands {}
  foreach unit [lindex $stripes $chain] {
    dict lappend bands [expr {-[lindex $unit 1] / $row_band}] $unit
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach unit $members {
      lappend order {*}[lindex $unit 2]
    }
    set eastward [expr {!$eastward}]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $record "$chain $position [plain [$inst getName]]"
    incr position
  }

  # scan_out[k] leaves the last flop's output net; the constant that drove it goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_dead $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  lappend lengths [llength $order]
}
close $record

# The clock-tree stage re-stitches the chains from this copy, which stays as placement left it when
# that stage runs again.
file copy -force $::env(RESULTS_DIR)/tenon_cwf.scan_chains $::env(RESULTS_DIR)/tenon_cwf.scan_chains_placed
utl::info FLW 922 "stitched $total flops into $chains chains of [join $lengths {, }]"
