set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um, well above any layer the tree uses, and
# the builder then chains buffers for delay it will never see. M5's values are close to
# the leaf wires and below the M6 and M7 trunk.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Every SRAM is clocked through its own gate, which the tree builder balances as it does
# the registers' gates. An SRAM left on the clock port net got a tree of its own that
# arrived early against the registers and cost hold buffers at every SRAM input.
set ::sram_gates {}
set macro_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macro_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        lappend ::sram_gates [list [$inst getName] [[$iterm getMTerm] getName] [[$driver getInst] getName]]
      }
    }
  }
}
if { [llength $::sram_gates] != $macro_count } {
  utl::error FLW 401 "[llength $::sram_gates] of $macro_count SRAM clock pins behind a gate"
}
puts "sram clock pins: [llength $::sram_gates] behind their gates"
