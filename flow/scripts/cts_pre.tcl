set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um, well above any layer the tree uses, and
# the builder then chains buffers for delay it will never see. M5's values are close to
# the leaf wires and below the M6 and M7 trunk.
set_wire_rc -clock -layer M5

# SRAM clock pins
# Left on the clock net, the SRAMs get a tree of their own that arrives early against the
# registers and costs hold buffers at every SRAM input. Their clock pins leave the net
# here, and cts_post.tcl hangs them on the register tree once it is built.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}

set ::sram_clock_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macro_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [lsearch -exact $clock_nets [$net getName]] < 0 } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if { [llength $::sram_clock_pins] != $macro_count } {
  utl::error FLW 401 "[llength $::sram_clock_pins] SRAM clock pins on clock port nets, $macro_count SRAMs"
}
puts "sram clock pins: [llength $::sram_clock_pins] taken off [lsort -unique [lmap pin $::sram_clock_pins { lindex $pin 2 }]]"
