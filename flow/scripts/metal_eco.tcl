source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set ::eco_touched {}
set ::eco_report [open $::env(ECO_REPORT) w]

# A spare keeps its place, and its dont_touch flag and its tie net's are lifted only while
# its pins move, because the database refuses to rewire either.
proc eco_connect { spare tie new_name old_name connections moved } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $spare]
  set tie_net [$block findNet $tie]
  set old_net [$block findNet $old_name]
  if { $inst eq "NULL" || $tie_net eq "NULL" || $old_net eq "NULL" } {
    utl::error FLW 421 "patch names a missing spare, tie net or net: $spare $tie $old_name"
  }
  if { [$block findNet $new_name] ne "NULL" } {
    utl::error FLW 422 "net $new_name exists already"
  }
  set new_net [odb::dbNet_create $block $new_name]
  $new_net setSigType SIGNAL
  $inst setDoNotTouch false
  $tie_net setDoNotTouch false

  foreach pair $connections {
    lassign $pair pin net_name
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 423 "$spare has no pin $pin"
    }
    set net [expr { $net_name eq $new_name ? $new_net : [$block findNet $net_name] }]
    if { $net eq "NULL" } {
      utl::error FLW 424 "no net $net_name for $spare/$pin"
    }
    set before [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $before ne "NULL" } {
        utl::error FLW 425 "$spare/$pin drives [$before getName], not nothing"
      }
    } elseif { $before eq "NULL" || [$before getName] ne $tie } {
      utl::error FLW 426 "$spare/$pin is not on its tie net $tie"
    }
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_touched $net
  }

  foreach pair $moved {
    lassign $pair load pin
    set load_inst [$block findInst $load]
    set iterm [expr { $load_inst eq "NULL" ? "NULL" : [$load_inst findITerm $pin] }]
    if { $iterm eq "NULL" || [$iterm getNet] ne $old_net } {
      utl::error FLW 427 "$load/$pin is not a load of $old_name"
    }
    $iterm disconnect
    $iterm connect $new_net
  }

  $inst setDoNotTouch true
  $tie_net setDoNotTouch true
  lappend ::eco_touched $old_net $new_net $tie_net

  lassign [$inst getLocation] x y
  set line [format "%-22s %-20s at %8.3f %8.3f um: %s drives %s, %d loads moved from %s" $spare \
    [[$inst getMaster] getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [join $connections] $new_name [llength $moved] $old_name]
  puts "eco: $line"
  puts $::eco_report $line
}

if { $::env(ECO_STEP) eq "netlist" } {
  source $::env(ECO_PATCH)
  close $::eco_report
  write_verilog $::env(ECO_NETLIST)
  exit
}

# routing
# Only the touched nets lose their wires: the patched nets, the nets that lost loads, the
# nets that gained a spare's input and the tie nets the spares left. Every other wire,
# the cells, M1, the rails and the straps stay as they were.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
source $::env(CLOCK_LAYERS_TCL)
global_route -start_incremental
source $::env(ECO_PATCH)
set ::eco_touched [lsort -unique $::eco_touched]
foreach net $::eco_touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $::eco_report "[llength $::eco_touched] nets rerouted: [lsort [lmap net $::eco_touched { $net getName }]]"
close $::eco_report

set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if { [file size $drc_report] > 0 } {
  utl::error FLW 428 "routing violations left by the ECO, see $drc_report"
}
check_antennas
write_db $::env(ECO_OUTPUT)
