set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 101 "no net on port scan_en"
}

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master_name] || [string match SDFH* $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
    utl::error FLW 102 "[$inst getName]: $master_name has no scan twin"
  }
  set twin [$db findMaster SDFH$drive$suffix]
  if { $twin == "NULL" } {
    utl::error FLW 103 "no master SDFH$drive$suffix"
  }

  # the twin has more pins, so the flop is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setLocation {*}$location
  incr replaced
}
puts "scan replace: $replaced flops"
