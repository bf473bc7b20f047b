# Scan chains re-stitched along the built clock tree, each with its own flops and ports

source $::env(PROJECT_ROOT)/flow/scan_report.tcl

set block [ord::get_db_block]
set placed_file $::env(RESULTS_DIR)/tenon_cwf.scan_chains_placed
set record_file $::env(RESULTS_DIR)/tenon_cwf.scan_chains

proc restitch_plain {name} {
  return [string map {\\ {}} $name]
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A buffer left without loads by the new links, and the buffers feeding it
proc restitch_remove_dead {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
    return
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
  if {$input ne "NULL"} {
    set driver [scan_driver $input]
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0 && $driver ne ""} {
      restitch_remove_dead [$driver getInst]
    }
  }
}

lassign [scan_link_counts] links across_before
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [restitch_plain [$inst getName]] $inst
  }
}

# chains as recorded
set chains {}
set listing [open $placed_file]
foreach line [split [read $listing] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  if {![dict exists $flops $name]} {
    utl::error FLW 962 "flop $name of chain $chain is not in the design"
  }
  dict lappend chains $chain [dict get $flops $name]
}
close $listing

# synchronizer stages, first stage ahead of its second
set sync_paths {}
set listing [open $::env(OBJECTS_DIR)/synchronizers.txt]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^sync_2ff (\S+)$} $line -> path]} {
    lappend sync_paths $path
  }
}
close $listing

proc restitch_owner {inst paths} {
  set name [restitch_plain [$inst getName]]
  foreach path $paths {
    if {[string first "$path." $name] == 0} {
      return $path
    }
  }
  return ""
}

# The stitcher puts both stages of a synchronizer next to each other, first stage ahead.
proc restitch_units {members paths} {
  set units {}
  set held ""
  foreach inst $members {
    set owner [restitch_owner $inst $paths]
    if {$owner eq ""} {
      lappend units [list $inst]
    } elseif {$held eq ""} {
      set held [list $owner $inst]
    } elseif {[lindex $held 0] eq $owner} {
      lappend units [list [lindex $held 1] $inst]
      set held ""
    } else {
      utl::error FLW 963 "synchronizer stages of $owner are not adjacent in the chain"
    }
  }
  if {$held ne ""} {
    utl::error FLW 964 "synchronizer [lindex $held 0] has a single stage in its chain"
  }
  return $units
}

set record [open $record_file w]
puts $record "# written by flow/scan_restitch.tcl: chain, position from scan_in, flop"
dict for {chain members} $chains {
  set units [restitch_units $members $sync_paths]

  # the chain's entry net and its exit pin towards scan_out, which may sit behind port buffers
  set entry [[[lindex $members 0] findITerm SI] getNet]
  set last_output [[[lindex $members end] findITerm QN] getNet]
  set exit_pin [$block findBTerm "scan_out\[$chain\]"]
  set net [$exit_pin getNet]
  while {$net ne $last_output} {
    set driver [scan_driver $net]
    if {$driver eq "" || [[$driver getMTerm] getName] eq "QN"} {
      utl::error FLW 965 "scan_out\[$chain\] is not reached from the last flop of its chain"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      break
    }
    set exit_pin [[$driver getInst] findITerm A]
    set net [$exit_pin getNet]
  }

  # units by the clock net of their first flop
  set leaves {}
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }

  # Consecutive flops on one clock net see little skew, so the test-mode hold repair needs few
  # buffers between them. The chain takes the clock net nearest to its last flop, walks all of
  # that net's flops by nearest neighbour, and then moves on. It starts at the flop that placement
  # put first: started at the scan_in pin, chain 0 began on a register-port flop in r14, on
  # reg_clk, so the functional timing models had no clk arc at scan_in[0].
  # It also ends at the flop that placement put last: r15 ended chain 0 on the register port's
  # xfer_req, a reg_clk flop and a crossing's source, whose output then reached scan_out[0].
  set point [restitch_center [lindex $units 0 0]]
  set tail [lindex $units end]
  dict for {leaf members_of_leaf} $leaves {
    set index [lsearch -exact $members_of_leaf $tail]
    if {$index >= 0} {
      set members_of_leaf [lreplace $members_of_leaf $index $index]
      if {[llength $members_of_leaf]} {
        dict set leaves $leaf $members_of_leaf
      } else {
        dict unset leaves $leaf
      }
      break
    }
  }
  set order {}
  while {[dict size $leaves] > 0} {
    set best ""
    dict for {leaf members_of_leaf} $leaves {
      foreach unit $members_of_leaf {
        set distance [restitch_distance $point [restitch_center [lindex $unit 0]]]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set leaf [lindex $best 1]
    set remaining [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[llength $remaining] > 0} {
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        set distance [restitch_distance $point [restitch_center [lindex $remaining $index 0]]]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      set unit [lindex $remaining $nearest]
      set remaining [lreplace $remaining $nearest $nearest]
      lappend order {*}$unit
      set point [restitch_center [lindex $unit end]]
    }
  }
  lappend order {*}$tail

  # old links off, then the new order
  set feeders {}
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set driver [scan_driver [$scan_input getNet]]
    if {$driver ne ""} {
      lappend feeders [[$driver getInst] getName]
    }
    $scan_input disconnect
  }
  $exit_pin disconnect
  set net $entry
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $record "$chain $position [restitch_plain [$inst getName]]"
    incr position
  }
  $exit_pin connect $net
  foreach feeder [lsort -unique $feeders] {
    set feeder [$block findInst $feeder]
    if {$feeder ne "NULL"} {
      restitch_remove_dead $feeder
    }
  }
}
close $record

lassign [scan_link_counts] links across_after
utl::info FLW 966 "scan chains re-stitched by clock net: $links links, $across_before across clock nets before, $across_after after"
