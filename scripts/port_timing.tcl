set corner $::env(HANDOFF_CORNER)
set table $::env(HANDOFF_TABLE)
file delete $table

# routed block at this corner
if { [llength $::env(HANDOFF_LIBS)] == 0 } {
  error "no libraries for corner $corner"
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# constraints without the driving cell, as the models were written
set source [open $::env(HANDOFF_SDC)]
set text [regsub -all {\\\n} [read $source] " "]
close $source
set sdc_lines [split $text "\n"]
set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s.*-lib_cell\s}]
set sdc_copy [file rootname $table].sdc
set copy [open $sdc_copy w]
puts $copy [join $kept "\n"]
close $copy
puts "port timing: [expr { [llength $sdc_lines] - [llength $kept] }] set_driving_cell lines left out"

set ::clock_tree_built 1
set ::timing_corner $corner
source $sdc_copy

# The models carry no clock uncertainty, which the top level sets itself. With it gone and
# every budget at zero, a port's slack reads directly as the model's arc.
unset_clock_uncertainty [all_clocks]

# ports of each link and of the APB, with the clock of their budgets
set groups {
  completion clk {cpl_valid cpl_data[*] cpl_ready}
  doorbell clk {db_valid db_data[*] db_ready}
  fire clk {fire_ready fire_valid fire_data[*]}
  apb pclk {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] pready prdata[*] pslverr}
}
foreach {group clock patterns} $groups {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if { [llength $inputs] > 0 } {
    unset_input_delay $inputs
    set_input_delay 0 -clock $clock $inputs
  }
  if { [llength $outputs] > 0 } {
    unset_output_delay $outputs
    set_output_delay 0 -clock $clock $outputs
  }
}

# Per port: setup and hold of an input, latest and earliest clock-to-output of an output.
# A port that no timed path passes reads "-".
proc worst_slack { port delay } {
  if { [get_property $port direction] eq "input" } {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# An input's setup and hold are checks, which the top level takes as they are, so they are
# read with the block's derates. A clock-to-output arc is a cell delay of the model, which
# the top level derates itself, so it is read without them.
proc port_lines { groups direction } {
  set lines {}
  foreach {group clock patterns} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
      set late [worst_slack $port max]
      set early [worst_slack $port min]
      set late [expr { $late eq "" ? "-" : [format %.3f [expr { $period - $late }]] }]
      if { $early eq "" } {
        set early "-"
      } else {
        set early [format %.3f [expr { $direction eq "input" ? -$early : $early }]]
      }
      lappend lines "$group $clock $direction [get_full_name $port] $late $early"
    }
  }
  return $lines
}

set lines [port_lines $groups input]
unset_timing_derate
lappend lines {*}[port_lines $groups output]

set output [open $table w]
puts $output "corner $corner"
puts $output [join $lines "\n"]
close $output
puts "port timing: [llength $lines] ports written to $table"
