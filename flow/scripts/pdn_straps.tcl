source $::env(PROJECT_DIR)/flow/scripts/pdn_pitch.tcl

# M8 straps
# The builder cuts an M8 strap at every stack of the grid that it crosses, so the straps
# are laid here as plain shapes after it. Each is centred on a rail of its own net, between
# the other net's rail stacks, and only the other net's macro stacks in its way are taken out.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m8 [$tech findLayer M8]
set row_pitch [expr { round(0.27 * $dbu) }]
set m8_width [expr { round(0.288 * $dbu) }]
set m8_spacing [expr { round(0.04 * $dbu) }]
set enclosure [expr { round(0.04 * $dbu) }]
set stack_window [expr { round(0.15 * $dbu) }]

proc pdn_box_layers { box } {
  if { [$box isVia] } {
    set via [$box getBlockVia]
    if { $via eq "NULL" } {
      set via [$box getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$box getTechLayer] getName]]
}

# rails and M9 straps, by net
set rail_net [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m9_straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers [pdn_box_layers $box]
      if { $layers eq "M1" } {
        dict set rail_net [expr { ([$box yMin] + [$box yMax]) / 2 }] $net_name
      } elseif { $layers eq "M9" && [$box getDX] > $m8_width } {
        lappend m9_straps($net_name) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set m9_straps($net_name) [lsort -unique -integer -index 0 $m9_straps($net_name)]
}

set v8_template {}
foreach via [$block getVias] {
  if { [[$via getBottomLayer] getName] eq "M8" && [$via hasParams] } {
    set v8_template $via
    break
  }
}
if { $v8_template eq "" } {
  utl::error FLW 220 "no V8 via from the grid to copy"
}

# strap tracks
# The two nets' straps lie 23 rows apart, an odd count, so each sits on a rail of its own.
set pitch_rows [expr { round($::grid_pitch(M8) * $dbu) / $row_pitch }]
set straps {}
foreach first_row {10 33} {
  for { set row $first_row } { 1 } { incr row $pitch_rows } {
    set y [expr { [$core yMin] + $row * $row_pitch }]
    if { $y + $m8_width / 2 > [$core yMax] } {
      break
    }
    if { ![dict exists $rail_net $y] } {
      utl::error FLW 221 "no rail under the M8 strap at [expr { $y / double($dbu) }]"
    }
    lappend straps [list $y [dict get $rail_net $y]]
  }
}

# stacks in the way
# A stack whose M8 shape comes within spacing of a strap goes as a whole, unless it is of
# the strap's own net and lies inside it. Then only its V8 via goes, to make room for the
# strap's array. Rail stacks always clear the strap, so only macro stacks are lost.
set removed [dict create VDD 0 VSS 0]
set replaced 0
foreach strap $straps {
  lassign $strap y net_name
  set low [expr { $y - $m8_width / 2 - $m8_spacing }]
  set high [expr { $y + $m8_width / 2 + $m8_spacing }]
  foreach other {VDD VSS} {
    set net [$block findNet $other]
    set doomed {}
    set stack_boxes {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers [pdn_box_layers $box]
        if { [lindex $layers 0] in {M1 M9} || $layers eq "M2" } {
          continue
        }
        lappend stack_boxes $box
        if { "M8" ni $layers || [$box yMax] <= $low || [$box yMin] >= $high } {
          continue
        }
        set inside [expr { [$box yMin] >= $y - $m8_width / 2 && [$box yMax] <= $y + $m8_width / 2 }]
        if { $other eq $net_name && $inside } {
          if { [lindex $layers 0] eq "M8" } {
            lappend doomed $box
            incr replaced
          }
          continue
        }
        # whole stack, under the same M9 strap and near the same height
        set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set column {}
        foreach span $m9_straps($other) {
          if { [lindex $span 0] <= $centre_x && $centre_x <= [lindex $span 1] } {
            set column $span
          }
        }
        if { $column eq "" } {
          utl::error FLW 222 "$other stack at ($centre_x $centre_y) lies under no M9 strap"
        }
        lappend stacks [list {*}$column $centre_y]
      }
    }
    set stacks [lsort -unique $stacks]
    dict incr removed $other [llength $stacks]
    foreach stack $stacks {
      lassign $stack x0 x1 centre_y
      foreach box $stack_boxes {
        if { [$box xMax] > $x0 && [$box xMin] < $x1
             && abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) < $stack_window } {
          lappend doomed $box
        }
      }
    }
    foreach box [lsort -unique $doomed] {
      odb::dbSBox_destroy $box
    }
  }
}

# straps and their V8 arrays
set cut [[$v8_template getViaParams] getXCutSize]
set cut_pitch [expr { round(0.114 * $dbu) }]
set m9_width [expr { [lindex $m9_straps(VDD) 0 1] - [lindex $m9_straps(VDD) 0 0] }]
set columns [expr { ($m9_width - 2 * $enclosure - $cut) / $cut_pitch + 1 }]
set rows [expr { ($m8_width - 2 * $enclosure - $cut) / $cut_pitch + 1 }]
set params [$v8_template getViaParams]
$params setNumCutCols $columns
$params setNumCutRows $rows
$params setXCutSpacing [expr { $cut_pitch - $cut }]
$params setYCutSpacing [expr { $cut_pitch - $cut }]
set enclosure_x [expr { ($m9_width - $columns * $cut_pitch + $cut_pitch - $cut) / 2 }]
set enclosure_y [expr { ($m8_width - $rows * $cut_pitch + $cut_pitch - $cut) / 2 }]
$params setXBottomEnclosure $enclosure_x
$params setXTopEnclosure $enclosure_x
$params setYBottomEnclosure $enclosure_y
$params setYTopEnclosure $enclosure_y
set strap_via [odb::dbVia_create $block via8_9_strap]
$strap_via setViaParams $params
if { [$v8_template getViaGenerateRule] ne "NULL" } {
  $strap_via setViaGenerateRule [$v8_template getViaGenerateRule]
}

foreach net_name {VDD VSS} {
  set swires($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach strap $straps {
  lassign $strap y net_name
  odb::dbSBox_create $swires($net_name) $m8 [$core xMin] [expr { $y - $m8_width / 2 }] \
    [$core xMax] [expr { $y + $m8_width / 2 }] STRIPE
  foreach span $m9_straps($net_name) {
    odb::dbSBox_create $swires($net_name) $strap_via \
      [expr { ([lindex $span 0] + [lindex $span 1]) / 2 }] $y STRIPE
  }
}
puts "M8 straps: [llength $straps], $columns x $rows cuts at each M9 strap,\
  [dict get $removed VDD] VDD and [dict get $removed VSS] VSS stacks taken out,\
  $replaced V8 vias under them replaced"
