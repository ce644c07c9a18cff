read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# cells, macros and the M8 and M9 straps, without the rails and signal nets
set hidden {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/V1 Layers/V2}
save_image -resolution 0.1 {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] \
  $::env(PICTURE)
