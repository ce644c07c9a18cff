set build $::env(RECORD_BUILD)
set corner $::env(RECORD_CORNER)
set path_limit [expr {[info exists ::env(RECORD_PATHS)] ? $::env(RECORD_PATHS) : 2000}]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# liberty as the sign-off timing reads it
# The sign-off keeps its own copy of the SEQ views (the clock gate's GCLK fall arc
# without its when condition) under liberty/ at the original path, so that copy is
# taken wherever it exists.
if {$corner eq "SS_eol"} {
  set views [lsort [glob $build/tech/lib/asap7sc7p5t_*_SS_eol.lib]]
} else {
  # the PDK's releases that the flow and the sign-off read; FF holds a later SIMPLE_RVT too
  set views {}
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {LVT RVT SLVT} {
      lappend views {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
    }
  }
}
if {[llength $views] != 15} {
  error "expected 15 cell views at $corner, found [llength $views]"
}
foreach view $views {
  set copy $build/signoff/aim/liberty$view
  if {[file exists $copy]} {
    set view $copy
  }
  puts "liberty $view"
  read_liberty $view
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_liberty $nldm/$macro.lib
}

read_db $build/signoff/aim/layout/final.odb

# parasitics
set spef $build/signoff/aim/parasitics/$corner.spef
set header [open $spef]
set divider ""
while {[gets $header line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $header
if {$divider ne "/"} {
  error "$spef: divider '$divider' is not the timer's /"
}
read_spef $spef

# constraints as the sign-off applies them
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set here [pwd]
cd $::env(RECORD_ROOT)
source $::env(RECORD_SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets asked for arrivals, which fixes each net's reduced model before
# the loads were set, so the parasitics are read once more.
read_spef $spef

set out [open $::env(RECORD_OUT)/$corner.tsv w]
proc row {args} {
  puts $::out [join $args \t]
}
proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}
row corner $corner
row limit $path_limit

# latest rising clock arrival at the clock pin of a startpoint's register or macro
proc launch_arrival {pin} {
  if {[$pin is_top_level_port]} {
    return -
  }
  set latest ""
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set clock_pin [$pins next]
    if {[sta::pin_direction $clock_pin] ne "input" || ![sta::is_clock $clock_pin]} continue
    set arrivals [[lindex [$clock_pin vertices] 0] path_iterator rise max]
    while {[$arrivals has_next]} {
      set arrival [[$arrivals next] arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $arrivals finish
  }
  $pins finish
  return [expr {$latest eq "" ? "-" : [ps $latest]}]
}

# one failing setup path, stage by stage
proc dump_path {index end} {
  set startpoint [get_property $end startpoint]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  set capture -
  if {[$end target_clk_path] ne "NULL"} {
    set capture [ps [$end target_clk_delay]]
  }
  row path $index [format %.3f [get_property $end slack]] [get_full_name $startpoint] \
    [get_full_name [get_property $end endpoint]] \
    [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
    [launch_arrival $startpoint] $capture [ps [$end clk_skew]] [ps [$end margin]]
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    set previous $arrival
    set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    set direction [sta::pin_direction $pin]
    if {[$pin is_top_level_port]} {
      row stage $index [get_full_name $pin] port - $direction $edge [format %.3f $arrival] [format %.3f $delay] - -
      continue
    }
    set instance [$pin instance]
    set master [get_name [$instance cell]]
    set net_name -
    set wire_ff -
    if {$direction eq "output"} {
      set net [$pin net]
      if {$net ne "NULL"} {
        set net_name [get_full_name $net]
        set wire_ff [format %.4f [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]]
        dict set ::routed $net_name 1
      }
    }
    row stage $index [get_full_name $pin] [get_full_name $instance] $master $direction $edge \
      [format %.3f $arrival] [format %.3f $delay] $net_name $wire_ff
  }
}

# summary and failing endpoints
set block [ord::get_db_block]
set routed {}
set sides [expr {$corner eq "SS_eol" ? {max min} : {min}}]
# Path ends go stale once the timer searches again, so the totals come first.
foreach side $sides {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
  set seen {}
  set failing {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lappend failing [list [get_property $end slack] $end]
  }
  set failing [lsort -real -index 0 $failing]
  row summary $side [format %.3f $worst] [format %.3f $total] [llength $failing]
  foreach item $failing {
    set end [lindex $item 1]
    row endpoint $side [format %.3f [lindex $item 0]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
  }
  if {$side ne "max"} continue

  # setup paths, stage by stage
  set index 0
  foreach item [lrange $failing 0 [expr {$path_limit - 1}]] {
    incr index
    set end [lindex $item 1]
    # a failure names the path and the command, since the shell shows only the message
    if {[catch {dump_path $index $end} message]} {
      error "setup path $index: $::errorInfo"
    }
  }
}

# routed length of the nets on the dumped paths
if {[dict size $routed]} {
  set lengths $::env(RECORD_OUT)/$corner.wires
  report_wire_length -net [dict keys $routed] -detailed_route -file $lengths
  set report [open $lengths]
  while {[gets $report line] >= 0} {
    if {[regexp {^drt:\s+(\S+)\s+(\S+)} $line -> net length]} {
      row wire $net $length
    }
  }
  close $report
}

# every placed instance with its master, for the repair census
set roles {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {![dict exists $roles $name]} {
    set cell [get_lib_cells -quiet */$name]
    set role other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set role buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set role inverter
    }
    dict set roles $name $role
  }
  row instance [$instance getName] $name [$master getType] [dict get $roles $name]
}

row end
close $out
