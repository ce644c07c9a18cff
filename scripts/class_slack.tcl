# worst setup path into each group of registers, at one corner of a signed-off layout
set build $::env(CLASS_BUILD)
foreach lib [glob $build/tech/lib/*_SS_eol.lib] { read_liberty $lib }
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib] { read_liberty $lib }
read_db $build/signoff/aim/layout/final.odb
read_spef $build/signoff/aim/parasitics/SS_eol.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) SS_eol
source $::env(CLASS_SDC)

foreach {label pattern} {
  "context bank forwarded update" {u_qctx.g_bank*.u_bank.s3_context*}
  "context bank read stage" {u_qctx.g_bank*.u_bank.s2_context*}
  "vector bank" {u_vstate.g_bank*.u_bank.*}
  "lane" {u_vstate.g_lane*}
  "heap" {u_heap.*}
  "fire" {u_fire.*}
  "ingress" {u_ingress.*}
  "profile" {u_vstate.u_profile.*}
  "registers" {u_regs.*}
} {
  set cells [get_cells $pattern]
  if { [llength $cells] == 0 } {
    error "no cell matches $pattern"
  }
  set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "no timed path into $pattern"
  }
  foreach path $paths {
    puts [format "%-30s %8.1f ps  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
