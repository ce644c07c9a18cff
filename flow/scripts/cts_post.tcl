set block [ord::get_db_block]

# SRAM leaf buffers
# Each gated SRAM needs a leaf buffer of its own between the gate and its clock pin: the
# gate alone drives the pin far over the clock slew limit.
foreach pin $::sram_gates {
  lassign $pin inst_name term_name gate_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set leaf [$iterm getNet]
  set buffer ""
  foreach candidate [$leaf getITerms] {
    if { [$candidate isOutputSignal] } {
      set buffer [$candidate getInst]
    }
  }
  set feed_cells {}
  set expected {}
  if { $buffer ne "" && [string match BUF* [[$buffer getMaster] getName]] } {
    set feed [[$buffer findITerm A] getNet]
    set feed_cells [lsort [lmap feed_pin [$feed getITerms] { [$feed_pin getInst] getName }]]
    set expected [lsort [list $gate_name [$buffer getName]]]
  }
  if { $expected eq "" || [llength [$leaf getITerms]] != 2 || $feed_cells ne $expected } {
    utl::error FLW 402 "$inst_name/$term_name has no leaf buffer of its own after $gate_name"
  }
  puts [format "sram clock %-48s %s then %s" $inst_name $gate_name [$buffer getName]]
}

global_connect
detailed_placement

# The port delays follow the tree, so the constraints are read again with the clocks
# propagated before timing is repaired.
set ::clock_tree_built 1
set ::timing_corner SS_eol
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# setup repair with the moves that flow/config.mk allows, and hold repair
repair_timing_helper {*}$::env(CTS_SETUP_REPAIR_ARGS)

# The scan enable tree is repaired again with its case analysis lifted, with a margin
# for the wires that routing adds, since repair passes constant nets by.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
