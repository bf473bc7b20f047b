# After the clock tree: leaves at their flops, gated branches balanced, macro clock pins onto the
# register tree, constraints with the tree built, then setup and hold repair and legalization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TENON_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A buffer on the ungated clk tree: a chain of buffers from the clk port.
proc on_ungated_tree {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
  }
  return 0
}

# The clock gate ahead of a register clock pin, or "" for an ungated register
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}


# The tree builder's dummy loads: buffers with nothing on their output
proc is_dummy {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# Clock edges within the clock transition of the constraints
# The limit holds at every pin of the clock network. The tree builder places its buffers at the branch points of
# an H-tree, and in r23 some drove 80 to 140 um of wire to sinks clustered far from them, which gave up to 215 ps
# at SS at the far end. Such an edge is mostly wire delay, which does not scale with the corner as cell delay
# does, so it also moved the flops behind it between SS and FF. A buffer more than 10 um from sinks that lie
# within 45 um moves to their centre, so that the wire sits on the net above, which carries one load. Any
# other buffer gets a twin on the same input for half of its sinks, split along the longer side, and each
# goes to the centre of its half. A net driven by the clk port or by the clock mux gets a BUFx24 beside its
# driver. Slews are read at the slowest corner.
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$inst getLocation]
}

# Span of a net's pins, driver included, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Nets over the transition, and nets that this stage split that span more than CLOCK_NET_SPAN_UM and
# carry a clock gate or the clock mux. The tree builder's own nets read within 13.2 ps of their estimate
# once routed in r27, as did split nets of buffers alone (109.5 um, 41.3 ps), but a split net that ended
# at a gate clone 43 um from its driver read 84.2 ps against 43.7 ps estimated, routed 40% longer than
# its pins' span. Bounding every split net instead made 38 twins in trial t1 against 7.
set ::split_nets [dict create]
proc carries_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(ICG|AO22)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set block [ord::get_db_block]
  foreach name [dict keys $::split_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $nets $name] && [$net getITermCount] > 2 && [carries_gate $net] &&
        [net_span $net] > $::env(CLOCK_NET_SPAN_UM)} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

set ::slew_buffers 0
proc repair_clock_slews {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set moved 0
  set twins 0
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    set nets [slow_clock_nets $limit]
    if {![llength $nets]} {
      break
    }
    foreach net $nets {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [list $iterm {*}[pin_location $iterm]]
        }
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
      set driver [driver_of $net]
      if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
        # A gate drives its branch's first buffer. The weak gate gets the short wire, and the buffer the
        # long one: in r27 a gate clone 30 um from its buffer read 74.9 ps at the buffer's input.
        if {$driver ne "" && [string match "ICG*" [[$driver getMaster] getName]]} {
          set sink [lindex $sinks 0 0]
          if {[llength $sinks] == 1 && [string match "BUF*" [[[$sink getInst] getMaster] getName]]} {
            lassign [$driver getLocation] x y
            if {abs($cx - $x) + abs($cy - $y) > 5 * $dbu} {
              [$sink getInst] setLocation $x $y
              incr moved
            }
          }
          continue
        }
        if {$driver eq ""} {
          set box [[lindex [$net getBTerms] 0] getBBox]
          set core [$block getCoreArea]
          set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
          set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        } else {
          lassign [$driver getLocation] x y
        }
        set name "[$net getName]_slew[incr ::slew_buffers]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set buffer_net [odb::dbNet_create $block ${name}_clk]
        $buffer_net setSigType CLOCK
        foreach sink $sinks {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
        continue
      }
      lassign [$driver getLocation] x y
      set far [expr {abs($cx - $x) + abs($cy - $y) > 10 * $dbu}]
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$far && ($width + $height <= 45 * $dbu || [llength $sinks] < 2)} {
        $driver setLocation $cx $cy
        incr moved
        continue
      }
      if {[llength $sinks] < 2} {
        continue
      }
      set axis [expr {$width >= $height ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_slew[incr ::slew_buffers]"]
      set twin_net [odb::dbNet_create $block "[$twin getName]_clk"]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$driver findITerm A] getNet]
      [$twin findITerm Y] connect $twin_net
      foreach sink [lrange $sorted 0 [expr {$half - 1}]] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $twin_net
      }
      foreach {part inst} [list [lrange $sorted 0 [expr {$half - 1}]] $twin [lrange $sorted $half end] $driver] {
        set px [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
        set py [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
        $inst setLocation $px $py
      }
      $twin setOrient [$driver getOrient]
      $twin setPlacementStatus PLACED
      dict set ::split_nets [$net getName] 1
      dict set ::split_nets [$twin_net getName] 1
      incr twins
    }
    global_connect
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  set left [slow_clock_nets $limit]
  utl::info FLW 991 "clock transition $limit ps: $moved buffers moved to their sinks, $twins twins, $inserted buffers added; [llength $left] clock nets still over it"
  foreach net $left {
    utl::warn FLW 992 "clock net [$net getName] still over the clock transition of $limit ps"
  }
}

