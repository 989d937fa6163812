set ::eco_timing_root [file dirname [file dirname [file normalize [info script]]]]
set ::eco_timing_mode [expr {[info exists ::env(ECO_TIMING_MODE)] ? $::env(ECO_TIMING_MODE) : "func"}]

# loaded constraints
# OpenSTA can't safely replace an input delay that has a reference pin, and
# every SDC that the flow writes after the clock tree has them. The design
# must be loaded with one written before the tree, such as 3_place.sdc.
close [file tempfile loaded_sdc]
write_sdc -no_timestamp $loaded_sdc
set channel [open $loaded_sdc]
set loaded_text [read $channel]
close $channel
file delete $loaded_sdc
if {[string first -reference_pin $loaded_text] >= 0} {
  error "eco_timing: the loaded SDC has input delays with reference pins; load the design with 3_place.sdc"
}

# parasitics as sign-off extracts them
# extract_parasitics rewrites the wires that it reads, so it runs in a session
# of its own, on a copy of this session's database.
proc eco_timing_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_timing_$corner.spef
  }
}

proc eco_timing_extract {} {
  set ::env(ECO_TIMING_ODB) $::env(RESULTS_DIR)/eco_timing.odb
  set ::env(ECO_TIMING_SPEF) $::env(RESULTS_DIR)/eco_timing
  write_db $::env(ECO_TIMING_ODB)
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_timing_root/eco/timing_extract.tcl >@ stdout 2>@ stderr
  file delete $::env(ECO_TIMING_ODB)
  eco_timing_read_spef
}
eco_timing_extract

# constraints of the mode, from the project's root
# The port delays count from the mean clock arrival, which the SDC measures on
# the extracted wires. The timer keeps the reduced nets that it built for that
# measurement, so the parasitics are read again after the SDC.
set ::clock_tree_built 1
set directory [pwd]
cd $::eco_timing_root
source constraints/$::eco_timing_mode.sdc
cd $directory
set_propagated_clock [all_clocks]
eco_timing_read_spef

proc eco_timing_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        error "eco_timing: no $check path at the $corner corner"
      }
      dict set slacks $corner $check [sta::time_sta_ui [$path slack]]
    }
  }
  return $slacks
}

proc eco_timing {label} {
  set slacks [eco_timing_slacks]
  dict for {corner checks} $slacks {
    puts [format "eco_timing: %s %s %s setup %.3f ns hold %.3f ns" $label $::eco_timing_mode $corner \
      [dict get $checks setup] [dict get $checks hold]]
  }
  return $slacks
}
