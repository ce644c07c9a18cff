source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The committed SDC takes its port budgets from the sign-off command's helper, which the
# chip team may not have. Its resolved form names the reference pin and this corner's
# derates, so it stands alone.
set ::clock_tree_built 1
set ::timing_corner $::env(VIEWS_CORNER)
source $::env(VIEWS_SDC)

write_sdc -no_timestamp $::env(VIEWS_WRITTEN_SDC)
if { ![file exists $::env(VIEWS_WRITTEN_SDC)] || [file size $::env(VIEWS_WRITTEN_SDC)] == 0 } {
  error "no constraints written to $::env(VIEWS_WRITTEN_SDC)"
}
