# latch inputs kept from timing repair
# A latch whose data arrives after it has opened reads zero setup slack,
# which no repair can improve: the reset latches behind the synchronizers, the
# ready outputs' own latch and the latch that takes cfg_clk's level for the
# clk_mid gate. That last one takes cfg_clk as data through the port's delay
# chain and tree, whose nets carry a non-default rule that the repair's undo
# cannot restore (ODB-0445 in run sign-21), so the buffers and nets of its
# fan-in are kept too. The proc returns the pins, the nets and the buffers.
proc latch_inputs_kept {} {
  set block [ord::get_db_block]
  set pins [get_pins {u_core_reset.u_latch/D u_config_reset.u_latch/D u_ready_reset.u_first/D u_mid_gate.u_phase/D}]
  if {[llength $pins] != 4} {
    error "latch_inputs_kept: found [llength $pins] of the four latch inputs"
  }
  set nets [get_nets -of_objects $pins]
  set cells {}
  set queue [list [[[$block findInst u_mid_gate.u_phase] findITerm D] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      set driver [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        lappend cells [$driver getName]
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
          lappend nets [get_nets [[$input getNet] getName]]
        }
      }
    }
  }
  return [list $pins $nets [get_cells $cells]]
}
