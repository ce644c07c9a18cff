set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries
# Flops come from the LVT sequential library alone. The standard cells go first, since
# the first library sets the units (ps, fF), and the macros' typical views last.
set cell_libs {}
foreach lib $::env(SYNTH_CELL_LIBS) {
  if {[regexp {_SEQ_(RVT|SLVT)_} $lib]} {
    continue
  }
  if {[regexp {_(LVT|RVT|SLVT)_} $lib -> flavour] && $flavour ni $::env(SYNTH_FLAVOURS)} {
    continue
  }
  lappend cell_libs $lib
}
read_liberty {*}$cell_libs
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# cells left out
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset or a falling edge.
# Scan flops and clock gates come only from the scan step and the RTL's own instances.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFASRHQN* DFFLQ* DFFLQN* SDF* DHL* DLL* ICG*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_rtl -top aim -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn keeps no margin of its own; a late derate 5% over the layout's leaves room
# for the wires, repair buffers and scan muxes that placement adds
set_timing_derate -late 1.10 -cell_delay

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/aim.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_cell_usage > $out_dir/cell_usage.txt

# cell counts
set total 0
set flops 0
set slvt 0
set macros 0
set gates 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match fakeram* $master]} {
    incr macros
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set standard [expr {$total - $macros}]
set counts [open $out_dir/cells.txt w]
puts $counts "lanes $::env(LANES)"
puts $counts "flavours $::env(SYNTH_FLAVOURS)"
puts $counts "cells $standard"
puts $counts "macros $macros"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "slvt $slvt"
puts $counts [format "slvt_share %.4f" [expr {$standard ? double($slvt) / $standard : 0.0}]]
close $counts
