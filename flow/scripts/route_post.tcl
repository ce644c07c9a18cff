# scan enable tree
# The repairs of this stage pass the constant scan enable by, so it is repaired here with
# its case analysis lifted, and the buffers it adds are routed incrementally.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
