# The scan enable's own repair (run 039).
#
# Both modes hold scan_en constant by case analysis, and repair passes constant nets by,
# so the enable gets its buffers from calls with the case analysis lifted. Such a call
# repaired every other net as well, at the enable's margins: after the first global
# placement that resized 5,778 cells, 3,123 of them to sizes the flow bars, since that
# step had no dont_use list (release 2.2's build). Here every other signal net is held by
# dont_touch for the call, so that only the enable's tree is repaired.

# the port's net and every net behind a buffer or inverter that the tree feeds
proc scan_enable_nets { } {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 510 "no scan_en port net"
  }
  set tree [dict create]
  set todo [list [$port getNet]]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { [dict exists $tree [$net getName]] } {
      continue
    }
    dict set tree [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $tree
}

proc repair_scan_enable { args } {
  set block [ord::get_db_block]
  set tree [scan_enable_nets]
  set held {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL SCAN RESET} || [$net isDoNotTouch] || [dict exists $tree [$net getName]] } {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "scan enable: repaired with [llength $held] other nets held, [dict size [scan_enable_nets]] nets in its tree"
}
