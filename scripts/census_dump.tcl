# Dumps one stage's database for the repair census (scripts/census.py): every instance
# with its master, area, placement and where it stands, and every signal net with its
# driver, its loads and the half-perimeter of its pins. Read by the layout tool.
#   CENSUS_DB   the stage's database
#   CENSUS_OUT  the file to write (instances and nets, tab-separated)
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CENSUS_OUT) w]
puts $out "# census dump of $::env(CENSUS_DB)"
puts $out "# dbu $dbu"

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $out [join [list inst [$inst getName] [$master getName] [format %.5f $area] \
    [$inst getPlacementStatus] [format %.3f $x] [format %.3f $y] [$master getType]] \t]
  incr count
}

set nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK" && $type ne "RESET" && $type ne "SCAN"} {
    continue
  }
  set driver -
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set where [$iterm getAvgXY]
    if {[lindex $where 0]} {
      lappend xs [lindex $where 1]
      lappend ys [lindex $where 2]
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port/[$bterm getName]"
    } else {
      lappend loads "port/[$bterm getName]"
    }
  }
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }
  puts $out [join [list net [$net getName] $type $driver [format %.2f $hpwl] [join $loads " "]] \t]
  incr nets
}
puts $out "# end $count instances $nets nets"
close $out