# Leaf buffers at their flops. The tree builder places the leaves of a gated net's H-tree on the
# tree's grid, and in r15 some ended 80 um from their flops, whose clock slew then broke the limit.
set relocated 0
foreach inst [$block getInsts] {
  if {![string match "BUF*" [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_dummy [$iterm getInst]]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set leaf 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] == 0} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  if {abs($cx - $x) + abs($cy - $y) > 10 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $cx $cy
    incr relocated
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 965 "$relocated leaf buffers moved to their flops' centroid"
if {![info exists ::clock_transition]} {
  utl::error FLW 993 "the constraints set no clock transition (clock_transition)"
}
repair_clock_slews $::clock_transition

# Gated branches. The tree builder gives the clock gates a tree of their own and balances it against
# the register tree only coarsely: in r10 the flops behind the configuration sets' gates were clocked
# 34 ps before the ungated flops, and those behind the bank pairs' request gates 37 ps after them.
# Moving a gate's input to another tree net was tried and loaded the upper tree nets so much that some
# branches came 200 ps late. Instead, a gate whose flops land early gets a chain of delay buffers ahead
# of its clock input, sized from the delay of one buffer measured on the first such gate. A branch that
# lands late keeps its place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc branch_arrivals {} {
  set ungated {}
  set gated [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set gate [gate_of $iterm]
    if {$gate eq ""} {
      lappend ungated [arrival $pin]
    } else {
      dict lappend gated [$gate getName] [arrival $pin]
    }
  }
  return [list $ungated $gated]
}

set ::delay_buffers 0
proc delay_gate {gate count {pin_name CLK}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set clock_input [$gate findITerm $pin_name]
  lassign [$gate getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$clock_input getNet]
    set name "[$gate getName]_delay[incr ::delay_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_input disconnect
    $clock_input connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# A gate whose flops land more than 20 ps late moves one level up its tree, to the input net of the
# buffer that drives it, where it adds one small pin to a net that already carries that buffer. It may
# then land early, and the delay chains below take it back. In r14, without this step, the bank pairs'
# request registers stayed 49 ps late and one of them missed sign-off's port skew.
# A gate farther than half CLOCK_NET_SPAN_UM from that net's driver takes a BUFx12 beside that driver
# instead, on the same input, so that the long wire hangs on a buffer of its own, which drives one pin.
# In r27 a raised gate clone 43 um from the net's driver stretched the net to 107 um and read 84.2 ps at
# SS once routed, and in trial t3 splitting that net afterwards stretched the net above it to 68 ps at
# global route.
set ::raise_twins 0
set ::raise_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set raised 0
for {set round 0} {$round < 4} {incr round} {
  lassign [branch_arrivals] ungated gated
  set target [mean $ungated]
  set moved 0
  dict for {gate_name arrivals} $gated {
    if {[mean $arrivals] - $target <= 20.0} {
      continue
    }
    set gate_inst [$block findInst $gate_name]
    set clock_input [$gate_inst findITerm CLK]
    set driver [driver_of [$clock_input getNet]]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set above [driver_of $parent]
    lassign [$gate_inst getLocation] gate_x gate_y
    if {$above ne "" && [string match "BUF*" [[$above getMaster] getName]]} {
      lassign [$above getLocation] above_x above_y
      if {abs($gate_x - $above_x) + abs($gate_y - $above_y) > $::env(CLOCK_NET_SPAN_UM) / 2 * $dbu} {
        set twin [odb::dbInst_create $block $::raise_master "[$above getName]_raise[incr ::raise_twins]"]
        set twin_net [odb::dbNet_create $block "[$twin getName]_clk"]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$above findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        $twin setLocation $above_x $above_y
        $twin setPlacementStatus PLACED
        set parent $twin_net
      }
    }
    $clock_input disconnect
    $clock_input connect $parent
    incr moved
  }
  incr raised $moved
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 955 "$raised moves of late clock gates one level up their tree, $::raise_twins of them on a BUFx12 of their own"

# A raised gate can stretch the net above it: in r27 a gate clone raised onto a split net 43 um from its
# driver made that net 107 um long. The repair runs again before the delay chains, so that they balance
# the tree as it stays. Run after them, in trial t2, it split that net and left the other gates behind it
# 26 ps early.
repair_clock_slews $::clock_transition

lassign [branch_arrivals] ungated gated
set target [mean $ungated]
set early {}
dict for {gate_name arrivals} $gated {
  set deficit [expr {$target - [mean $arrivals]}]
  if {$deficit > 10.0} {
    lappend early [list $gate_name $deficit]
  }
}
utl::info FLW 950 [format "ungated flops: %d, mean arrival %.1f ps; %d clock gates, %d of them early by more than 10 ps" \
  [llength $ungated] $target [dict size $gated] [llength $early]]
if {[llength $early]} {
  set early [lsort -real -decreasing -index 1 $early]
  lassign [lindex $early 0] first_name first_deficit
  set first [$block findInst $first_name]
  set before [mean [dict get $gated $first_name]]
  delay_gate $first 1
  global_connect
  estimate_parasitics -placement
  lassign [branch_arrivals] ungated gated
  set step [expr {[mean [dict get $gated $first_name]] - $before}]
  if {$step < 2.0} {
    utl::error FLW 951 [format "one delay buffer moved %s by %.1f ps only" $first_name $step]
  }
  utl::info FLW 952 [format "one delay buffer adds %.1f ps" $step]
  set added 1
  foreach entry $early {
    lassign $entry gate_name deficit
    set count [expr {int(round($deficit / $step))}]
    if {$gate_name eq $first_name} {
      incr count -1
    }
    if {$count > 0} {
      delay_gate [$block findInst $gate_name] $count
      incr added $count
    }
  }
  global_connect
  estimate_parasitics -placement
  lassign [branch_arrivals] ungated gated
  set target [mean $ungated]
  set spread {}
  dict for {gate_name arrivals} $gated {
    lappend spread [expr {[mean $arrivals] - $target}]
  }
  utl::info FLW 953 [format "%d delay buffers ahead of %d clock gates; gated branches now %.1f to %.1f ps from the ungated mean of %.1f ps" \
    $added [llength $early] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
}

# Pass-through input stage clocked early
# Its inputs may change right after the early clock of the register nearest the flops' mean, and the
# stage captures on its own late clock. In r16, clocked up to 21 ps after the mean at FF, each bit needed
# 4 to 7 hold buffers, which overflowed the 5 um west strip.
# We clock it about 30 ps before the flops' mean at SS, inside the skew bound of 40 ps either side of the
# mean, which cuts the hold buffers to one or two per bit.
proc flop_mean {} {
  lassign [branch_arrivals] ungated gated
  set arrivals $ungated
  dict for {gate_name gate_arrivals} $gated {
    lappend arrivals {*}$gate_arrivals
  }
  return [mean $arrivals]
}

proc leaf_arrival {leaf} {
  set arrivals {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return [mean $arrivals]
}

# Clock edges again after the gates were raised, before anything is tapped by its arrival
repair_clock_slews $::clock_transition

# A leaf shared with other flops gives the stage's flops to a twin of its own on the same input.
set west_leaves [dict create]
set shared [dict create]
foreach inst [$block getInsts] {
  if {![string match "u_pt_pipe.west_stage_*" [$inst getName]]} {
    continue
  }
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || ![string match "BUF*" [[$leaf getMaster] getName]]} {
    continue
  }
  set only_west 1
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match "u_pt_pipe.west_stage_*" [[$iterm getInst] getName]]} {
      set only_west 0
    }
  }
  if {$only_west} {
    dict set west_leaves [$leaf getName] $leaf
  } else {
    dict lappend shared [$leaf getName] [$inst findITerm CLK]
  }
}
set mixed 0
dict for {leaf_name clock_pins} $shared {
  set leaf [$block findInst $leaf_name]
  set twin [odb::dbInst_create $block [$leaf getMaster] ${leaf_name}_west]
  set twin_net [odb::dbNet_create $block ${leaf_name}_west_clk]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set xs {}
  set ys {}
  foreach iterm $clock_pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $twin setOrient [$leaf getOrient]
  $twin setPlacementStatus PLACED
  dict set west_leaves [$twin getName] $twin
  incr mixed [llength $clock_pins]
}
global_connect
estimate_parasitics -placement

# The stage's leaves hang on one BUFx24 of their own beside the strip, tapped on the register tree net at
# which they land closest to 30 ps before the flops' mean at SS. Raising the leaves one by one onto the
# tree above them was tried first (trial w2 on r16's placement): 15 BUFx24 inputs on one upper net
# slowed it so much that the stage still clocked at the mean. A net of the gates' tree is not tapped: in
# trial k3 on r23's placement the stage's 167 um of wire on such a net put the gates below it 47 ps late.
set west_target_offset -30.0
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] pt_west_clkbuf]
set branch_net [odb::dbNet_create $block pt_west_clkbuf_clk]
$branch_net setSigType CLOCK
[$branch findITerm Y] connect $branch_net
set xs {}
set ys {}
dict for {leaf_name leaf} $west_leaves {
  lassign [$leaf getLocation] x y
  lappend xs $x
  lappend ys $y
}
set branch_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set branch_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
$branch setLocation $branch_x $branch_y
$branch setPlacementStatus PLACED
set first_leaf [lindex [dict values $west_leaves] 0]
[$branch findITerm A] connect [[$first_leaf findITerm A] getNet]
dict for {leaf_name leaf} $west_leaves {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $branch_net
}
global_connect
estimate_parasitics -placement

