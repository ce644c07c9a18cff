read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# clock wires on M6 and M7 over the macros, without supplies, signal nets and lower layers
set hidden {Nets/Signal Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5
  Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V8}
save_image -resolution 0.1 {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] \
  $::env(PICTURE)
