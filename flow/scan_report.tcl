# Scan links against the clock tree. On its own it reads $RESULTS_DIR/4_cts.odb, or SCAN_REPORT_DB.

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net above a clock leaf: at the input of the buffer or gate that drives it
proc scan_leaf_parent {net} {
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return ""
  }
  foreach pin {A CLK} {
    set input [[$driver getInst] findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return ""
}

# links, links across clock nets, links with buffers, buffers on links, links across parent nets
proc scan_link_counts {} {
  set links 0
  set across 0
  set across_parents 0
  set buffered 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    set net [$scan_input getNet]
    set on_link 0
    set source ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [scan_driver $net]
      if {$driver eq ""} {
        break
      }
      set driver_inst [$driver getInst]
      if {[[$driver getMTerm] getName] eq "QN"} {
        set source $driver_inst
        break
      }
      set input [$driver_inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      incr on_link
      set net [$input getNet]
    }
    if {$source eq ""} {
      continue
    }
    incr links
    set source_leaf [[$source findITerm CLK] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$source_leaf ne $leaf} {
      incr across
      if {[scan_leaf_parent $source_leaf] ne [scan_leaf_parent $leaf]} {
        incr across_parents
      }
    }
    if {$on_link > 0} {
      incr buffered
      incr buffers $on_link
    }
  }
  return [list $links $across $buffered $buffers $across_parents]
}

if {[[ord::get_db] getChip] eq "NULL"} {
  set database [expr {[info exists ::env(SCAN_REPORT_DB)] ? $::env(SCAN_REPORT_DB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
  read_db $database
  lassign [scan_link_counts] links across buffered buffers across_parents
  utl::info FLW 967 "$database: $links scan links, $across across clock nets ($across_parents across parent nets),\
    $buffered with $buffers buffers"
}
