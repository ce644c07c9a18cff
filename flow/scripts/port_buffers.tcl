# The port buffers of placement stand at their pins (run 040).
#
# At a placement density of 0.70 the placer drew the port buffers into the clusters of
# logic, and repair then buffered the wire between them and the pins: 58 port nets over
# 20 um (11 in release 2.2), up to 46 um. The hand-off models then missed the block's own
# timing by up to 11.9 ps on the APB outputs, against a tolerance of 10 ps. Each buffer
# that placement put at a port is moved to the core point nearest its pin before the
# placement's repair, and detailed placement legalizes it there.
proc place_port_buffers { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^(input|output)\d+$} $name -> kind] } {
      continue
    }
    set bterm ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach candidate [$net getBTerms] {
        set bterm $candidate
      }
    }
    if { $bterm eq "" } {
      utl::error FLW 520 "port buffer $name is on no port net"
    }
    set box [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2 }]
    set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
    set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "port buffers: $moved moved to their pins"
}
