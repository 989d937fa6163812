source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TIMING_DESIGN) $::env(ECO_TIMING_SDC)
source $::env(ECO_TIMING)
eco_timing $::env(ECO_TIMING_LABEL)

# electrical limits
# The timer's fanout count crashes here (CheckFanouts), so fanout is counted
# from the database against the kit's limit of 8, without antenna diodes, as
# sign-off counts it.
set fanout 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > 8} {
    incr fanout
  }
}
puts [format "eco_electrical: %s %s slew %d capacitance %d fanout %d" $::env(ECO_TIMING_LABEL) $::eco_timing_mode \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout]
