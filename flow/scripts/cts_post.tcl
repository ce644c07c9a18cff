set block [ord::get_db_block]

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Nets of a clock reached from its port net through buffers alone, without clock gates
# or inverters, and that drive at least one register. Each is a leaf of the free tree.
proc free_leaf_nets { root_net } {
  set leaves {}
  set queue [list $root_net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      set lib_cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
      if { [get_property $lib_cell is_buffer] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [$master isSequential] && ![get_property $lib_cell is_clock_gate] } {
        set drives_register 1
      }
    }
    if { $drives_register } {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clock pins onto the register tree
# An SRAM clock pin loads a leaf as much as a dozen registers, so each SRAM gets a leaf
# buffer of its own. It hangs on the net that feeds the nearest leaf buffer whose feed
# carries no other SRAM, which clocks the SRAM with the registers around it. The tree
# builder sized each feed for its own leaves: the four heap SRAMs, stacked along one
# column, had all gone onto one feed 70 um long, whose far end then missed the clock
# slew limit at SS_eol.
proc leaf_feed { inst } {
  foreach input [$inst getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
      return [$input getNet]
    }
  }
  return ""
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set sram_feeds {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name term_name root_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  lassign [pin_location $iterm] x y
  set nearest ""
  set nearest_distance 0
  foreach net [free_leaf_nets [$block findNet $root_name]] {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set candidate_feed [leaf_feed [$driver getInst]]
      if { $candidate_feed eq "" || [lsearch -exact $sram_feeds [$candidate_feed getName]] >= 0 } {
        continue
      }
      lassign [pin_location $driver] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest [$driver getInst]
        set nearest_distance $distance
      }
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 402 "no leaf of $root_name for $inst_name/$term_name"
  }
  set feed [leaf_feed $nearest]
  lappend sram_feeds [$feed getName]

  set name [regsub -all {[^A-Za-z0-9_]+} "clkbuf_sram_$inst_name" _]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_clk]
  $leaf setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      $buffer_pin connect $feed
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $leaf
    }
  }
  $iterm connect $leaf
  puts [format "sram clock %-48s from %-28s beside %s" $inst_name [$feed getName] [$nearest getName]]
}
global_connect
detailed_placement

# The port delays follow the tree, so the constraints are read again with the clocks
# propagated before timing is repaired.
set ::clock_tree_built 1
set ::timing_corner SS_eol
source $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper

# The scan enable tree is repaired again with its case analysis lifted, with a margin
# for the wires that routing adds, since repair passes constant nets by.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
