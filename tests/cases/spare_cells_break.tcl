read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# first cluster loses a nand gate, the second leaves a mux select open
set nands {}
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_nand1$} [$inst getName]]} {
    lappend nands [$inst getName]
  } elseif {[regexp {^spare_\d+_\d+_mux0$} [$inst getName]]} {
    lappend muxes [$inst getName]
  }
}
if {[llength $nands] < 2 || [llength $muxes] < 2} {
  puts "spare_cells_break: fewer than two clusters in $::env(CHECK_ODB)"
  exit 1
}
set removed [lindex [lsort -dictionary $nands] 0]
set opened [lindex [lsort -dictionary $muxes] 1]
# dont_touch is taken off for the edits and put back on the mux
set inst [$block findInst $removed]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
set inst [$block findInst $opened]
$inst setDoNotTouch 0
[$inst findITerm S] disconnect
$inst setDoNotTouch 1
puts "spare_cells_break: removed $removed, opened $opened/S"
write_db $::env(BROKEN_ODB)
