# Before the placement's repair: drivers sized up from the sources on, and repair buffers
# only where no size cures a net (flow/scripts/size_drivers.tcl, run 039). The flow's own
# repair_design follows and takes what is left.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source [file join [file dirname [info script]] size_drivers.tcl]
size_drivers_for_slew $::env(DATA_SLEW_LIMIT) $::env(SIZE_DRIVERS_MARGIN) 8 [dict create scan_en 1] {}
