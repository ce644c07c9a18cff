# nets above the leaf level on the clock range, gate feeds included
set_net_routing -layers M6-M7 $::clock_trunk_nets
