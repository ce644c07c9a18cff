# Before the placement's repair: the port buffers to their pins (flow/scripts/port_buffers.tcl);
# drivers sized up from the sources on, and repair buffers
# only where no size cures a net (flow/scripts/size_drivers.tcl, run 039). The flow's own
# repair_design follows and takes what is left.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] port_buffers.tcl]
place_port_buffers
estimate_parasitics -placement
source [file join [file dirname [info script]] size_drivers.tcl]
size_drivers_for_slew $::env(DATA_SLEW_LIMIT) $::env(SIZE_DRIVERS_MARGIN) 8 [dict create scan_en 1] {}
