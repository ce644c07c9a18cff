source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set ::clock_tree_built 1
set ::timing_corner SS_eol
source $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::eco_report [open $::env(ECO_REPORT) w]
proc root_slews { tag } {
  foreach port $::eco_clock_ports {
    set load [lindex [get_pins -of_objects [get_nets $port] -filter "direction == input"] 0]
    set line [format "%-7s %-5s port net load %-24s slew %5.1f ps at SS_eol" $tag $port [get_full_name $load] \
      [get_property $load slew_max]]
    puts "eco: $line"
    puts $::eco_report $line
  }
}

# port buffers
# Each clock port carries the chip's driver and 4 fF of the chip's wire, so the slew at
# the root buffer's input is set by what the port net adds to that load. A small buffer
# placed at the port takes the wire and the root buffer's input off the port net, and
# adds its own delay to every clock pin behind it. A port gets one only where its root
# input's slew, estimated at the slow corner, is over ECO_PORT_SLEW: 10 ps under the
# 60 ps limit of clock nets, for the wire that routing adds and for the other corners.
# In run 035 pclk's root input read 62.9 ps and gets a buffer; clk's read 45.8 ps, and
# its buffer had cost every clk pin 13.6 ps of insertion.
set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
if { $port_buffer eq "NULL" } {
  utl::error FLW 401 "no master $::env(ECO_PORT_BUFFER)"
}
estimate_parasitics -placement
set ::eco_clock_ports {clk pclk}
root_slews before
set ::eco_clock_ports {}
foreach port {clk pclk} {
  set load [lindex [get_pins -of_objects [get_nets $port] -filter "direction == input"] 0]
  set slew [get_property $load slew_max]
  if { $slew > $::env(ECO_PORT_SLEW) } {
    lappend ::eco_clock_ports $port
  } else {
    set line [format "kept    %-5s root input slew %.1f ps is within %s ps: no port buffer" $port $slew \
      $::env(ECO_PORT_SLEW)]
    puts "eco: $line"
    puts $::eco_report $line
  }
}

remove_fillers
global_route -start_incremental

set new_insts {}
set eco_nets {}
foreach port $::eco_clock_ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 402 "clock port $port drives [llength $loads] pins, not the root buffer alone"
  }
  set root_input [lindex $loads 0]

  lassign [$bterm getFirstPinLocation] found x y
  if { !$found } {
    utl::error FLW 403 "clock port $port has no placed pin"
  }
  set inst [odb::dbInst_create $block $port_buffer "clkbuf_port_$port"]
  $inst setLocation [expr { $x - [$port_buffer getWidth] / 2 }] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED

  set root_net [odb::dbNet_create $block "clknet_port_$port"]
  $root_net setSigType CLOCK
  $root_input disconnect
  $root_input connect $root_net
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $root_net
  lappend new_insts $inst
  lappend eco_nets $port_net $root_net
}

# only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set line [format "placed  %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  puts "eco: $line"
  puts $::eco_report $line
}

foreach net $eco_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(CLOCK_LAYERS_TCL)
set ::clock_trunk_nets [lmap net $eco_nets { get_nets [$net getName] }]
if { [env_var_exists_and_non_empty CLOCK_TRUNK_TCL] } {
  source $::env(CLOCK_TRUNK_TCL)
}
global_route -end_incremental

estimate_parasitics -placement
root_slews after
puts $::eco_report "parasitics estimated from placement, before and after"
close $::eco_report

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if { [file size $drc_report] > 0 } {
  utl::error FLW 404 "routing violations left by the ECO, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
