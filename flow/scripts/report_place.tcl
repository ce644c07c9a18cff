source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(PLACED_DEF)
write_verilog $::env(RESULTS_DIR)/3_place.v

# constraints as the slow corner reads them
set ::timing_corner SS_eol
source $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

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

set reports $::env(TIMING_REPORTS)
report_slack $reports/place_setup.rpt SS_eol max
report_checks -corner SS_eol -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

# hold with the fresh corner's own derate
set ::timing_corner FF
source $::env(SDC_FILE)
report_slack $reports/place_hold.rpt FF min
report_checks -corner FF -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/place_hold_paths.rpt

# hold on fresh slow silicon: the aged tables with the early derate of 0.905
set ::timing_corner SS_eol
source $::env(SDC_FILE)
report_slack $reports/place_hold_ss.rpt SS_eol min
