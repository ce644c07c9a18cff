source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)

set corner $::env(ECO_CORNER)
set ::clock_tree_built 1
set ::timing_corner $corner
source $::env(SDC_FILE)
read_spef $::env(ECO_PARASITICS)

# worst setup and hold path through each net that the patch rewired
set report [open $::env(ECO_PATHS) w]
puts $report "paths through the patched nets at $corner, mode func, parasitics [file tail $::env(ECO_PARASITICS)]"
puts $report [format "%-20s %-5s %8s  %-58s %s" net check slack startpoint endpoint]
set missing 0
foreach name $::env(ECO_NETS) {
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    puts $report "$name: no such net"
    incr missing
    continue
  }
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
    if { [llength $path] == 0 } {
      puts $report [format "%-20s %-5s %8s" $name $check "no path"]
      incr missing
      continue
    }
    puts $report [format "%-20s %-5s %8.1f  %-58s %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
if { $missing > 0 } {
  error "$missing patched nets without a timed path"
}
