source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]

proc find_macros_by { master_pattern name_pattern count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] &&
         [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 201 "expected $count macros $master_pattern at $name_pattern, found [llength $found]"
  }
  set names [lsort -dictionary [lmap inst $found { $inst getName }]]
  return [lmap name $names { [ord::get_db_block] findInst $name }]
}

# place_macro moves a macro onto the routing tracks, which can lift a macro that is flush
# with the core top out of the core, so such a macro steps down a track at a time.
proc place { inst x y orientation } {
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  for { set step 0 } { $step < 20 } { incr step } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if { [[$inst getBBox] yMax] <= $core_top } {
      break
    }
    set y [expr { $y - 0.012 }]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-48s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
}

# Each bank group stands as two columns of two: banks 0 and 1 on the left, 2 and 3 on
# the right, even banks in the lower row. Pins sit on the west edge of the master, so the
# left column is mirrored to face the channel, and the upper row is flipped to bring its
# clock and address pins down to the gap at mid height.
set orientations {0 MY 1 R180 2 R0 3 MX}
foreach group {qctx vstate} {
  set banks [find_macros_by fakeram_256x128 *${group}* 4]
  foreach inst $banks bank {0 1 2 3} {
    set column [expr { $bank < 2 ? "left" : "right" }]
    set row [expr { $bank % 2 ? "upper" : "lower" }]
    place $inst $::floorplan(column_${group}_$column) $::floorplan(row_$row) \
      [dict get $orientations $bank]
  }
}

# heap levels 7 to 9 stacked about mid height, backs against the vector banks
set heap [concat \
  [find_macros_by fakeram7_64x28 *heap* 2] \
  [find_macros_by fakeram7_128x64 *heap* 1] \
  [find_macros_by fakeram_256x64 *heap* 1]]
set stack 0.0
foreach inst $heap {
  set stack [expr { $stack + [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
}
set stack [expr { $stack + ([llength $heap] - 1) * $::floorplan(heap_spacing) }]
set middle [expr { ($::floorplan(row_lower) + $::floorplan(bank_height) \
  + $::floorplan(row_upper)) / 2.0 }]
set top [expr { $middle + $stack / 2.0 }]
foreach inst $heap {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set top [expr { $top - $height }]
  place $inst $::floorplan(column_heap) [format %.3f $top] MY
  set top [expr { $top - $::floorplan(heap_spacing) }]
}
