# Scan chains re-stitched along the built clock tree, each chain a run of whole clock leaves

source $::env(PROJECT_ROOT)/flow/scan_report.tcl

set block [ord::get_db_block]

# The flow sources this file inside a procedure, so the tables that the walk and the sorts read
# live in a namespace of their own.
namespace eval restitch {}
foreach name {weight leaf_units children tree_order walk_point leaf_index heads unit_leaf} {
  upvar #0 restitch::$name $name
}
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

lassign [scan_link_counts] links leaves_before - - parents_before
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [restitch_plain [$inst getName]] $inst
  }
}

# chains as placement recorded them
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

# Each chain keeps its entry net, its head and its tail. The head stays because chain 0 began on a
# register-port flop in r14 when started at the scan_in pin, on reg_clk, so the functional timing
# models had no clk arc at scan_in[0]. The tail stays because r15 ended chain 0 on the register
# port's xfer_req, a reg_clk flop and a crossing's source, whose output then reached scan_out[0].
set all_units {}
set entries {}
set exits {}
set heads {}
set tails {}
set total 0
dict for {chain members} $chains {
  set units [restitch_units $members $sync_paths]
  lappend all_units {*}$units
  incr total [llength $members]
  dict set heads $chain [lindex $units 0]
  dict set tails $chain [lindex $units end]
  dict set entries $chain [[[lindex $members 0] findITerm SI] getNet]

  # exit pin towards scan_out, which may sit behind port buffers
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
  dict set exits $chain $exit_pin
}

# Clock tree from the leaves up. A buffer or inverter hangs below the net at its A pin and a clock
# gate below the net at its CLK pin. A net driven by a port or by any other cell (the clock mux) is
# a root.
proc restitch_parent {net} {
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $master]} {
    set input [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } else {
    return ""
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

set unit_leaf {}
set leaf_units {}
set children {}
set roots {}
set weight {}
foreach unit $all_units {
  set leaf [[[lindex $unit 0] findITerm CLK] getNet]
  dict set unit_leaf $unit $leaf
  dict lappend leaf_units $leaf $unit
  lassign [restitch_center [lindex $unit 0]] x y
  set node $leaf
  while {1} {
    if {[dict exists $weight $node]} {
      lassign [dict get $weight $node] count sum_x sum_y
    } else {
      lassign {0 0 0} count sum_x sum_y
    }
    set known [dict exists $weight $node]
    dict set weight $node [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    set parent [restitch_parent $node]
    if {$parent eq ""} {
      if {!$known} {
        lappend roots $node
      }
      break
    }
    if {!$known} {
      dict lappend children $parent $node
    }
    set node $parent
  }
}

proc restitch_centroid {node} {
  lassign [dict get $::restitch::weight $node] count sum_x sum_y
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Depth first from the root. At each net its own flops come first, then its children, the one
# nearest to the walk's last leaf ahead of the others.
proc restitch_walk {node} {
  if {[dict exists $::restitch::leaf_units $node]} {
    lappend ::restitch::tree_order $node
    set ::restitch::walk_point [restitch_centroid $node]
  }
  if {![dict exists $::restitch::children $node]} {
    return
  }
  set remaining [dict get $::restitch::children $node]
  while {[llength $remaining]} {
    set nearest 0
    set nearest_distance ""
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      set distance [restitch_distance $::restitch::walk_point [restitch_centroid [lindex $remaining $index]]]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set child [lindex $remaining $nearest]
    set remaining [lreplace $remaining $nearest $nearest]
    restitch_walk $child
  }
}

# the largest tree first
set tree_order {}
set walk_point [restitch_center [lindex [dict get $heads [lindex [dict keys $chains] 0]] 0]]
foreach root [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::restitch::weight $b] 0] - [lindex [dict get $::restitch::weight $a] 0]}
}}} $roots] {
  restitch_walk $root
}
set leaf_index {}
set index 0
foreach leaf $tree_order {
  dict set leaf_index $leaf $index
  incr index
}

