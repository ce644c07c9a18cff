set failures {}

# ports of the netlist, bit by bit
set netlist [open $::env(VIEWS_NETLIST)]
set text [read $netlist]
close $netlist
set modules [regexp -all -inline -line {^\s*module\s+(\w+)} $text]
if { [llength $modules] != 2 } {
  error "[expr { [llength $modules] / 2 }] modules in $::env(VIEWS_NETLIST), one flat module expected"
}
set design [lindex $modules 1]
set ports [dict create]
foreach {-> direction msb lsb names} [regexp -all -inline -line \
    {^\s*(input|output|inout)\y\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);} $text] {
  foreach name [split $names ","] {
    set name [string trim $name]
    if { $msb eq "" } {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr { min($msb, $lsb) }]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if { [dict size $ports] == 0 } {
  error "no ports in $::env(VIEWS_NETLIST)"
}
puts "netlist: $design, [dict size $ports] port bits"

proc compare_ports { view found expected } {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if { ![dict exists $found $name] } {
      lappend missing $name
    } elseif { [dict get $found $name] ne $direction } {
      lappend turned "$name ([dict get $found $name])"
    }
  }
  foreach name [dict keys $found] {
    if { ![dict exists $expected $name] } {
      lappend extra $name
    }
  }
  set failures {}
  if { [llength $missing] > 0 } {
    lappend failures "$view: [llength $missing] ports missing: [join [lrange $missing 0 9] ", "]"
  }
  if { [llength $extra] > 0 } {
    lappend failures "$view: [llength $extra] pins the netlist lacks: [join [lrange $extra 0 9] ", "]"
  }
  if { [llength $turned] > 0 } {
    lappend failures "$view: [llength $turned] pins with another direction: [join [lrange $turned 0 9] ", "]"
  }
  return $failures
}

# timing models
set clocks {clk pclk}
foreach model $::env(VIEWS_MODELS) {
  set before [lmap library [get_libs -quiet *] { get_name $library }]
  read_liberty $model
  set view [file tail $model]
  set new {}
  foreach library [get_libs -quiet *] {
    if { [get_name $library] ni $before } {
      lappend new [get_name $library]
    }
  }
  if { [llength $new] != 1 } {
    lappend failures "$view: [llength $new] libraries read"
    continue
  }
  set library [lindex $new 0]
  set cells [get_lib_cells -quiet $library/$design]
  if { [llength $cells] != 1 } {
    lappend failures "$view: no cell $design"
    continue
  }
  set pins [get_lib_pins $library/$design/*]
  set names [lmap pin $pins { get_name $pin }]
  set found [dict create]
  foreach pin $pins {
    set name [get_name $pin]
    # a bus comes with its bits
    if { ![string match {*\[*\]} $name] && [lsearch -glob $names "$name\\\[*\\\]"] >= 0 } {
      continue
    }
    dict set found $name [get_property $pin direction]
  }
  lappend failures {*}[compare_ports $view $found $ports]
  foreach clock $clocks {
    set pin [get_lib_pins -quiet $library/$design/$clock]
    if { [llength $pin] != 1 || ![get_property $pin is_clock] } {
      lappend failures "$view: $clock is no clock pin"
    }
  }
  puts "$view: library $library, cell $design, [dict size $found] pins"
}

# abstract
set lef [open $::env(VIEWS_LEF)]
set lines [split [read $lef] "\n"]
close $lef
set view [file tail $::env(VIEWS_LEF)]
set macro ""
set size ""
set pin ""
set in_obstruction 0
set pin_lines [dict create]
set obstructed {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if { $pin ne "" } {
    if { $keyword eq "END" && [lindex $words 1] eq $pin } {
      set pin ""
    } else {
      dict lappend pin_lines $pin $words
    }
  } elseif { $in_obstruction } {
    if { $keyword eq "END" } {
      set in_obstruction 0
    } elseif { $keyword eq "LAYER" } {
      lappend obstructed [lindex $words 1]
    }
  } elseif { $keyword eq "MACRO" } {
    set macro [lindex $words 1]
  } elseif { $keyword eq "SIZE" && [lindex $words 2] eq "BY" } {
    set size [list [lindex $words 1] [lindex $words 3]]
  } elseif { $keyword eq "PIN" } {
    set pin [lindex $words 1]
    dict set pin_lines $pin {}
  } elseif { $keyword eq "OBS" } {
    set in_obstruction 1
  }
}
if { $macro ne $design } {
  lappend failures "$view: macro '$macro', not $design"
}
if { [llength $size] != 2 || ![string is double -strict [lindex $size 0]]
     || ![string is double -strict [lindex $size 1]] } {
  error "no SIZE in $view"
}
lassign $size lef_width lef_height
set found [dict create]
set supplies [dict create]
dict for {name pin_words} $pin_lines {
  set direction ""
  set use ""
  set layers {}
  foreach words $pin_words {
    switch -- [lindex $words 0] {
      DIRECTION { set direction [string tolower [lindex $words 1]] }
      USE { set use [lindex $words 1] }
      LAYER { lappend layers [lindex $words 1] }
    }
  }
  if { $direction eq "" || $use eq "" } {
    lappend failures "$view: pin $name has no direction or use"
  } elseif { $use eq "POWER" || $use eq "GROUND" } {
    dict set supplies $name [list $use [lsort -unique $layers]]
  } else {
    dict set found $name $direction
  }
}
lappend failures {*}[compare_ports $view $found $ports]
foreach {supply use} {VDD POWER VSS GROUND} {
  if { ![dict exists $supplies $supply] } {
    lappend failures "$view: no supply pin $supply"
  } elseif { [dict get $supplies $supply] ne [list $use M9] } {
    lappend failures "$view: $supply is [dict get $supplies $supply], not $use on M9 only"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { $layer ni $obstructed } {
    lappend failures "$view: no obstruction on $layer"
  }
}

# the abstract against the die of the final layout
set def [open $::env(VIEWS_DEF)]
set units ""
set die ""
while { [gets $def line] >= 0 } {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
  if { [regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1] } {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $def
if { $units eq "" || $die eq "" } {
  error "no units or die area in $::env(VIEWS_DEF)"
}
lassign $die x0 y0 x1 y1
set width [expr { double($x1 - $x0) / $units }]
set height [expr { double($y1 - $y0) / $units }]
if { abs($lef_width - $width) > 0.5 / $units || abs($lef_height - $height) > 0.5 / $units } {
  lappend failures "$view: size $lef_width x $lef_height um, die $width x $height um"
}
puts "$view: $lef_width x $lef_height um (die $width x $height um), [dict size $found] signal pins,\
  supplies [dict keys $supplies] on M9, obstructions on [join $obstructed { }]"

foreach failure $failures {
  puts "VIEWS FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "hand-off views fail [llength $failures] checks"
}
puts "VIEWS PASS [llength $::env(VIEWS_MODELS)] models and the abstract"