proc west_arrival {leaves} {
  set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
  return [mean $arrivals]
}
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]+_[0-9_]*clk_regs$} [$inst getName]] || ![on_ungated_tree $inst]} {
    continue
  }
  lappend taps $inst
}
set tried {}
set measured {}
for {set round 0} {$round < 6} {incr round} {
  set target [expr {[flop_mean] + $west_target_offset}]
  set now [west_arrival [dict values $west_leaves]]
  set tap_net [[$branch findITerm A] getNet]
  set error [expr {$now - $target}]
  lappend tried [format "%s %.1f" [$tap_net getName] $error]
  lappend measured [list $error $tap_net]
  if {abs($error) <= 12.0} {
    break
  }
  # the tap whose output arrival plus about 1 ps for each 10 um of wire is the current tap's minus the error
  set tap_driver [driver_of $tap_net]
  if {$tap_driver eq ""} {
    break
  }
  set tap_arrival [get_property [get_pins [$tap_driver getName]/Y] arrival_max_rise]
  set best ""
  foreach tap $taps {
    set net [[$tap findITerm Y] getNet]
    if {$net eq "NULL" || [lsearch -index 1 $measured $net] >= 0} {
      continue
    }
    lassign [$tap getLocation] x y
    set distance [expr {(abs($x - $branch_x) + abs($y - $branch_y)) / double($dbu)}]
    set miss [expr {abs([get_property [get_pins [$tap getName]/Y] arrival_max_rise] + $distance / 10.0 - ($tap_arrival - $error))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
  }
  if {$best eq ""} {
    break
  }
  set input [$branch findITerm A]
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
}

# The tree's levels are about 30 ps apart, so the closest tap that is not more than 12 ps late is kept,
# and delay buffers ahead of the branch take up what it is early. A stage 18 ps before the mean is still
# well inside the skew bound.
set kept ""
foreach entry [lsort -real -index 0 $measured] {
  if {[lindex $entry 0] <= 12.0 && ($kept eq "" || [lindex $entry 0] > [lindex $kept 0])} {
    set kept $entry
  }
}
if {$kept eq ""} {
  set kept [lindex [lsort -real -index 0 $measured] 0]
}
set input [$branch findITerm A]
$input disconnect
$input connect [lindex $kept 1]
estimate_parasitics -placement
proc delay_west_stage {branch leaves offset} {
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set error [expr {[west_arrival $leaves] - [flop_mean] - $offset}]
    if {$error >= -8.0} {
      break
    }
    delay_gate $branch 1 A
    incr added
    global_connect
    estimate_parasitics -placement
  }
  return $added
}
set west_delays [delay_west_stage $branch [dict values $west_leaves] $west_target_offset]
set target [flop_mean]
set offsets [lmap leaf [dict values $west_leaves] {expr {[leaf_arrival $leaf] - $target}}]
utl::info FLW 969 [format "pass-through input stage: %d leaves (%d flops moved off shared leaves) on %s from %s with %d delay buffers; %.1f to %.1f ps from the flops' mean of %.1f ps (taps tried: %s)" \
  [dict size $west_leaves] $mixed [$branch getName] [[lindex $kept 1] getName] $west_delays \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target [join $tried ", "]]

# Macros clocked early by one tree stage
# Each bank pair's two banks, and each row copy's two clock pins, take their clock from a BUFx24 of their own,
# the leaves' cell, beside their pins. Its input hangs on the nearest ungated tree net two levels above the
# leaves, so a macro skips the leaf stage of the flops' path and its offset is a cell delay, which scales
# with the corner as the flops' arrival does. Until r23 the macros followed their input registers' clock
# gate: bank pair 3's buffers hung on a 142 um net whose 215 ps edge at SS was mostly wire delay, which does
# not scale, and they clocked 15 ps before the flops' mean at SS but 13 ps after it at FF.
proc buffer_height {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set height 1
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$load getMaster] getName]] && ![is_dummy $load]} {
      set height [expr {max($height, 1 + [buffer_height $load])}]
    }
  }
  return $height
}

