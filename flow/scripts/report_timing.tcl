source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

set ::clock_tree_built 1
set ::timing_corner SS_eol
source $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# parasitics as the stage has them, leaf wires priced as the tree step prices them
set parasitics $::env(STAGE_PARASITICS)
if { $parasitics eq "placement" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  estimate_parasitics -global_routing
} elseif { $parasitics eq "extraction" } {
  set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  read_spef $parasitics
}

proc report_slack { file_name corner delay } {
  set report [open $file_name w]
  set total 0.0
  set failing [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  set paths [lrange [find_timing_paths -corner $corner -path_delay $delay \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
  puts $report "worst slack [format %.1f [get_property [lindex $paths 0] slack]] ps at $corner"
  puts $report "total negative slack [format %.1f $total] ps over [llength $failing] endpoints"
  puts $report ""
  puts $report [format "%-10s %-60s %s" slack startpoint endpoint]
  foreach path $paths {
    puts $report [format "%-10.1f %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $report
}

set prefix $::env(TIMING_REPORTS)/$::env(STAGE)
report_slack ${prefix}_setup.rpt SS_eol max
report_checks -corner SS_eol -path_delay max -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.rpt
report_slack ${prefix}_hold_ss.rpt SS_eol min

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_summary.rpt
report_design_area >> ${prefix}_summary.rpt

# cells by threshold flavour, fill and taps left out
set counts [dict create LVT 0 RVT 0 SLVT 0]
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
  }
}
set cells [expr { [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] }]
set summary [open ${prefix}_summary.rpt a]
puts $summary [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts LVT] \
  [dict get $counts RVT] [dict get $counts SLVT] [expr { 100.0 * [dict get $counts SLVT] / $cells }]]

# router markers and antenna violations once the design is routed
if { $parasitics ne "placement" } {
  set markers 0
  set drc [open $::env(REPORTS_DIR)/$::env(ROUTE_DRC_REPORT)]
  foreach line [split [read $drc] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr markers
    }
  }
  close $drc
  puts $summary "router markers $markers"
  puts $summary "antenna violations [check_antennas]"
}
close $summary

# hold with the fresh corner's own derate
set ::timing_corner FF
source $::env(SDC_FILE)
report_slack ${prefix}_hold.rpt FF min
report_checks -corner FF -path_delay min -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -digits 1 > ${prefix}_hold_paths.rpt
