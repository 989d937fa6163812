source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# constraints
# The project's SDC is read afresh on the placed netlist, so a name that
# matches nothing warns in this log, where the make target looks for it.
read_sdc $::env(CI_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts -nonewline $report

# Until the chains are stitched, scan_replace leaves every scan flop's SCD and
# SCE open, and the timer lists them as unconstrained. Only such open scan
# pins are set aside; a connected one is judged like any other endpoint.
set scan_open 0
set endpoint_failures 0
set warnings 0
foreach line [split $report "\n"] {
  if {[string match "Warning:*" $line]} {
    incr warnings
  } elseif {[regexp {^\s+(\S+)/(SCD|SCE)$} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      incr scan_open
    } else {
      incr endpoint_failures
    }
  } elseif {[string trim $line] ne ""} {
    incr endpoint_failures
  }
}
puts "ci_checks: $scan_open open scan pins (SCD, SCE) set aside until the chains are stitched"
if {$endpoint_failures > 0 || ($warnings > 0 && $scan_open == 0)} {
  lappend failures "check_setup: $warnings warnings, $endpoint_failures listed items other than open scan pins"
}

# ports
# The timer does not list a port without a delay among the unconstrained
# endpoints, so every port with a timing path must show a finite slack.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set open_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_sources || $name in {VDD VSS}} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $direction $port -unconstrained -group_path_count 1] {
    if {[string match -nocase *inf* [get_property $path slack]]} {
      lappend open_ports $name
    }
  }
}
if {[llength $open_ports] > 0} {
  lappend failures "ports without a delay: [lrange $open_ports 0 9]"
}

# placement
# check_placement judges cells against rows, sites and each other, but lets
# macros overlap, so the srams are also checked against the core, the grids
# and each other.
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$unplaced > 0} {
  lappend failures "$unplaced instances are not placed"
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "ci_checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins on no net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "no supply net $net"
  } elseif {![check_power_grid -net $net]} {
    lappend failures "check_power_grid -net $net fails"
  }
}

foreach failure $failures {
  puts "ci_checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "ci_checks: PASS"
