# Spare groups for metal-only ECOs, inserted after global placement.
#
# One group (flow/spare_group.txt) goes to each point of a staggered grid over the core,
# on the nearest free span of a row within a quarter pitch (Manhattan) of the point.
# Points on a macro or in the keep-out find no span and are skipped. More groups then go
# where the standard-cell rows are farthest from a whole group, until every row point
# sampled (every fifth row, 2 um apart) has both ends of a group within SPARE_REACH um,
# Manhattan, centre to centre. Each group lies in one row, abutted, in the list's order.
#
# Every input pin goes to the group's tie-low net, the flops' clocks too, so they are
# not on the clock tree; outputs stay open. Cells and tie nets are FIRM and dont_touch:
# the detailed placer legalizes around them, and repair and the tree builder leave them.
# Scan flops of the groups are not stitched: the chains are built before this step.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set spare_reach [expr { round($::env(SPARE_REACH) * $dbu) }]

# the group: {name master} in order
set ::spare_cells {}
set group_file [open $::env(SPARE_GROUP)]
foreach line [split [read $group_file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if { $line == "" } {
    continue
  }
  lassign $line kind master_name count
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 311 "spare group: no cell $master_name"
  }
  for { set k 0 } { $k < $count } { incr k } {
    lappend ::spare_cells [list ${kind}_$k $master]
  }
}
close $group_file
set ::spare_group_width 0
foreach cell $::spare_cells {
  incr ::spare_group_width [[lindex $cell 1] getWidth]
}
if { [lsearch -index 0 $::spare_cells tielo_0] < 0 } {
  utl::error FLW 312 "spare group: no tielo cell"
}

# free spans of each row: the row minus fixed cells and hard placement blockages
proc overlaps { a_lo a_hi b_lo b_hi } {
  return [expr { $a_lo < $b_hi && $b_lo < $a_hi }]
}

set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# obstacles by row height band, so each row checks only its own
set ::spare_band_obstacles [dict create]
set ::spare_row_height 0
foreach row [$block getRows] {
  set ::spare_row_height [expr { [[$row getBBox] yMax] - [[$row getBBox] yMin] }]
  break
}
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  for { set band [expr { $y0 / $::spare_row_height }] } { $band * $::spare_row_height < $y1 } { incr band } {
    dict lappend ::spare_band_obstacles $band $obstacle
  }
}

set ::spare_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set site_width [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set cuts {}
  set band [expr { $y0 / $::spare_row_height }]
  if { [dict exists $::spare_band_obstacles $band] } {
    foreach obstacle [dict get $::spare_band_obstacles $band] {
      lassign $obstacle ox0 oy0 ox1 oy1
      if { [overlaps $oy0 $oy1 $y0 $y1] && [overlaps $ox0 $ox1 [$box xMin] [$box xMax]] } {
        lappend cuts [list $ox0 $ox1]
      }
    }
  }
  set lo [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if { $c0 > $lo } {
      lappend ::spare_spans [list $lo $c0 $y0 $y1 $origin $site_width [$row getOrient]]
    }
    if { $c1 > $lo } {
      set lo $c1
    }
  }
  if { [$box xMax] > $lo } {
    lappend ::spare_spans [list $lo [$box xMax] $y0 $y1 $origin $site_width [$row getOrient]]
  }
}

# Spans taken by groups are split, so groups never overlap.
proc take_span { index x } {
  lassign [lindex $::spare_spans $index] lo hi y0 y1 origin site_width orient
  set pieces {}
  if { $x > $lo } {
    lappend pieces [list $lo $x $y0 $y1 $origin $site_width $orient]
  }
  if { $hi > $x + $::spare_group_width } {
    lappend pieces [list [expr { $x + $::spare_group_width }] $hi $y0 $y1 $origin $site_width $orient]
  }
  set ::spare_spans [lreplace $::spare_spans $index $index {*}$pieces]
}

# the nearest legal place for a group centred near (gx, gy), within the limit, or {}
proc find_place { gx gy limit } {
  set best {}
  set best_cost {}
  set index 0
  foreach span $::spare_spans {
    lassign $span lo hi y0 y1 origin site_width orient
    set dy [expr { abs(($y0 + $y1) / 2 - $gy) }]
    if { $dy > $limit || $hi - $lo < $::spare_group_width } {
      incr index
      continue
    }
    set x [expr { $gx - $::spare_group_width / 2 }]
    set x [expr { max($lo, min($x, $hi - $::spare_group_width)) }]
    # onto the site grid, inside the span
    set x [expr { $origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width }]
    if { $x + $::spare_group_width > $hi } {
      incr index
      continue
    }
    set cost [expr { abs($x + $::spare_group_width / 2 - $gx) + $dy }]
    if { $cost <= $limit && ($best_cost == {} || $cost < $best_cost) } {
      set best [list $index $x $y0 $orient]
      set best_cost $cost
    }
    incr index
  }
  return $best
}