set hang_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*clk_regs$} [$inst getName]] && [on_ungated_tree $inst] && [buffer_height $inst] == 3} {
    lappend hang_nets [[$inst findITerm Y] getNet]
  }
}
if {![llength $hang_nets]} {
  utl::error FLW 931 "no ungated clock tree net two levels above the leaves"
}

set macro_groups [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_groups [lindex [split $inst_name .] 0] [[$block findInst $inst_name] findITerm $pin_name]
}
set macro_buffers {}
dict for {group iterms} $macro_groups {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach net $hang_nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${group}.macro_clkbuf]
  set buffer_net [odb::dbNet_create $block ${group}.macro_clk]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $iterms {
    $iterm connect $buffer_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
  utl::info FLW 932 [format "%s: %d macro clock pins on %s through %s, %.0f um from the net" $group [llength $iterms] \
    [[lindex $best 1] getName] [$buffer getName] [expr {[lindex $best 0] / double($dbu)}]]
}
global_connect

# A macro that clocks less than 10 ps before the flops' mean at SS takes its clock one level higher. The
# 10 ps cover what the corners move a stage whose edge is near the clock transition (up to 9 ps in r23's tree).
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[flop_mean] - 10.0}]
  set moved 0
  foreach buffer $macro_buffers {
    set late 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] > $target} {
        set late 1
      }
    }
    set input [$buffer findITerm A]
    set driver [driver_of [$input getNet]]
    if {!$late || $driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr moved
  }
  if {$moved == 0} {
    break
  }
  utl::info FLW 968 "$moved macro clock buffers moved one level up, being less than 10 ps before the flops' mean"
  estimate_parasitics -placement
}

