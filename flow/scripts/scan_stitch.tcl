set block [ord::get_db_block]

# chains per clock port, scan_in and scan_out bits in order
set chain_plan {clk 15 pclk 1}
set synchronizer_first {sync\w*\.stage1\M}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc flop_of_register { cell } {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if { $inst == "NULL" } {
    utl::error FLW 301 "register [get_full_name $cell] not in the database"
  }
  return $inst
}

# Flops are cut into strips of equal count by x. Each strip runs north on its west half
# and back south on its east half, so both ends of every chain lie near the south pins.
proc order_chains { flops count } {
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    list $inst [lindex [location $inst] 0] [lindex [location $inst] 1]
  }]]
  set total [llength $by_x]
  set chains {}
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { $i * $total / $count }]
    set last [expr { ($i + 1) * $total / $count - 1 }]
    set strip [lrange $by_x $first $last]
    set half [expr { [llength $strip] / 2 }]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap item [concat $up $down] { lindex $item 0 }]
  }
  return $chains
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 302 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The netlist ties scan_out low. Once the port leaves it, the tie and any buffer after
# it drive nothing and go.
proc drop_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

proc release_output { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if { $net != "NULL" } {
    $bterm disconnect
    drop_unloaded $net
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] $inst
  }
}

set scan_total [dict size $scan_flops]
set chain 0
set stitched 0
foreach {port count} $chain_plan {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] == $port } {
        lappend clocks $clock
      }
    }
  }
  if { [llength $clocks] == 0 } {
    utl::error FLW 303 "no clock defined on port $port"
  }
  set flops {}
  set followers {}
  foreach cell [all_registers -edge_triggered -clock $clocks] {
    set inst [flop_of_register $cell]
    set name [$inst getName]
    if { ![dict exists $scan_flops $name] } {
      continue
    }
    dict unset scan_flops $name

    # a synchronizer's second stage follows its first, which keeps the first stage
    # off every other path and off the end of a chain
    if { [regexp {sync\w*\.stage2\M} $name] } {
      set first [regsub {(sync\w*\.)stage2\M} $name {\1stage1}]
      if { [$block findInst $first] != "NULL" } {
        dict set followers $first $inst
        continue
      }
    }
    lappend flops $inst
  }

  foreach order [order_chains $flops $count] {
    set members {}
    foreach inst $order {
      lappend members $inst
      if { [dict exists $followers [$inst getName]] } {
        lappend members [dict get $followers [$inst getName]]
      }
    }
    set net [port_net scan_in\[$chain\]]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    set last [lindex $members end]
    if { [regexp $synchronizer_first [$last getName]] } {
      utl::error FLW 304 "chain $chain ends on synchronizer stage [$last getName]"
    }
    release_output scan_out\[$chain\]
    [$block findBTerm scan_out\[$chain\]] connect $net
    puts [format "scan chain %2d on %-4s %5d flops, %s to %s" $chain $port [llength $members] \
      [[lindex $members 0] getName] [$last getName]]
    incr stitched [llength $members]
    incr chain
  }
}

if { [dict size $scan_flops] > 0 } {
  utl::error FLW 305 "[dict size $scan_flops] scan flops on no chain clock, such as\
    [lindex [dict keys $scan_flops] 0]"
}
if { $stitched != $scan_total } {
  utl::error FLW 306 "$stitched of $scan_total scan flops stitched"
}
puts "scan stitch: $stitched flops on $chain chains"

# scan enable tree
# Both modes hold scan_en constant by case analysis, and repair passes constant nets by,
# so the net gets its buffers here, alone, with the case analysis lifted for the repair
# (flow/scripts/scan_enable.tcl). This step reads no dont_use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] scan_enable.tcl]
repair_scan_enable -slew_margin 30 -cap_margin 20
set scan_enable_loads [llength [get_pins -of_objects [get_nets scan_en]]]
puts "scan enable: port net drives $scan_enable_loads pins after repair"
