# sram and spare gate clock pins off the clock net
# clock_tree_repair.tcl puts them back on leaves of the register tree. The
# tree builder would give the srams a tree of their own with an earlier
# arrival, and it puts clock gates on a tree of their own, which the 60
# spare gates across the core would make deeper for every gated branch.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set spare_gate [string match spare_*_clock_gate [$inst getName]]
  if {![[$inst getMaster] isBlock] && !$spare_gate} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {($spare_gate ? $pin_name eq "CLK" : [regexp {^[AB]_CLK$} $pin_name]) && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "sram_clock_detach: [llength $::sram_clock_pins] sram and spare gate clock pins taken off their nets"
