set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set failures 0

proc fail {message} {
  puts "check_views_timing: FAIL  $message"
  incr ::failures
}

define_corners slow fast
foreach corner {slow fast} {
  if {[llength $::env(VIEWS_LIBERTY_$corner)] == 0} {
    error "check_views_timing: no Liberty files for the $corner corner"
  }
  foreach library $::env(VIEWS_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}

# views of one mode at both corners
# A warning of a missing object fails the make rule, which reads this log.
read_verilog $views/okanogan_pgc.v
link_design okanogan_pgc
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::views/okanogan_pgc_$corner.spef
  }
}
read_parasitics
set models [expr {[info exists ::env(VIEWS_MODELS)] ? $::env(VIEWS_MODELS) : {}}]

# clock arrivals as sign-off measures them
# Each pin's arrival is the midpoint of its early and late arrival, from the
# helper that the constraints source. The mean counts registers alone.
proc clock_arrivals {} {
  set memories [lmap cell [get_lib_cells */*] {
    if {![get_property $cell is_memory]} continue
    get_name $cell
  }]
  set found {}
  foreach {sinks skip} [list all {} registers $memories] {
    dict for {clock pins} [::clock_arrival::latencies $skip] {
      set times {}
      dict for {pin corners} $pins {
        dict for {corner time} $corners {
          dict lappend times $corner [sta::time_sta_ui $time]
        }
      }
      dict for {corner values} $times {
        set values [lsort -real $values]
        dict set found $clock $corner $sinks [list [lindex $values 0] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
      }
    }
  }
  return $found
}

# constraints of the mode
# The models count their clock tree paths from an ideal edge at the clock
# pins, and the constraints drive the clock ports with sg13g2_buf_4 as they
# do every input. With models to check, the clock ports' driving cells are
# held back until the arrivals from an ideal edge are measured.
set clock_ports {clk cfg_clk}
if {[llength $models] == 0} {
  read_sdc $views/okanogan_pgc_$mode.sdc
} else {
  set channel [open $views/okanogan_pgc_$mode.sdc]
  set constraints [read $channel]
  close $channel
  set drivers {}
  foreach port $clock_ports {
    set pattern [format {^set_driving_cell [^\n]* \[get_ports \{%s\}\]$} $port]
    set lines [regexp -all -inline -line $pattern $constraints]
    if {[llength $lines] != 1} {
      error "check_views_timing: [llength $lines] driving cells on $port in the constraints, not one"
    }
    lappend drivers [lindex $lines 0]
    regsub -line $pattern $constraints "" constraints
  }
  close [file tempfile undriven]
  set channel [open $undriven w]
  puts -nonewline $channel $constraints
  close $channel
  read_sdc $undriven
  file delete $undriven
  source /opt/signoff/sdc.tcl
  set ideal [clock_arrivals]

  # A driving cell set after the timer has built its reduced nets is timed
  # wrongly until the parasitics are read again.
  foreach line $drivers {
    eval $line
  }
  read_parasitics
  set driven [clock_arrivals]
  foreach clock $clock_ports {
    foreach corner {slow fast} {
      lassign [dict get $ideal $clock $corner all] earliest - latest
      set mean [lindex [dict get $ideal $clock $corner registers] 1]
      lassign [dict get $driven $clock $corner all] driven_earliest - driven_latest
      set driven_mean [lindex [dict get $driven $clock $corner registers] 1]
      puts [format "check_views_timing: %s %s arrival from the pin %.3f to %.3f ns, register mean %.3f ns; with sg13g2_buf_4 %.3f to %.3f ns, mean %.3f ns" \
        $clock $corner $earliest $latest $mean $driven_earliest $driven_latest $driven_mean]
    }
  }
}

# annotation and worst paths
report_parasitic_annotation
proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}
foreach corner {slow fast} {
  puts "check_views_timing: $mode $corner setup [worst_slack $corner max] ns, hold [worst_slack $corner min] ns"
}
report_checks -path_delay max -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes fast -format end -group_path_count 3

# block models against the netlist's ports
# Both lists hold a bus and its bits, so only the bits and single pins count.
proc bits {objects} {
  set found {}
  foreach object $objects {
    dict set found [get_name $object] [get_property $object direction]
  }
  dict for {name direction} $found {
    if {[dict exists $found "$name\[0\]"]} {
      dict unset found $name
    }
  }
  return $found
}
set ports [bits [get_ports *]]
foreach model $models {
  if {![regexp {_(slow|fast)\.lib$} $model -> corner]} {
    fail "$model names no corner"
    continue
  }
  read_liberty -corner $corner $model
  set library okanogan_pgc_$corner
  set cell [lindex [get_lib_cells -quiet $library/okanogan_pgc] 0]
  if {$cell eq ""} {
    fail "$model has no cell okanogan_pgc"
    continue
  }
  set pins [bits [get_lib_pins -quiet $library/okanogan_pgc/*]]
  foreach name [lsort [dict keys $ports]] {
    if {![dict exists $pins $name]} {
      fail "$model lacks port $name"
    } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
      fail "$model has $name as [dict get $pins $name], the netlist as [dict get $ports $name]"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $ports $name]} {
      fail "$model has $name, which the netlist lacks"
    }
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  puts "check_views_timing: [file tail $model]: [dict size $pins] pins, arcs $roles"
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$model has no $role arc"
    }
  }

  # clock tree paths against the layout
  # The rising arcs are the earliest and the latest arrival from the pin over
  # every clocked pin, macros included, at the model's corner. 20 ps is 1% of
  # the slow insertion. The smallest fault seen on the release layout, its
  # nominal SPEF read at the slow corner, moved the clk arcs by 36 ps.
  set channel [open $model]
  set text [read $channel]
  close $channel
  foreach clock $clock_ports {
    set start [string first "    pin(\"$clock\") \{" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set arcs {}
    foreach {match type value} [regexp -all -inline {timing_sense : positive_unate;\s+timing_type : (min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.eE]+)"\);} $group] {
      dict set arcs $type $value
    }
    lassign [dict get $ideal $clock $corner all] earliest - latest
    foreach {type measured} [list min $earliest max $latest] {
      if {$start < 0 || ![dict exists $arcs $type]} {
        fail "$model has no rising ${type}_clock_tree_path arc on $clock"
        continue
      }
      set value [dict get $arcs $type]
      puts [format "check_views_timing: %s %s %s_clock_tree_path %.3f ns, layout %.3f ns" \
        [file tail $model] $clock $type $value $measured]
      if {abs($value - $measured) > 0.020} {
        fail [format "%s %s %s_clock_tree_path is %.3f ns, the layout's %s arrival from the pin %.3f ns" \
          [file tail $model] $clock $type $value [dict get {min earliest max latest} $type] $measured]
      }
    }
  }
}

if {$failures > 0} {
  puts "check_views_timing: $failures failures"
  exit 1
}
puts "check_views_timing: PASS"