# Clock nets over the fanout limit, or spread over more than 45 um, get a twin of their driving
# buffer on the same input, which takes half of the sinks along the longer side. In r14 the leaves of
# the output FIFO's entries spanned up to 96 um, and their far flops saw 78 to 90 ps of clock slew at TT.
set limit 24
set spread_limit [expr {45 * $dbu}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  # upper tree nets span the die by design; only leaves are split
  set leaf 1
  foreach sink $sinks {
    set sink_inst [[lindex $sink 0] getInst]
    if {![[$sink_inst getMaster] isSequential] && ![[$sink_inst getMaster] isBlock] && ![is_dummy $sink_inst]} {
      set leaf 0
    }
  }
  if {!$leaf && [llength $sinks] <= $limit} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {$width + $height}]
  if {[llength $sinks] <= $limit && ($spread <= $spread_limit || [llength $sinks] < 4)} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set moving [lrange [lsort -integer -index $axis $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set moved_x [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 1}]] / double([llength $moving])}]]
  set moved_y [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 2}]] / double([llength $moving])}]]
  $twin setLocation $moved_x $moved_y
  $twin setOrient [$driver getOrient]
  $twin setPlacementStatus PLACED
  foreach entry $moving {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  utl::info FLW 954 [format "%s: %d of %d sinks moved to %s (%.0f um spread)" [$net getName] [llength $moving] \
    [llength $sinks] [$twin getName] [expr {double($spread) / $dbu}]]
}
global_connect

