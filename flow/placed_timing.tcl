source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
# functional mode, as sign-off times it, from the project's root
cd $::env(PROJECT_DIR)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst slack and total negative slack by corner
proc worst_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s corner: setup worst slack %.3f ns, TNS %.3f ns; hold worst slack %.3f ns, TNS %.3f ns" $corner \
    [worst_slack $corner max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [worst_slack $corner min] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

proc place_of {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    return "port"
  }
  lassign [[$term getInst] getLocation] x y
  return [format "(%.0f, %.0f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

# worst endpoints by unit
foreach {corner delay} {slow max slow min fast min} {
  puts "\n$corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]: worst slack by unit of the endpoint"
  set worst {}
  set count {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 5000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set unit [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
    dict incr count $unit [expr {$slack < 0}]
  }
  foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    puts [format "  %-24s %8.3f ns  %5d failing endpoints" $unit $slack [dict get $count $unit]]
  }
}

# worst setup paths at the slow corner, with the places of their ends
puts "\nworst setup paths at the slow corner"
puts [format "%8s  %-56s %-12s %-56s %s" slack startpoint place endpoint place]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts [format "%8.3f  %-56s %-12s %-56s %s" [get_property $path slack] [get_full_name $start] \
    [place_of $start] [get_full_name $end] [place_of $end]]
}

report_checks -path_delay max -scenes slow -group_path_count 2 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