# The head's and the tail's leaves belong to their chain. A leaf claimed by two chains stays with
# the first, and the other chain takes only its own head or tail unit from it.
set claimed {}
set own_units {}
dict for {chain members} $chains {
  foreach unit [list [dict get $heads $chain] [dict get $tails $chain]] {
    set leaf [dict get $unit_leaf $unit]
    if {![dict exists $claimed $leaf]} {
      dict set claimed $leaf $chain
    } elseif {[dict get $claimed $leaf] ne $chain} {
      dict lappend own_units $chain $unit
    }
  }
}
set loose {}
dict for {chain units} $own_units {
  lappend loose {*}$units
}
set leaf_size {}
dict for {leaf units} $leaf_units {
  set size 0
  foreach unit $units {
    if {$unit ni $loose} {
      incr size [llength $unit]
    }
  }
  dict set leaf_size $leaf $size
}

# Placement gave each chain a stripe of the die, so several chains met on one clock leaf and their
# links crossed the tree. Now the chains take the free leaves in tree order, one after the other in
# the tree order of their heads, so sibling leaves follow each other. Every chain holds
# the total divided by the chain count, and the first ones one flop more for the remainder. The
# tree builder's leaves hold up to 24 flops, so a small gap left at the end of a chain rarely fits
# a leaf. The chain's last 40 flops or so are therefore picked as a set of whole leaves that sums
# exactly, from the leaves that follow in tree order, the nearest first.
set chain_order [lsort -command {apply {{a b} {
  expr {[dict get $::restitch::leaf_index [dict get $::restitch::unit_leaf [dict get $::restitch::heads $a]]] -
        [dict get $::restitch::leaf_index [dict get $::restitch::unit_leaf [dict get $::restitch::heads $b]]]}
}}} [dict keys $chains]]
set chain_count [llength $chain_order]
set free {}
foreach leaf $tree_order {
  if {![dict exists $claimed $leaf]} {
    lappend free $leaf
  }
}
set chain_leaves {}
set fill_reserve 40
set split_leaves 0
set rank 0
foreach chain $chain_order {
  set target [expr {$total / $chain_count + ($rank < $total % $chain_count ? 1 : 0)}]
  incr rank
  set need $target
  if {[dict exists $own_units $chain]} {
    foreach unit [dict get $own_units $chain] {
      incr need -[llength $unit]
    }
  }
  dict for {leaf owner} $claimed {
    if {$owner eq $chain} {
      incr need -[dict get $leaf_size $leaf]
      dict lappend chain_leaves $chain $leaf
    }
  }
  if {$rank == $chain_count} {
    foreach leaf $free {
      dict lappend chain_leaves $chain $leaf
    }
    set free {}
    break
  }
  while {[llength $free] && [dict get $leaf_size [lindex $free 0]] <= $need - $fill_reserve} {
    set free [lassign $free leaf]
    incr need -[dict get $leaf_size $leaf]
    dict lappend chain_leaves $chain $leaf
  }
  if {$need <= 0} {
    continue
  }

  # sums reached by the first leaves of the window, each with the window positions that make it
  set window [lrange $free 0 39]
  set reach [dict create 0 {}]
  for {set position 0} {$position < [llength $window] && ![dict exists $reach $need]} {incr position} {
    set size [dict get $leaf_size [lindex $window $position]]
    foreach {sum picks} [dict get $reach] {
      set next [expr {$sum + $size}]
      if {$next <= $need && ![dict exists $reach $next]} {
        dict set reach $next [concat $picks $position]
      }
    }
  }
  if {[dict exists $reach $need]} {
    foreach position [lreverse [dict get $reach $need]] {
      dict lappend chain_leaves $chain [lindex $window $position]
      set free [lreplace $free $position $position]
    }
    continue
  }

  # No subset fits, so the next leaf is split and its first units stay with this chain.
  set leaf [lindex $free 0]
  set taken {}
  set kept {}
  foreach unit [dict get $leaf_units $leaf] {
    if {$unit in $loose} {
      continue
    }
    if {[llength $unit] <= $need} {
      lappend taken $unit
      incr need -[llength $unit]
    } else {
      lappend kept $unit
    }
  }
  dict lappend own_units $chain {*}$taken
  lappend loose {*}$taken
  dict set leaf_size $leaf [expr {[dict get $leaf_size $leaf] - [llength [join $taken]]}]
  incr split_leaves
}

