# Slew repair from the sources: drivers sized up before nets are buffered (run 039).
#
# On release 2.2's placement most repair buffers sat on short nets of a few loads. A net
# counts as over its slew limit also where only its driver's input is slow, and the
# repair buffers such nets one by one, though the cure lies on the net before. Here only
# root nets are taken in each round: those whose driver is a port or a register, or a
# gate whose data inputs all meet their limits. For each, the driver's larger sizes of the
# same function and threshold voltage are tried, smallest first, and the first under which
# every pin of the net meets the limit (less the margin) is kept. Root nets that no size
# cures go to repair_design, with every other net over its limit held by dont_touch for
# that call, so that it buffers only where a buffer is the cure. The next round takes the
# nets whose inputs have become fast. Clock nets, the nets in skip_nets, macros, tie cells,
# clock gates and dont_touch cells are left as they are; what is left after the last round
# goes to the flow's own repair.
#
# The repair buffers nets that meet the limit too narrowly for the wires that routing
# adds, so the sizing aims below the limit by the margin: for the sizing, the design's
# limit is lowered by it, and set back before each call of repair_design.
#
# size_drivers_for_slew limit margin_percent rounds skip_nets repair_args

proc size_drivers_family { master } {
  if { [regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> family size fraction fast vt] } {
    return [list $family $vt]
  }
  return {}
}

# larger cells of the driver's function and flavour, smallest first, none barred
proc size_drivers_candidates { lib_cell } {
  set master [get_name $lib_cell]
  if { [info exists ::size_drivers_cache($master)] } {
    return $::size_drivers_cache($master)
  }
  set candidates {}
  set key [size_drivers_family $master]
  if { $key ne "" } {
    lassign $key family vt
    set area [get_property $lib_cell area]
    set sized {}
    set names {}
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if { [size_drivers_family $name] ne $key || [get_property $cell dont_use] || $name in $names } {
        continue
      }
      set cell_area [get_property $cell area]
      if { $cell_area > $area } {
        lappend sized [list $cell_area $name $cell]
        lappend names $name
      }
    }
    foreach item [lsort -real -index 0 $sized] {
      lappend candidates [lindex $item 2]
    }
  }
  set ::size_drivers_cache($master) $candidates
  return $candidates
}

# the worst slew over the pins of a net, in the library's time unit
proc size_drivers_worst_slew { pins } {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# nets with a pin over its slew limit, each with the tightest limit among its pins
proc size_drivers_violating_nets { skip_nets } {
  set report [file join $::env(OBJECTS_DIR) size_drivers_slew.rpt]
  report_check_types -max_slew -violators > $report
  set nets [dict create]
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name limit slew] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $pin_name]
    }
    if { $pin eq "" } {
      utl::error FLW 501 "size drivers: no pin $pin_name from the slew report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set net_name [get_full_name $net]
    if { [dict exists $skip_nets $net_name] } {
      continue
    }
    if { ![dict exists $nets $net_name] || [dict get $nets $net_name] > $limit } {
      dict set nets $net_name $limit
    }
  }
  close $handle
  return $nets
}

# 1 if a data input of the cell is over the slew limit; a register's output follows its clock
proc size_drivers_slow_input { inst master limit } {
  if { [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} $master] } {
    return 0
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [get_property $pin slew_max] > $limit } {
      return 1
    }
  }
  return 0
}

proc size_drivers_for_slew { design_limit margin rounds skip_nets repair_args } {
  set block [ord::get_db_block]
  set total_sized 0
  set total_growth 0.0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set_max_transition [expr { $design_limit * (1.0 - $margin / 100.0) }] [current_design]
    set nets [size_drivers_violating_nets $skip_nets]
    set roots {}
    set held {}
    set sized 0
    set growth 0.0
    dict for {net_name limit} $nets {
      set net [get_nets $net_name]
      set db_net [$block findNet $net_name]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] } {
        continue
      }
      if { [llength $driver] != 1 } {
        # a port drives it: buffering is the cure
        lappend roots $net_name
        continue
      }
      set inst [get_cells -of_objects $driver]
      set db_inst [$block findInst [get_full_name $inst]]
      set lib_cell [get_lib_cells -of_objects $inst]
      set master [get_name $lib_cell]
      if { [size_drivers_slow_input $inst $master $limit] } {
        lappend held $db_net
        continue
      }
      if { $db_inst eq "NULL" || [$db_inst isDoNotTouch] || [regexp {^(TIE|ICG|fakeram)} $master] } {
        lappend roots $net_name
        continue
      }
      set target $limit
      set pins [get_pins -of_objects $net]
      set chosen ""
      foreach candidate [size_drivers_candidates $lib_cell] {
        replace_cell $inst $candidate
        if { [size_drivers_worst_slew $pins] <= $target } {
          set chosen $candidate
          break
        }
      }
      if { $chosen eq "" } {
        replace_cell $inst $lib_cell
        lappend roots $net_name
      } else {
        incr sized
        set growth [expr { $growth + [get_property $chosen area] - [get_property $lib_cell area] }]
      }
    }
    set_max_transition $design_limit [current_design]
    set before [sta::network_leaf_instance_count]
    if { [llength $roots] > 0 } {
      foreach db_net $held {
        $db_net setDoNotTouch 1
      }
      repair_design {*}$repair_args
      foreach db_net $held {
        $db_net setDoNotTouch 0
      }
    }
    set added [expr { [sta::network_leaf_instance_count] - $before }]
    puts [format "size drivers: round %d, %d nets over the slew limit: %d behind a slow input held,\
      %d drivers sized up (%+.2f um2), %d left to repair (%d cells added)" \
      $round [dict size $nets] [llength $held] $sized $growth [llength $roots] $added]
    incr total_sized $sized
    set total_growth [expr { $total_growth + $growth }]
    if { $sized == 0 && $added == 0 } {
      break
    }
  }
  puts [format "size drivers: %d drivers sized up, %+.2f um2 in all" $total_sized $total_growth]
}
