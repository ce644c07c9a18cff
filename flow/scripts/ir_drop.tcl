source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
set ::timing_corner SS_eol
source $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(IR_REPORTS)
file mkdir $reports

# workload power
# The logic is scaled to IR_LOGIC_MW by its switching activity. Each SRAM draws its Liberty
# power plus the power that sign-off adds for its kind.
proc logic_power { activity } {
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  set power [sta::design_power [sta::find_corner SS_eol]]
  return [expr { [lindex $power 7] + [lindex $power 11] + [lindex $power 15] }]
}
set low [logic_power 0.1]
set high [logic_power 0.2]
set target [expr { $::env(IR_LOGIC_MW) * 1e-3 }]
set activity [expr { 0.1 + 0.1 * ($target - $low) / ($high - $low) }]
if { $activity <= 0 } {
  utl::error FLW 230 "no activity gives $::env(IR_LOGIC_MW) mW of logic"
}
set logic_mw [expr { [logic_power $activity] * 1e3 }]

# drop limit and SRAM powers of the specification
set macro_mw [dict create]
set section {}
set stream [open $::env(IR_LIMITS)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*\[(.*)\]\s*$} $line -> section] } {
    continue
  }
  if { [regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $line -> key value] } {
    if { $section eq "power.macro_mw" } {
      dict set macro_mw $key $value
    } elseif { $section eq "limits" && $key eq "ir_drop_pct" } {
      set limit_pct $value
    }
  }
}
close $stream
if { ![info exists limit_pct] || [dict size $macro_mw] == 0 } {
  utl::error FLW 236 "no ir_drop_pct or no SRAM power in $::env(IR_LIMITS)"
}

set sram_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![dict exists $macro_mw $master] } {
    utl::error FLW 231 "no power for SRAM $master"
  }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] \
    [sta::find_corner SS_eol]] 3]
  set power [expr { $liberty + [dict get $macro_mw $master] * 1e-3 }]
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner SS_eol
  set sram_mw [expr { $sram_mw + $power * 1e3 }]
}

# bumps
# Each rail has its bumps on a 50 um grid. VDD has one at the die's centre and VSS is offset
# by half a pitch in both directions. A bump feeds the M9 straps of its net under its 16 um
# pad, at three points along each.
set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]
set centre_x [expr { $width / 2 }]
set centre_y [expr { $height / 2 }]
set shift [dict create VDD 0.0 VSS [expr { $bump_pitch / 2 }]]
set supply [dict create VDD $::env(SS_EOL_VOLTAGE) VSS 0.0]

set summary [list [format "logic %.1f mW at activity %.3f, SRAMs %.1f mW" $logic_mw $activity $sram_mw]]
set toml [open [file join $reports sources.toml] w]
puts $toml "# bump feed points on the M9 straps, written by flow/scripts/ir_drop.tcl"
set failed {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX] } {
        lappend straps [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      }
    }
  }
  set straps [lsort -unique -real $straps]

  set offset [dict get $shift $net_name]
  set x0 [expr { fmod($centre_x + $offset, $bump_pitch) }]
  set y0 [expr { fmod($centre_y + $offset, $bump_pitch) }]
  set points {}
  for { set bump_x $x0 } { $bump_x < $width } { set bump_x [expr { $bump_x + $bump_pitch }] } {
    for { set bump_y $y0 } { $bump_y < $height } { set bump_y [expr { $bump_y + $bump_pitch }] } {
      foreach x $straps {
        if { abs($x - $bump_x) > $pad / 2 } {
          continue
        }
        foreach step {-7.0 0.0 7.0} {
          set y [expr { $bump_y + $step }]
          if { $y > 0.5 && $y < $height - 0.5 } {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 232 "no $net_name strap under any bump"
  }

  set voltage [dict get $supply $net_name]
  set vsrc [file join $reports $net_name.vsrc]
  set stream [open $vsrc w]
  foreach point $points {
    puts $stream [format "%.3f, %.3f, 0.1, %.2f" {*}$point $voltage]
  }
  close $stream
  puts $toml "sources.$net_name = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"

  set voltages [file join $reports $net_name.voltage.csv]
  file delete $voltages
  set_pdnsim_net_voltage -net $net_name -voltage $voltage -corner SS_eol
  analyze_power_grid -net $net_name -corner SS_eol -vsrc $vsrc -voltage_file $voltages \
    -error_file [file join $reports $net_name.grid.rpt]

  # worst pin of the net, from the analysis' own voltage file
  set stream [open $voltages]
  gets $stream
  set worst -1.0
  set pins 0
  while { [gets $stream line] >= 0 } {
    set node [lindex [split $line ,] end]
    if { ![string is double -strict $node] } {
      utl::error FLW 233 "unreadable line in $voltages: $line"
    }
    set worst [expr { max($worst, abs($node - $voltage)) }]
    incr pins
  }
  close $stream
  if { $pins == 0 } {
    utl::error FLW 234 "no pin voltages for $net_name"
  }
  set pct [expr { 100.0 * $worst / $::env(SS_EOL_VOLTAGE) }]
  lappend summary [format "%s: %d source points, %d pins, worst drop %.2f mV (%.2f%% of %s V, limit %s%%)" \
    $net_name [llength $points] $pins [expr { $worst * 1e3 }] $pct $::env(SS_EOL_VOLTAGE) $limit_pct]
  if { $pct > $limit_pct } {
    lappend failed $net_name
  }
}
close $toml
set stream [open [file join $reports ir_drop.rpt] w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]
if { [llength $failed] > 0 } {
  utl::error FLW 235 "drop over $limit_pct% on [join $failed { and }]"
}
