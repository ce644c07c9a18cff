source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# keep-out for the aging and temperature monitor
set keepout [list $::floorplan(keepout_x0) $::floorplan(keepout_y0) \
  $::floorplan(keepout_x1) $::floorplan(keepout_y1)]
lassign [lmap value $keepout { expr { round($value * $dbu) } }] kx0 ky0 kx1 ky1

# rows are cut back at the keep-out, so that no cell or tap lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  set sites [expr { ($kx0 - $x) / $spacing }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach level {1 2 3 4 5 6 7} {
  odb::dbObstruction_create $block [$tech findLayer M$level] $kx0 $ky0 $kx1 $ky1
}
puts "keep-out: [join $keepout { }] um, blocked on M1 to M7"

# scan flops
source [file join [file dirname [info script]] scan_replace.tcl]

# The swap rebuilds every flop, and the exceptions that named flops were dropped with
# them, so the constraints are read again before the stage writes its own copy.
read_sdc $::env(PROJECT_SDC)
