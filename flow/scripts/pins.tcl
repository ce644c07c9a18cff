source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [string match cpl_* $name] || [string match db_* $name] } {
    lappend west $name
  } elseif { [string match fire_* $name] } {
    lappend east $name
  } else {
    lappend south $name
  }
}
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"

# fire requests leave on the east edge below the monitor's keep-out
set east_top [expr { $::floorplan(keepout_y0) - 2.0 }]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:0-$east_top
set_io_pin_constraint -pin_names $south -region bottom:*