set ::spare_groups {}
proc place_group { name place } {
  set block [ord::get_db_block]
  lassign $place index x y orient
  take_span $index $x
  set net [odb::dbNet_create $block ${name}_lo]
  $net setSigType SIGNAL
  set cells {}
  set cx $x
  foreach cell $::spare_cells {
    lassign $cell kind master
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $cx $y
    $inst setPlacementStatus FIRM
    incr cx [$master getWidth]
    lappend cells $inst
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      if { [$mterm getIoType] == "INPUT" } {
        $iterm connect $net
      } elseif { [string match *_tielo_0 [$inst getName]] } {
        $iterm connect $net
      }
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  # centres of the first and last cells, and of the row
  set first [[lindex $cells 0] getBBox]
  set last [[lindex $cells end] getBBox]
  lappend ::spare_groups [list $name [expr { ([$first xMin] + [$first xMax]) / 2 }] \
    [expr { ([$last xMin] + [$last xMax]) / 2 }] [expr { ([$first yMin] + [$first yMax]) / 2 }]]
}

# A staggered grid: lines half a pitch apart, each shifted by half a pitch from the last.
# Its points are a pitch apart along a line and its Manhattan covering radius is half a
# pitch, with half the points of a square grid of the same reach.
set core [$block getCoreArea]
set half [expr { $spare_pitch / 2 }]
set columns [expr { int(ceil(double([$core dx]) / $spare_pitch)) + 1 }]
set lines [expr { int(ceil(double([$core dy]) / $half)) }]
set skipped 0
for { set j 0 } { $j < $lines } { incr j } {
  for { set i 0 } { $i < $columns } { incr i } {
    set gx [expr { [$core xMin] + $i * $spare_pitch + ($j % 2) * $half }]
    set gy [expr { [$core yMin] + $j * $half + $half / 2 }]
    if { $gx > [$core xMax] } {
      continue
    }
    set place [find_place $gx $gy [expr { $half / 2 }]]
    if { $place == {} } {
      incr skipped
      continue
    }
    place_group [format "spare_%02d_%02d" $i $j] $place
  }
}
set grid_groups [llength $::spare_groups]


# sample points on every fifth row, 2 um apart, outside fixed cells and blockages
proc in_obstacle { x y } {
  set band [expr { $y / $::spare_row_height }]
  if { [dict exists $::spare_band_obstacles $band] } {
    foreach obstacle [dict get $::spare_band_obstacles $band] {
      lassign $obstacle x0 y0 x1 y1
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        return 1
      }
    }
  }
  return 0
}
set samples {}
set step [expr { 2 * $dbu }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ([$box yMin] / $::spare_row_height) % 5 != 0 } {
    continue
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [expr { [$box xMin] + $step / 2 }] } { $x < [$box xMax] } { incr x $step } {
    if { ![in_obstacle $x $y] } {
      lappend samples [list $x $y]
    }
  }
}

set extra 0
while { 1 } {
  set worst -1
  set worst_point {}
  foreach sample $samples {
    lassign $sample sx sy
    set nearest {}
    foreach group $::spare_groups {
      lassign $group name left right cy
      set d [expr { max(abs($left - $sx), abs($right - $sx)) + abs($cy - $sy) }]
      if { $nearest == {} || $d < $nearest } {
        set nearest $d
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_point $sample
    }
  }
  if { $worst <= $spare_reach } {
    break
  }
  if { $extra >= 50 } {
    utl::error FLW 313 "spare groups: a row point lies [expr { $worst / double($dbu) }] um from\
      the nearest group after 50 more groups"
  }
  lassign $worst_point sx sy
  set place [find_place $sx $sy $spare_reach]
  if { $place == {} } {
    utl::error FLW 314 "spare groups: no place for a group near\
      ([expr { $sx / double($dbu) }], [expr { $sy / double($dbu) }]) um"
  }
  place_group [format "spare_x%02d" $extra] $place
  incr extra
}

global_connect
set cells_per_group [llength $::spare_cells]
set area 0.0
foreach cell $::spare_cells {
  set master [lindex $cell 1]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
puts [format "spare groups: %d on the %d um grid (%d points skipped), %d more for a reach of %.1f um;\
  %d cells, %.1f um2" $grid_groups $::env(SPARE_PITCH) $skipped $extra $::env(SPARE_REACH) \
  [expr { [llength $::spare_groups] * $cells_per_group }] [expr { [llength $::spare_groups] * $area }]]
