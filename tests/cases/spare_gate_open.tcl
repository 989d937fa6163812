read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# the first cluster's gate opened as a metal-only ECO would open it
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match spare_*_clock_gate [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $gates] == 0} {
  puts "spare_gate_open: no spare clock gate in $::env(CHECK_ODB)"
  exit 1
}
set gate [lindex $gates 0]
set cluster [string range $gate 0 end-[string length _clock_gate]]
set iterm [[$block findInst $gate] findITerm GATE]
$iterm disconnect
$iterm connect [$block findNet ${cluster}_high]
puts "spare_gate_open: $gate/GATE on ${cluster}_high"
write_db $::env(OPENED_ODB)
