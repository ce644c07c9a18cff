source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)

set corner $::env(VIEWS_CORNER)
set design [[ord::get_db_block] getName]

# constraints without the library's driving cell
# write_timing_model adds the delay of the driving cell on the clock port to every arc,
# which the top would count a second time, so those lines are left out of the copy.
set source [open $::env(VIEWS_SDC)]
set text [regsub -all {\\\n} [read $source] " "]
close $source
set dropped 0
set kept {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*set_driving_cell\s.*-lib_cell\s} $line] } {
    incr dropped
    continue
  }
  lappend kept $line
}
if { [lsearch -regexp $kept {set_driving_cell\s.*-lib_cell}] >= 0 } {
  error "a set_driving_cell with -lib_cell is left in the copy of $::env(VIEWS_SDC)"
}
set sdc_copy $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $sdc_copy w]
puts $copy [join $kept "\n"]
close $copy
puts "views: $dropped set_driving_cell lines left out of [file tail $sdc_copy]"

set ::clock_tree_built 1
set ::timing_corner $corner
source $sdc_copy
read_spef $::env(VIEWS_SPEF)

# timing model
# The layout tool's own timing settings for the model, from tools/ (VIEWS_TIMER_TCL).
if { [env_var_exists_and_non_empty VIEWS_TIMER_TCL] } {
  source $::env(VIEWS_TIMER_TCL)
}
file mkdir [file dirname $::env(VIEWS_LIB)]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $::env(VIEWS_LIB)
if { ![file exists $::env(VIEWS_LIB)] || [file size $::env(VIEWS_LIB)] == 0 } {
  error "no timing model written to $::env(VIEWS_LIB)"
}

# abstract, once for all corners
if { [env_var_exists_and_non_empty VIEWS_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
