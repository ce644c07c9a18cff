# Clock insertion stage by stage: for the latest, the median and the earliest clock pin of
# the core clock, the arrival at every pin of its path from the port, with the step that
# each cell and each wire adds, the slew, and the load and fan-out of each net on the
# path. A table of every clock gate follows, with its cell, its clock-pin capacitance and
# the net that drives that pin, so that a gate's size can be set against the leaf it loads.
# Arrivals are late arrivals of the rising edge, as the clock report takes them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)

set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
set ::timing_corner $corner
source $::env(CLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)

set parasitics $::env(CLOCK_PARASITICS)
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

set report [open $::env(CLOCK_STAGES_REPORT) w]
set gates_csv [open $::env(CLOCK_GATES_CSV) w]
puts $report "clock stages in mode $::env(CLOCK_MODE) at $corner, parasitics [file tail $parasitics],\
  database [file tail $::env(CLOCK_DB)]"

proc rise { pin kind } {
  return [get_property $pin ${kind}_max_rise]
}

proc lib_cell_of { pin } {
  return [get_lib_cells -of_objects [get_cells -of_objects $pin]]
}

# The pins of a net that drive it: a cell output or the port itself.
proc driver_of { net } {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] == 1 } {
    return [lindex $drivers 0]
  }
  set ports [get_ports -quiet -of_objects $net]
  if { [llength $drivers] == 0 && [llength $ports] == 1 } {
    return [lindex $ports 0]
  }
  error "net [get_full_name $net] has [llength $drivers] cell drivers and [llength $ports] ports"
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a clock gate.
proc clock_input_of { cell } {
  set lib_cell [get_lib_cells -of_objects $cell]
  if { [get_property $lib_cell is_clock_gate] } {
    set name CLK
  } elseif { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
    set name A
  } else {
    error "[get_full_name $cell] ([get_name $lib_cell]) is not a tree cell"
  }
  return [get_pins [get_full_name $cell]/$name]
}