# one leaf's units by nearest neighbour from POINT
proc restitch_leaf_walk {units point} {
  set order {}
  while {[llength $units]} {
    set nearest 0
    set nearest_distance ""
    for {set index 0} {$index < [llength $units]} {incr index} {
      set distance [restitch_distance $point [restitch_center [lindex $units $index 0]]]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set unit [lindex $units $nearest]
    set units [lreplace $units $nearest $nearest]
    lappend order $unit
    set point [restitch_center [lindex $unit end]]
  }
  return $order
}

# Order of each chain: head, the rest of the head's leaf, the other leaves in tree order, the tail's
# leaf and the tail. Units split off a leaf go to the leaf that they came from in tree order.
set orders {}
foreach chain $chain_order {
  set head [dict get $heads $chain]
  set tail [dict get $tails $chain]
  set head_leaf [dict get $unit_leaf $head]
  set tail_leaf [dict get $unit_leaf $tail]
  set groups {}
  foreach leaf [expr {[dict exists $chain_leaves $chain] ? [dict get $chain_leaves $chain] : {}}] {
    set units {}
    foreach unit [dict get $leaf_units $leaf] {
      if {$unit ni $loose} {
        lappend units $unit
      }
    }
    dict set groups $leaf $units
  }
  if {[dict exists $own_units $chain]} {
    foreach unit [dict get $own_units $chain] {
      dict lappend groups [dict get $unit_leaf $unit] $unit
    }
  }
  set middle [lsort -command {apply {{a b} {
    expr {[dict get $::restitch::leaf_index $a] - [dict get $::restitch::leaf_index $b]}
  }}} [dict keys $groups]]

  set order [list $head]
  set point [restitch_center [lindex $head end]]
  set first_units [lsearch -all -inline -not -exact [dict get $groups $head_leaf] $head]
  if {$head_leaf eq $tail_leaf} {
    set first_units [lsearch -all -inline -not -exact $first_units $tail]
  }
  foreach unit [restitch_leaf_walk $first_units $point] {
    lappend order $unit
    set point [restitch_center [lindex $unit end]]
  }
  foreach leaf $middle {
    if {$leaf eq $head_leaf || $leaf eq $tail_leaf} {
      continue
    }
    foreach unit [restitch_leaf_walk [dict get $groups $leaf] $point] {
      lappend order $unit
      set point [restitch_center [lindex $unit end]]
    }
  }
  if {$tail_leaf ne $head_leaf} {
    set last_units [lsearch -all -inline -not -exact [dict get $groups $tail_leaf] $tail]
    lappend order {*}[restitch_leaf_walk $last_units $point]
  }
  if {$tail ne $head} {
    lappend order $tail
  }
  dict set orders $chain [join $order]
}

set placed 0
dict for {chain order} $orders {
  incr placed [llength $order]
}
if {$placed != $total || [llength [lsort -unique [join [dict values $orders]]]] != $total} {
  utl::error FLW 970 "re-stitch placed $placed of $total scan flops"
}

# old links off, then the new order
set feeders {}
dict for {chain order} $orders {
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set driver [scan_driver [$scan_input getNet]]
    if {$driver ne ""} {
      lappend feeders [[$driver getInst] getName]
    }
    $scan_input disconnect
  }
  [dict get $exits $chain] disconnect
}
set record [open $record_file w]
puts $record "# written by flow/scan_restitch.tcl: chain, position from scan_in, flop"
set lengths {}
foreach chain [lsort -integer [dict keys $orders]] {
  set net [dict get $entries $chain]
  set position 0
  foreach inst [dict get $orders $chain] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $record "$chain $position [restitch_plain [$inst getName]]"
    incr position
  }
  [dict get $exits $chain] connect $net
  lappend lengths $position
}
close $record
foreach feeder [lsort -unique $feeders] {
  set feeder [$block findInst $feeder]
  if {$feeder ne "NULL"} {
    restitch_remove_dead $feeder
  }
}

lassign [scan_link_counts] links leaves_after - - parents_after
utl::info FLW 966 "scan chains re-stitched along the clock tree: $links links, across clock leaves $leaves_before\
  before and $leaves_after after, across parent nets $parents_before before and $parents_after after;\
  [llength $tree_order] leaves, $split_leaves split; chains of [join $lengths {, }]"
