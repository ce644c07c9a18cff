# Every signal pin goes where release 1.2 had it. The pin file holds each pin's layer,
# centre and size, generated from that release's final DEF by scripts/pin_file.py, so a
# fresh layout of a new netlist keeps the abstract that the chip's floorplan and routes
# to the block were planned on. The placer then finds no pin left to place.
source $::env(PIN_FILE)

set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "pins: [llength $missing] signal pins are not in $::env(PIN_FILE): [lrange $missing 0 9]"
}
puts "pins: every signal pin placed from $::env(PIN_FILE)"
