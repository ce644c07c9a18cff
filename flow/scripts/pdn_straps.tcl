source $::env(PROJECT_DIR)/flow/scripts/pdn_pitch.tcl

# M8 straps
# The builder cuts an M8 strap at every stack of the grid that it crosses, so the straps
# are laid here as plain shapes after it. Each is centred on a rail of its own net and is
# narrow enough to pass between the other net's rail stacks on the rails beside it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set row_pitch [expr { round(0.27 * $dbu) }]
set m8_width [expr { round($::grid_width(M8) * $dbu) }]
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
      } elseif { $layers eq "M9" && [$box getDY] > [$box getDX] } {
        lappend m9_straps($net_name) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set m9_straps($net_name) [lsort -unique -integer -index 0 $m9_straps($net_name)]
}

set srams {}
set short_srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$box dy] < 30 * $dbu } {
      lappend short_srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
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
# The second net's straps lie an odd number of rows from the first's, so each sits on a
# rail of its own.
set pitch_rows [expr { round($::grid_pitch(M8) * $dbu) / $row_pitch }]
set net_offset [expr { $pitch_rows / 2 + 1 - ($pitch_rows / 2) % 2 }]
set strap_at [dict create]
foreach first_row [list 10 [expr { 10 + $net_offset }]] {
  for { set row $first_row } { 1 } { incr row $pitch_rows } {
    set y [expr { [$core yMin] + $row * $row_pitch }]
    if { $y + $m8_width / 2 > [$core yMax] } {
      break
    }
    if { ![dict exists $rail_net $y] } {
      utl::error FLW 221 "no rail under the M8 strap at [expr { $y / double($dbu) }]"
    }
    dict set strap_at $row [list $y [dict get $rail_net $y]]
  }
}

# a via's extent on M8, not that of its M9 pad
proc pdn_m8_span { box } {
  if { ![$box isVia] } {
    return [list [$box yMin] [$box yMax]]
  }
  set via [$box getBlockVia]
  if { $via eq "NULL" } {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  foreach shape [$via getBoxes] {
    if { [[$shape getTechLayer] getName] eq "M8" } {
      return [list [expr { $y + [$shape yMin] }] [expr { $y + [$shape yMax] }]]
    }
  }
}

proc pdn_column { spans x } {
  foreach span $spans {
    if { [lindex $span 0] <= $x && $x <= [lindex $span 1] } {
      return $span
    }
  }
  return {}
}

proc pdn_in_sram { srams x y } {
  foreach box $srams {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# stacks in the way
# A stack of the strap's own net that lies inside it loses only its V8 via, which the
# strap's array replaces. Any other stack within spacing of a strap must stand on an SRAM
# bar. It loses its V7, M8 and V8, and the M7 spine below joins its bar again. A rail stack
# there would leave its rail floating, so it stops the script.
set replaced 0
set cut [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
  set stack_boxes [dict create]
  set hits {}
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layers [pdn_box_layers $box]
      if { [lindex $layers 0] in {M1 M9} || $layers eq "M2" } {
        continue
      }
      set column [pdn_column $m9_straps($net_name) [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set bucket [expr { ([$box yMin] + [$box yMax]) / 2 / $stack_window }]
      dict lappend stack_boxes "[lindex $column 0] $bucket" $box
      if { "M8" ni $layers } {
        continue
      }
      lassign [pdn_m8_span $box] low high
      set first [expr { ($low - [$core yMin] - $m8_width / 2 - $m8_spacing) / $row_pitch }]
      set last [expr { ($high - [$core yMin] + $m8_width / 2 + $m8_spacing) / $row_pitch + 1 }]
      for { set row $first } { $row <= $last } { incr row } {
        if { ![dict exists $strap_at $row] } {
          continue
        }
        lassign [dict get $strap_at $row] y strap_net
        if { $high <= $y - $m8_width / 2 - $m8_spacing || $low >= $y + $m8_width / 2 + $m8_spacing } {
          continue
        }
        lappend hits [list $box $y $strap_net $low $high]
      }
    }
  }
  set doomed {}
  foreach hit $hits {
    lassign $hit box y strap_net low high
    set inside [expr { $low >= $y - $m8_width / 2 && $high <= $y + $m8_width / 2 }]
    set layers [pdn_box_layers $box]
    if { $strap_net eq $net_name && $inside } {
      if { [lindex $layers 0] eq "M8" } {
        lappend doomed $box
        incr replaced
      }
      continue
    }
    set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { ![pdn_in_sram $srams $centre_x $centre_y] } {
      utl::error FLW 223 "$net_name stack off the SRAMs at ($centre_x $centre_y) under the $strap_net strap at $y"
    }
    set column [pdn_column $m9_straps($net_name) $centre_x]
    if { $column eq "" } {
      utl::error FLW 222 "$net_name stack at ($centre_x $centre_y) lies under no M9 strap"
    }
    set bucket [expr { $centre_y / $stack_window }]
    foreach near [list [expr { $bucket - 1 }] $bucket [expr { $bucket + 1 }]] {
      if { ![dict exists $stack_boxes "[lindex $column 0] $near"] } {
        continue
      }
      foreach other [dict get $stack_boxes "[lindex $column 0] $near"] {
        if { abs(([$other yMin] + [$other yMax]) / 2 - $centre_y) < $stack_window
             && "M8" in [pdn_box_layers $other] } {
          lappend doomed $other
        }
      }
    }
    dict set stacks "[lindex $column 0] $centre_y" 1
  }
  dict set cut $net_name [dict size $stacks]
  foreach box [lsort -unique $doomed] {
    odb::dbSBox_destroy $box
  }
}

# V5 rows on the short SRAMs
# The builder leaves a single V5 cut between the full arrays of the short SRAMs' stacks.
# Each gets a row of cuts as wide as the arrays' pads, which also keeps M5 and M6 there one
# rectangle each.
set rows_added 0
set v5_rows [dict create]
foreach net_name {VDD VSS} {
  set half_widths [dict create]
  set singles {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      lassign [$box getViaXY] x y
      if { ![pdn_in_sram $short_srams $x $y] } {
        continue
      }
      if { [pdn_box_layers $box] eq {M5 M6} } {
        lappend singles [list $box $swire]
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      foreach shape [$via getBoxes] {
        if { [[$shape getTechLayer] getName] in {M5 M6} } {
          set half [expr { max(-[$shape xMin], [$shape xMax]) }]
          if { ![dict exists $half_widths "$x $y"] || [dict get $half_widths "$x $y"] < $half } {
            dict set half_widths "$x $y" $half
          }
        }
      }
    }
  }
  foreach single $singles {
    lassign $single box swire
    lassign [$box getViaXY] x y
    set template [$box getBlockVia]
    if { ![dict exists $half_widths "$x $y"] || $template eq "NULL" || ![$template hasParams] } {
      continue
    }
    set v5_params [$template getViaParams]
    set v5_cut [$v5_params getXCutSize]
    set v5_pitch [expr { $v5_cut + [$v5_params getXCutSpacing] }]
    set v5_span [expr { 2 * [dict get $half_widths "$x $y"] }]
    set v5_count [expr { ($v5_span - 2 * [$v5_params getXBottomEnclosure] - $v5_cut) / $v5_pitch + 1 }]
    if { $v5_count < 2 } {
      continue
    }
    set v5_enclosure [expr { ($v5_span - $v5_count * $v5_pitch + $v5_pitch - $v5_cut) / 2 }]
    if { ![dict exists $v5_rows "$v5_count $v5_enclosure"] } {
      $v5_params setNumCutCols $v5_count
      $v5_params setXBottomEnclosure $v5_enclosure
      $v5_params setXTopEnclosure $v5_enclosure
      set row [odb::dbVia_create $block "via5_6_row_${v5_count}_$v5_enclosure"]
      $row setViaParams $v5_params
      $row setViaGenerateRule [$template getViaGenerateRule]
      dict set v5_rows "$v5_count $v5_enclosure" $row
    }
    odb::dbSBox_create $swire [dict get $v5_rows "$v5_count $v5_enclosure"] $x $y STRIPE
    odb::dbSBox_destroy $box
    incr rows_added
  }
}

# SRAM spines
# Each SRAM column of stacks gets an M7 bar over the whole run of its stacks. It joins the
# supply bars whose stacks lost their top to a strap of the other net, and covers every M7
# pad of the column, so that the metal stays one rectangle.
foreach net_name {VDD VSS} {
  set pads [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { "M7" ni [pdn_box_layers $box] } {
        continue
      }
      set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach sram $srams {
        lassign $sram x0 y0 x1 y1
        if { $centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1 } {
          dict lappend pads [list $sram [pdn_column $m9_straps($net_name) $centre_x]] $box
        }
      }
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set spines($net_name) 0
  dict for {key boxes} $pads {
    set x0 [lindex [lsort -integer [lmap box $boxes { $box xMin }]] 0]
    set x1 [lindex [lsort -integer [lmap box $boxes { $box xMax }]] end]
    set y0 [lindex [lsort -integer [lmap box $boxes { $box yMin }]] 0]
    set y1 [lindex [lsort -integer [lmap box $boxes { $box yMax }]] end]
    if { $y1 - $y0 > 2 * $stack_window } {
      odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
      incr spines($net_name)
    }
  }
}

# straps and their V8 arrays
set cut_size [[$v8_template getViaParams] getXCutSize]
set cut_pitch [expr { round(0.114 * $dbu) }]
set m9_width [expr { [lindex $m9_straps(VDD) 0 1] - [lindex $m9_straps(VDD) 0 0] }]
set columns [expr { ($m9_width - 2 * $enclosure - $cut_size) / $cut_pitch + 1 }]
set rows [expr { ($m8_width - 2 * $enclosure - $cut_size) / $cut_pitch + 1 }]
set params [$v8_template getViaParams]
$params setNumCutCols $columns
$params setNumCutRows $rows
$params setXCutSpacing [expr { $cut_pitch - $cut_size }]
$params setYCutSpacing [expr { $cut_pitch - $cut_size }]
set enclosure_x [expr { ($m9_width - $columns * $cut_pitch + $cut_pitch - $cut_size) / 2 }]
set enclosure_y [expr { ($m8_width - $rows * $cut_pitch + $cut_pitch - $cut_size) / 2 }]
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
dict for {row strap} $strap_at {
  lassign $strap y net_name
  odb::dbSBox_create $swires($net_name) $m8 [$core xMin] [expr { $y - $m8_width / 2 }] \
    [$core xMax] [expr { $y + $m8_width / 2 }] STRIPE
  foreach span $m9_straps($net_name) {
    odb::dbSBox_create $swires($net_name) $strap_via \
      [expr { ([lindex $span 0] + [lindex $span 1]) / 2 }] $y STRIPE
  }
}
puts "M8 straps: [dict size $strap_at], $columns x $rows cuts at each M9 strap,\
  [dict get $cut VDD] VDD and [dict get $cut VSS] VSS SRAM stacks cut below M8,\
  $spines(VDD) VDD and $spines(VSS) VSS SRAM spines, $rows_added V5 rows,\
  $replaced V8 vias under the straps replaced"

# Every SRAM supply bar must carry a V4 via of its own net. A bar without one is left to
# the macro's inside, which the drop analysis of sign-off does not count as joined.
set bare {}
foreach net_name {VDD VSS} {
  set cuts [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] && [lindex [pdn_box_layers $box] 0] eq "M4" } {
        lassign [$box getViaXY] x y
        dict lappend cuts $y $x
      }
    }
  }
  set heights [lsort -integer [dict keys $cuts]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set place [$inst getBBox]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if { [$mterm getName] ne $net_name } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if { [[$shape getTechLayer] getName] ne "M4" } {
            continue
          }
          set x0 [$shape xMin]
          set x1 [$shape xMax]
          set y0 [$shape yMin]
          set y1 [$shape yMax]
          if { $orient in {MY R180} } {
            lassign [list [expr { [$master getWidth] - $x1 }] [expr { [$master getWidth] - $x0 }]] x0 x1
          }
          if { $orient in {MX R180} } {
            lassign [list [expr { [$master getHeight] - $y1 }] [expr { [$master getHeight] - $y0 }]] y0 y1
          }
          set x0 [expr { $x0 + [$place xMin] }]
          set x1 [expr { $x1 + [$place xMin] }]
          set y0 [expr { $y0 + [$place yMin] }]
          set y1 [expr { $y1 + [$place yMin] }]
          set joined 0
          set index [expr { max(0, [lsearch -bisect -integer $heights $y0]) }]
          foreach y [lrange $heights $index end] {
            if { $y > $y1 } {
              break
            }
            if { $y < $y0 } {
              continue
            }
            foreach x [dict get $cuts $y] {
              if { $x >= $x0 && $x <= $x1 } {
                set joined 1
              }
            }
          }
          if { !$joined } {
            lappend bare "[$inst getName]/$net_name at [expr { ($y0 + $y1) / 2.0 / $dbu }]"
          }
        }
      }
    }
  }
}
if { [llength $bare] > 0 } {
  utl::error FLW 224 "[llength $bare] SRAM supply bars have no via, first [lindex $bare 0]"
}
