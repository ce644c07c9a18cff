add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(PROJECT_DIR)/flow/scripts/pdn_pitch.tcl
set strap_width $::grid_width(M9)
set strap_pitch $::grid_pitch(M9)
set strap_spacing [expr { $strap_pitch / 2 - $strap_width }]
set strap_offset 3.2

# rails and M9 straps, with single-cut stacks between them
define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid rails -layers {M1 M2}

# The stacks keep minimum-width metal on M3 to M8, so that a strap costs the signal
# layers one track a rail, not the strap's width. Their small cut arrays also keep V6
# clear of the cut spacing that the stock arrays break. M4 and M6 must not both be put on
# their tracks: where the two snaps pull V4 and V5 more than 50 nm apart, their M5 pads no
# longer overlap, and the builder joins them with a narrower wire that breaks RECTONLY.
set stack_options {-max_columns 2 -cut_pitch 0.08 -min_width_layers {M3 M4 M5 M6 M7 M8}
  -ongrid {M3 M4 M5 M7}}
add_pdn_connect -grid rails -layers {M2 M9} {*}$stack_options

# macros' M4 supply bars straight up to the M9 straps
# An SRAM under 30 um tall draws as much as a large one through far fewer bars, so its
# stacks carry full via arrays. The large ones keep single cuts, which leave M5 to M7 over
# them to the router.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_masters {}
set short_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] in [concat $sram_masters $short_masters] } {
    continue
  }
  if { [$master getHeight] < 30 * $dbu } {
    lappend short_masters [$master getName]
  } else {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -macro -cells $sram_masters -name sram -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.08 \
  -min_width_layers {M5 M6 M7 M8}
define_pdn_grid -macro -cells $short_masters -name sram_short -voltage_domains CORE
# six columns keep the M7 pads of the arrays under the deck's 0.64 um width limit
add_pdn_connect -grid sram_short -layers {M4 M9} -cut_pitch 0.08 -max_columns 6

# The M8 straps are laid by pdn_straps.tcl once the builder has run.
