# Setup bars for the test modes' hold repair
# Shift and capture time setup at 100 MHz, so every func path looks free to them. A func session writes
# the nets whose func setup at the slowest corner is under TEST_HOLD_SETUP_BAR_PS, and a test-mode
# session marks them dont-touch around its hold repair. The resizer then puts the buffer on the next
# driver of the path that is not barred, or leaves the endpoint, which is reported by name.

proc write_setup_bars {path} {
  set block [ord::get_db_block]
  set bar $::env(TEST_HOLD_SETUP_BAR_PS)
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $bar} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set slack [get_property [sta::get_port_pin $port] slack_max]
    if {[string is double -strict $slack] && $slack < $bar} {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        dict set nets [[$bterm getNet] getName] 1
      }
    }
  }
  set file [open $path w]
  foreach name [lsort [dict keys $nets]] {
    puts $file $name
  }
  close $file
  utl::info FLW 1111 "[dict size $nets] nets with func setup under $::env(TEST_HOLD_SETUP_BAR_PS) ps written to [file tail $path]"
}

# Returns the nets that it marked, for release_setup_bars.
proc apply_setup_bars {path} {
  if {![file exists $path]} {
    utl::error FLW 1112 "no setup bars at $path: the func session that writes them has not run"
  }
  set block [ord::get_db_block]
  set marked {}
  set missing 0
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  close $file
  utl::info FLW 1113 "[llength $marked] nets barred from hold buffers by their func setup, $missing no longer in the design"
  return $marked
}

# The marks must not reach the database that the session writes.
proc release_setup_bars {marked} {
  foreach net $marked {
    $net setDoNotTouch 0
  }
}

# Without -scenes the search reads one scene only, so each is searched on its own.
proc report_hold_left {margin_ps scenes} {
  set ends [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin_ps -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1] {
      set name "[get_full_name [$path pin]] at $scene"
      if {![dict exists $ends $name]} {
        dict set ends $name [sta::time_sta_ui [$path slack]]
      }
    }
  }
  utl::info FLW 1114 "[dict size $ends] endpoints left under $margin_ps ps of hold"
  set shown 0
  foreach {name slack} [concat {*}[lsort -real -index 1 [lmap {name slack} $ends {list $name $slack}]]] {
    if {[incr shown] > 30} {
      break
    }
    utl::info FLW 1115 [format "hold left at %s: %.2f ps" $name $slack]
  }
}
