# Pin access needs the reserve on M2 and M3 only. With the platform's 0.25 on every
# layer, the mid-height gap between the bank rows ended global routing over capacity.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# signal range, and the clock range above the leaf level from the technology step
source $::env(CLOCK_LAYERS_TCL)

# Clock nets above the leaf level, walked from the clock ports through buffers and gates.
# The rule above reads a clock gate's clock pin as a register's, so the nets that feed
# only gates and buffers would be routed on the signal layers. They are listed in
# ::clock_trunk_nets and held to the clock range by the router's own hook.
set ::clock_trunk_nets {}
foreach clock [all_clocks] {
  set queue [get_nets -of_objects [get_property $clock sources]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if { [get_property $pin is_register_clock] } {
        set leaf 1
      } elseif { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                 || [get_property $lib_cell is_clock_gate] } {
        lappend queue {*}[get_nets -quiet -of_objects \
          [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    if { !$leaf } {
      lappend ::clock_trunk_nets $net
    }
  }
}
puts "clock trunk: [llength $::clock_trunk_nets] nets above the leaf level"
if { [env_var_exists_and_non_empty CLOCK_TRUNK_TCL] } {
  source $::env(CLOCK_TRUNK_TCL)
}
