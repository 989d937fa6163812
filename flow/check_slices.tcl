read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set limit 5.0

set site_file $::env(RESULTS_DIR)/slice_sites.tsv
if {[info exists ::env(SLICE_SITES)] && $::env(SLICE_SITES) ne ""} {
  set site_file $::env(SLICE_SITES)
}
if {![file exists $site_file]} {
  puts "check_slices: FAIL, no site file $site_file"
  exit 1
}
set stream [open $site_file]
gets $stream
set count 0
set worst 0.0
set failures {}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name kind site_x site_y
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name: missing"
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot([ord::dbu_to_microns $x] - $site_x, [ord::dbu_to_microns $y] - $site_y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    lappend failures [format "%s: %.2f um from its site" $name $distance]
  }
}
close $stream

if {$count == 0} {
  puts "check_slices: FAIL, $site_file lists no register"
  exit 1
}
foreach failure [lrange $failures 0 19] {
  puts "check_slices: $failure"
}
puts [format "check_slices: %d sliced registers, worst %.3f um from its site, limit %.1f um" $count $worst $limit]
if {[llength $failures] > 0} {
  puts "check_slices: FAIL, [llength $failures] registers off their sites"
  exit 1
}
puts "check_slices: PASS"
