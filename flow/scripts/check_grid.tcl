set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# connectivity of both supplies
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    utl::error FLW 210 "power grid check failed on $net_name: $message"
  }
}

# supply pins without a net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    if { [$iterm getNet] eq "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] > 0 } {
  utl::error FLW 211 "[llength $unconnected] supply pins have no net, first [lindex $unconnected 0]"
}

# Straps are told from stack pads by width. Every strap track must run from one core edge
# to the other without a break.
set strap_min_width [expr { round(0.1 * $dbu) }]
set tolerance [expr { round(0.5 * $dbu) }]
set broken {}
foreach net_name {VDD VSS} {
  set tracks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer eq "M8" } {
        set key "M8 [$box yMin] [$box yMax]"
        set span [list [$box xMin] [$box xMax]]
      } elseif { $layer eq "M9" } {
        set key "M9 [$box xMin] [$box xMax]"
        set span [list [$box yMin] [$box yMax]]
      } else {
        continue
      }
      if { [lindex $key 2] - [lindex $key 1] < $strap_min_width } {
        continue
      }
      dict lappend tracks $key $span
    }
  }
  # pdn.tcl leaves the strap pitch of each layer in grid_pitch
  foreach layer {M8 M9} {
    if { ![info exists ::grid_pitch($layer)] } {
      utl::error FLW 212 "no strap pitch for $layer from the grid script"
    }
    set extent [expr { $layer eq "M8" ? [$core dy] : [$core dx] }]
    set expected [expr { int($extent / double($dbu) / $::grid_pitch($layer)) }]
    set found [llength [dict keys $tracks "$layer *"]]
    if { $found < $expected } {
      lappend broken "$net_name $layer has $found straps, $expected expected"
    }
  }
  dict for {key spans} $tracks {
    if { [lindex $key 0] eq "M8" } {
      set low [$core xMin]
      set high [$core xMax]
    } else {
      set low [$core yMin]
      set high [$core yMax]
    }
    set reach $low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if { $start > $reach } {
        break
      }
      set reach [expr { max($reach, $end) }]
    }
    set first [lindex [lsort -integer -index 0 $spans] 0 0]
    if { $first > $low + $tolerance || $reach < $high - $tolerance } {
      lappend broken [format "%s %s at %.3f runs %.1f um" $net_name [lindex $key 0] \
        [expr { ([lindex $key 1] + [lindex $key 2]) / 2.0 / $dbu }] \
        [expr { ($reach - $first) / double($dbu) }]]
    }
  }
}
foreach strap $broken {
  utl::warn FLW 213 "broken strap: $strap"
}
if { [llength $broken] > 0 } {
  utl::error FLW 214 "[llength $broken] straps do not span the core"
}
puts "power grid: both supplies connected, every strap spans the core"
