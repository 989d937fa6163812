read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# first cluster loses a nand gate, the second leaves a mux select open, the
# third ties its clock gate's enable low
set nands {}
set muxes {}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_nand1$} [$inst getName]]} {
    lappend nands [$inst getName]
  } elseif {[regexp {^spare_\d+_\d+_mux0$} [$inst getName]]} {
    lappend muxes [$inst getName]
  } elseif {[regexp {^spare_\d+_\d+_clock_gate$} [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $nands] < 3 || [llength $muxes] < 3 || [llength $gates] < 3} {
  puts "spare_cells_break: fewer than three clusters with clock gates in $::env(CHECK_ODB)"
  exit 1
}
set removed [lindex [lsort -dictionary $nands] 0]
set opened [lindex [lsort -dictionary $muxes] 1]
set tied [lindex [lsort -dictionary $gates] 2]

# dont_touch is taken off for the edits and put back on the mux
set inst [$block findInst $removed]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
set inst [$block findInst $opened]
$inst setDoNotTouch 0
[$inst findITerm S] disconnect
$inst setDoNotTouch 1

# A tied enable is a constant to the timer, which then stops timing both
# flops, so the check must see it as a wrong edit.
set inst [$block findInst $tied]
set low [$block findNet [string map {_clock_gate _low0} $tied]]
if {$low eq "NULL"} {
  puts "spare_cells_break: no low tie net for $tied"
  exit 1
}
[$inst findITerm GATE] disconnect
[$inst findITerm GATE] connect $low
puts "spare_cells_break: removed $removed, opened $opened/S, tied $tied/GATE low"
write_db $::env(BROKEN_ODB)
