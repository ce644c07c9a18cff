source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)

set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
set ::timing_corner $corner
source $::env(CLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)

set parasitics $::env(CLOCK_PARASITICS)
# leaf wires priced as the tree step prices them
if { $parasitics eq "placement" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  estimate_parasitics -global_routing
} elseif { [file exists $parasitics] } {
  read_spef $parasitics
} else {
  error "no parasitics: $parasitics"
}

set slew_limit $::env(CLOCK_SLEW_LIMIT)
set failures {}
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock tree in mode $::env(CLOCK_MODE) at $corner, parasitics [file tail $parasitics]"

proc worst { pin kind } {
  return [expr { max([get_property $pin ${kind}_rise], [get_property $pin ${kind}_fall]) }]
}

# Walks a clock from its port through buffers, inverters and clock gates. Tree pins are
# the inputs and outputs of those cells and the clock pins of registers and macros. A
# net above the leaf level reaches no register or macro clock pin.
proc walk_clock { port } {
  set tree_pins {}
  set sinks {}
  set upper_nets {}
  set other_loads {}
  set seen {}
  set queue [get_nets -of_objects $port]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    set leaf 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if { [get_property $pin is_register_clock] } {
        lappend sinks $pin
        lappend tree_pins $pin
        set leaf 1
      } elseif { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                 || [get_property $lib_cell is_clock_gate] } {
        lappend tree_pins $pin
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree_pins $output
          lappend queue {*}[get_nets -quiet -of_objects $output]
        }
      } else {
        lappend other_loads $pin
      }
    }
    if { !$leaf } {
      lappend upper_nets $net
    }
  }
  return [list $tree_pins $sinks $upper_nets $other_loads]
}

# wire length by routing layer, vias left out
proc layer_lengths { db_net } {
  set lengths [dict create]
  set wire [$db_net getWire]
  if { $wire eq "NULL" } {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set length [ord::dbu_to_microns [expr { max([$shape getDX], [$shape getDY]) }]]
    dict set lengths [[$shape getTechLayer] getName] \
      [expr { [dict exists $lengths [[$shape getTechLayer] getName]] ?
        [dict get $lengths [[$shape getTechLayer] getName]] + $length : $length }]
  }
  return $lengths
}

set layer_report ""
if { [env_var_exists_and_non_empty CLOCK_LAYER_REPORT] } {
  set layer_report [open $::env(CLOCK_LAYER_REPORT) w]
  # Below M6 a net above the leaf level may only climb from its pins. Each pin is given
  # 0.5 um on M1 to M5 together, for the landing on the pin, the jog to a track and the
  # enclosures of its via stack, which take up to 0.25 um on nets routed on M6 and M7. A
  # wire that runs between pins on a lower layer takes more.
  set access_per_pin 0.5
  set lower_layers {M1 M2 M3 M4 M5}
  set layer_nets 0
  set layer_misses 0
  puts $layer_report [format "%-40s %5s %8s %8s %8s %8s %8s %8s %8s %8s %s" net pins \
    M1 M2 M3 M4 M5 M6 M7 allowed status]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [get_property $clock sources] {
    lassign [walk_clock $port] tree_pins sinks upper_nets other_loads
    if { [llength $sinks] == 0 } {
      lappend failures "$name: no register or macro clock pin reached from [get_full_name $port]"
      continue
    }

    # insertion and skew over the clock pins, late arrivals of the rising edge
    set latest 0.0
    set earliest 1e9
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival > $latest } {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if { $arrival < $earliest } {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    set skew [expr { $latest - $earliest }]
    puts $report [format "%-5s %6d clock pins, %5d tree pins, %4d nets above the leaf level" \
      $name [llength $sinks] [llength $tree_pins] [llength $upper_nets]]
    puts $report [format "%-5s insertion %.1f ps at %s" $name $latest $latest_pin]
    puts $report [format "%-5s earliest  %.1f ps at %s" $name $earliest $earliest_pin]
    puts $report [format "%-5s skew      %.1f ps" $name $skew]
    if { [env_var_exists_and_non_empty CLOCK_LATENCY_LIMIT] && $latest > $::env(CLOCK_LATENCY_LIMIT) } {
      lappend failures [format "%s: insertion %.1f ps over %s" $name $latest $::env(CLOCK_LATENCY_LIMIT)]
    }
    if { [env_var_exists_and_non_empty CLOCK_SKEW_LIMIT] && $skew > $::env(CLOCK_SKEW_LIMIT) } {
      lappend failures [format "%s: skew %.1f ps over %s" $name $skew $::env(CLOCK_SKEW_LIMIT)]
    }
    foreach pin $other_loads {
      lappend failures "$name reaches [get_full_name $pin], which is no clock pin"
    }

    # slew at every pin of the tree
    set worst_slew 0.0
    set over 0
    foreach pin $tree_pins {
      set slew [worst $pin slew_max]
      if { $slew > $worst_slew } {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      if { $slew > $slew_limit } {
        incr over
        if { $over <= 20 } {
          lappend failures [format "%s: slew %.1f ps at %s" $name $slew [get_full_name $pin]]
        }
      }
    }
    puts $report [format "%-5s slew      %.1f ps at %s, %d pins over %s ps" $name $worst_slew \
      $worst_slew_pin $over $slew_limit]

    if { $layer_report ne "" } {
      foreach net $upper_nets {
        set db_net [sta::sta_to_db_net $net]
        set lengths [layer_lengths $db_net]
        set pins [expr { [$db_net getITermCount] + [$db_net getBTermCount] }]
        set allowed [expr { $access_per_pin * $pins }]
        set lower 0.0
        set row [format "%-40s %5d" [get_full_name $net] $pins]
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
          set length [expr { [dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0 }]
          append row [format " %8.2f" $length]
          if { $layer in $lower_layers } {
            set lower [expr { $lower + $length }]
          }
        }
        set status ok
        if { [dict size $lengths] == 0 } {
          set status unrouted
          lappend failures "$name: net [get_full_name $net] has no wire"
        } elseif { $lower > $allowed } {
          set status over
          lappend failures [format "%s: net %s has %.2f um on M1 to M5, %.2f allowed" $name \
            [get_full_name $net] $lower $allowed]
        }
        puts $layer_report [format "%s %8.2f %s" $row $allowed $status]
        incr layer_nets
        if { $status ne "ok" } {
          incr layer_misses
        }
      }
    }
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
if { [llength $failures] == 0 } {
  puts $report "PASS"
}
close $report
if { $layer_report ne "" } {
  puts $layer_report "$layer_nets nets above the leaf level, $layer_misses with wire on M1 to M5 beyond pin access"
  close $layer_report
}
if { [llength $failures] > 0 } {
  error "clock tree fails [llength $failures] checks in mode $::env(CLOCK_MODE) at $corner"
}
