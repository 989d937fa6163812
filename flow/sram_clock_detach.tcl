# sram clock pins off the clock net
# clock_tree_repair.tcl puts them back on leaves of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^[AB]_CLK$} $pin_name] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "sram_clock_detach: [llength $::sram_clock_pins] sram clock pins taken off their nets"