# scan chains in the order of the clock branches
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement

# The clock mux's test input goes on the clk tree net at which the register port, clocked through
# the mux in test mode, lands closest to the core's mean arrival. The mux and the register port's
# own tree add the delay from the mux's functional input to the register port's flops.
# The target lies near the top of the tree, whose nets are far from the mux: in r27 the input hung on
# a net 107 um away and read 79.4 ps at SS once routed, 56 ps at the tree stage. So a wire longer than
# CLOCK_NET_SPAN_UM gets BUFx12 repeaters along its way, each counted as one tree level (about 30 ps),
# and BUFx2 delay buffers beside the mux take up what the tap is early.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set core_sinks {}
set port_sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  switch [get_property [lindex $clocks 0] full_name] {
    clk {lappend core_sinks $pin}
    reg_clk {lappend port_sinks $pin}
  }
}
set mux_inst [$block findInst u_reg_clock_mux.u_select]
set mux_functional [get_pins u_reg_clock_mux.u_select/B1]
set mux_delay [expr {[mean_arrival $port_sinks] - [get_property $mux_functional arrival_max_rise]}]
set target [expr {[mean_arrival $core_sinks] - $mux_delay}]
lassign [$mux_inst getLocation] mux_x mux_y
set level_delay 30.0
# Only buffers of the ungated tree qualify: the gated branches stop when their enables are low.
# A tap later than the target cannot be delayed back, so it counts twice its lateness.
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9a-z_]*_clk$} [$inst getName]] || [string match "*u_*" [$inst getName]]} {
    continue
  }
  if {![on_ungated_tree $inst]} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
  set repeaters [expr {max(0, int(ceil($distance / $::env(CLOCK_NET_SPAN_UM))) - 1)}]
  # about 1 ps for each 10 um of clock wire on M5
  set early [expr {$target - ([get_property $output arrival_max_rise] + $repeaters * $level_delay + $distance / 10.0)}]
  set error [expr {$early >= 0 ? $early : -2.0 * $early}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $inst $distance $repeaters]
  }
}
if {$best eq ""} {
  utl::error FLW 935 "no clk tree buffer found for the clock mux"
}
lassign $best error tap distance repeaters
set tap_net [[$tap findITerm Y] getNet]
set mux_input [$mux_inst findITerm A1]
$mux_input connect $tap_net
lassign [$tap getLocation] tap_x tap_y
# A repeater drives one mux pin, and BUFx24 spent 0.017 mW of clock power on it in trial t3.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
for {set k 1} {$k <= $repeaters} {incr k} {
  set name "u_reg_clock_mux_repeat$k"
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set repeater_net [odb::dbNet_create $block ${name}_clk]
  $repeater_net setSigType CLOCK
  [$repeater findITerm A] connect [$mux_input getNet]
  [$repeater findITerm Y] connect $repeater_net
  $mux_input disconnect
  $mux_input connect $repeater_net
  set fraction [expr {double($k) / ($repeaters + 1)}]
  $repeater setLocation [expr {round($tap_x + $fraction * ($mux_x - $tap_x))}] \
    [expr {round($tap_y + $fraction * ($mux_y - $tap_y))}]
  $repeater setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
set mux_pin [get_pins u_reg_clock_mux.u_select/A1]
set delays 0
if {![string is double -strict [get_property $mux_pin arrival_max_rise]]} {
  utl::error FLW 1117 "no clock arrival at the clock mux's test input"
}
for {set k 0} {$k < 12} {incr k} {
  set before [get_property $mux_pin arrival_max_rise]
  if {$target - $before < 5.0} {
    break
  }
  delay_gate $mux_inst 1 A1
  incr delays
  global_connect
  estimate_parasitics -placement
  if {$target - [get_property $mux_pin arrival_max_rise] < -5.0} {
    break
  }
}
utl::info FLW 936 [format "clock mux test input on %s, %.0f um away, %d repeaters and %d delay buffers, %.1f ps from the target arrival of %.1f ps" \
  [$tap_net getName] $distance $repeaters $delays [expr {[get_property $mux_pin arrival_max_rise] - $target}] $target]

# Clock edges once more, with the macros, the pass-through stage and the clock mux hung. A repair only
# speeds a branch up, so the pass-through stage's delay buffers are counted again.
repair_clock_slews $::clock_transition
set more [delay_west_stage $branch [dict values $west_leaves] $west_target_offset]
utl::info FLW 994 [format "pass-through input stage: %d more delay buffers after the last clock edge repair, %.1f ps from the flops' mean" \
  $more [expr {[west_arrival [dict values $west_leaves]] - [flop_mean]}]]

# Slew to the repairs' margin
# The stage has no repair of its own, and the re-stitched scan links and the gate clones' enables are
# new nets. On r23's tree-stage database 24 pins were over 320 ps at SS, the worst at 510 ps.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose

# The hold repair may take more buffers than the resizer allows by default (20% of the instances),
# since every macro input and every scan link between clock branches needs some. The kit's hold cells
# are freed for the hold repair alone, because the dont-use list that excludes them also reaches synthesis.
repair_timing_helper -setup -max_buffer_percent 35
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold -max_buffer_percent 35 -setup_margin $::env(HOLD_SETUP_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/setup_bars.tcl
report_hold_left $::env(HOLD_SLACK_MARGIN) $::env(CORNERS)
write_setup_bars $::env(RESULTS_DIR)/setup_bars_cts.txt
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 980 "$hold_buffers hold buffers in the design after the tree stage's repair"