# every register and macro clock pin reached from the port through the tree
proc clock_sinks { port } {
  set sinks {}
  set seen {}
  set queue [get_nets -of_objects $port]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if { [get_property $pin is_register_clock] } {
        lappend sinks $pin
      } elseif { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                 || [get_property $lib_cell is_clock_gate] } {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $sinks
}

# The path from the port to a sink, port first: pins alternate between a net's driver
# and the load pin that the path takes on that net.
proc clock_path { sink } {
  set path [list $sink]
  set pin $sink
  while { 1 } {
    set driver [driver_of [get_nets -of_objects $pin]]
    set path [linsert $path 0 $driver]
    if { [get_property $driver direction] eq "input" && [llength [get_ports -quiet [get_full_name $driver]]] } {
      break
    }
    set pin [clock_input_of [get_cells -of_objects $driver]]
    set path [linsert $path 0 $pin]
  }
  return $path
}

# Role of each cell on the path: a buffer named clkbuf_port_* is the pin buffer and the
# next cell the root, else the first cell is the root; the buffer whose output feeds a
# gate's clock pin, or the sink where no gate follows, is the leaf; the buffers between
# root and leaf are the tree levels, and those after a gate lie below it.
proc cell_roles { path } {
  set cells {}
  foreach pin [lrange $path 1 end] {
    if { [get_property $pin direction] eq "output" } {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set gate_index -1
  for { set i 0 } { $i < [llength $cells] } { incr i } {
    if { [get_property [get_lib_cells -of_objects [lindex $cells $i]] is_clock_gate] } {
      set gate_index $i
    }
  }
  set root_index [expr { [string match clkbuf_port_* [get_full_name [lindex $cells 0]]] ? 1 : 0 }]
  set roles {}
  set last [expr { $gate_index >= 0 ? $gate_index - 1 : [llength $cells] - 1 }]
  for { set i 0 } { $i < [llength $cells] } { incr i } {
    if { $i == $gate_index } {
      lappend roles gate
    } elseif { $gate_index >= 0 && $i > $gate_index } {
      lappend roles "below gate"
    } elseif { $i < $root_index } {
      lappend roles "pin buffer"
    } elseif { $i == $root_index && $i < $last } {
      lappend roles root
    } elseif { $i == $last } {
      lappend roles leaf
    } else {
      lappend roles "level [expr { $i - $root_index }]"
    }
  }
  return [list $roles $root_index]
}

proc report_path { report title sink } {
  set path [clock_path $sink]
  lassign [cell_roles $path] roles root_index
  puts $report ""
  puts $report [format "%s: %s, %.1f ps" $title [get_full_name $sink] [rise $sink arrival]]
  puts $report [format "  %-18s %-56s %-24s %8s %7s %6s %8s %6s" stage pin cell arrival step slew "load fF" fanout]
  set previous 0.0
  set cell_index 0
  set first_wire 1
  foreach pin $path {
    set arrival [rise $pin arrival]
    set step [expr { $arrival - $previous }]
    set slew [rise $pin slew]
    set is_port [llength [get_ports -quiet [get_full_name $pin]]]
    set load ""
    set fanout ""
    set cell_name ""
    if { $is_port } {
      set stage "port, driving cell"
      set net [get_nets -of_objects $pin]
      set load [format "%.1f" [get_property $net capacitance]]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    } elseif { [get_property $pin direction] eq "output" } {
      set stage [lindex $roles $cell_index]
      incr cell_index
      set net [get_nets -of_objects $pin]
      set load [format "%.1f" [get_property $net capacitance]]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      set cell_name [get_name [lib_cell_of $pin]]
    } else {
      # an input pin: the step is the wire from the driver before it
      set cell_name [get_name [lib_cell_of $pin]]
      if { $cell_index == 0 } {
        set stage "  driver and wire"
      } elseif { $cell_index == $root_index + 1 && $first_wire } {
        set stage "first branch wire"
        set first_wire 0
      } else {
        set stage "  wire"
      }
    }
    puts $report [format "  %-18s %-56s %-24s %8.1f %7.1f %6.1f %8s %6s" $stage [get_full_name $pin] \
      $cell_name $arrival $step $slew $load $fanout]
    set previous $arrival
  }
  set cells [expr { ([llength $path] - 2) / 2 }]
  puts $report [format "  %d cells from the port to the clock pin" $cells]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if { $name ne $::env(CLOCK_NAME) } {
    continue
  }
  foreach port [get_property $clock sources] {
    set sinks [clock_sinks $port]
    if { [llength $sinks] == 0 } {
      error "$name reaches no clock pin from [get_full_name $port]"
    }
    set ordered [lsort -real -index 1 [lmap pin $sinks { list $pin [rise $pin arrival] }]]
    set count [llength $ordered]
    puts $report [format "%s: %d clock pins; latest %.1f ps, median %.1f ps, earliest %.1f ps" $name $count \
      [lindex $ordered end 1] [lindex $ordered [expr { $count / 2 }] 1] [lindex $ordered 0 1]]
    # cells on the path, counted for every clock pin
    set depths {}
    foreach item $ordered {
      set depth [expr { ([llength [clock_path [lindex $item 0]]] - 2) / 2 }]
      dict incr depths $depth
    }
    puts $report "cells from the port, with the number of clock pins at that depth:"
    foreach depth [lsort -integer [dict keys $depths]] {
      puts $report [format "  %2d cells: %6d clock pins" $depth [dict get $depths $depth]]
    }
    report_path $report latest [lindex $ordered end 0]
    report_path $report median [lindex $ordered [expr { $count / 2 }] 0]
    report_path $report earliest [lindex $ordered 0 0]
  }
}

# every clock gate on the tree: cell, clock-pin capacitance, the net on that pin with its
# driver, its load and the gates and other pins on it, and the gate's own output net
puts $gates_csv "gate,cell,clk_pin_ff,clk_arrival_ps,leaf_net,leaf_driver,leaf_driver_cell,leaf_load_ff,leaf_gates,leaf_pins,gclk_load_ff,gclk_fanout"
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if { [llength $lib_cell] == 0 || ![get_property $lib_cell is_clock_gate] } {
    continue
  }
  set clk [get_pins [get_full_name $cell]/CLK]
  set lib_pin [get_lib_pins [get_full_name $lib_cell]/CLK]
  set net [get_nets -of_objects $clk]
  set driver [driver_of $net]
  set driver_cell ""
  if { [get_property $driver direction] eq "output" } {
    set driver_cell [get_name [lib_cell_of $driver]]
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set gates 0
  foreach load $loads {
    if { [get_property [lib_cell_of $load] is_clock_gate] } {
      incr gates
    }
  }
  set gclk [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/GCLK]]
  set gclk_load ""
  set gclk_fanout 0
  if { [llength $gclk] } {
    set gclk_load [format "%.2f" [get_property $gclk capacitance]]
    set gclk_fanout [llength [get_pins -of_objects $gclk -filter "direction == input"]]
  }
  puts $gates_csv [join [list [get_full_name $cell] [get_name $lib_cell] \
    [format "%.3f" [get_property $lib_pin capacitance]] [format "%.1f" [rise $clk arrival]] \
    [get_full_name $net] [get_full_name $driver] $driver_cell \
    [format "%.2f" [get_property $net capacitance]] $gates [llength $loads] $gclk_load $gclk_fanout] ,]
}
close $gates_csv

# gate cells and the clock-pin load that they put on the leaves
set by_cell {}
set pin_load 0.0
set gate_count 0
foreach line [lrange [split [string trim [read [set in [open $::env(CLOCK_GATES_CSV)]]]] "\n"] 1 end] {
  lassign [split $line ,] gate cell cap
  dict incr by_cell $cell
  incr gate_count
  set pin_load [expr { $pin_load + $cap }]
}
close $in
puts $report ""
puts $report [format "clock gates: %d, clock-pin load %.1f fF in all" $gate_count $pin_load]
foreach cell [lsort [dict keys $by_cell]] {
  puts $report [format "  %-28s %4d" $cell [dict get $by_cell $cell]]
}
close $report
