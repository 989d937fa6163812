set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# pins of the released abstract
# Release 2.0 takes release 1.3's place in the chip, so every signal pin is
# placed where that release's abstract has it. The groups below placed them
# for release 1.0, from the placement of the day.
if {[info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne ""} {
  set channel [open $::env(PIN_POSITIONS)]
  set placed 0
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match pin\t* $line]} {
      continue
    }
    lassign [split $line \t] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 813 "pins: $name of $::env(PIN_POSITIONS) is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
    incr placed
  }
  close $channel
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    utl::error FLW 814 "pins: $placed pins placed from $::env(PIN_POSITIONS), the design has $signal_ports"
  }
  puts "pins: $placed pins placed from $::env(PIN_POSITIONS)"
  return
}

# macro rows
# The band lies between the pin edges of the two rows. The open gap of the
# south row is its widest space between macros, or between a macro and the
# core edge.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_edge [$core yMax]
set south_edge [$core yMin]
set south_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  } else {
    set south_edge [expr {max($south_edge, [$box yMax])}]
    lappend south_boxes [list [$box xMin] [$box xMax]]
  }
}
set gap_x0 [$core xMin]
set gap_x1 $gap_x0
set previous [$core xMin]
foreach box [concat [lsort -integer -index 0 $south_boxes] [list [list [$core xMax] [$core xMax]]]] {
  if {[lindex $box 0] - $previous > $gap_x1 - $gap_x0} {
    set gap_x0 $previous
    set gap_x1 [lindex $box 0]
  }
  set previous [lindex $box 1]
}
set gap_middle [expr {($gap_x0 + $gap_x1) / 2}]
puts [format "pins: band y %.1f to %.1f um, south gap x %.1f to %.1f um, middle %.1f um" \
  [um $south_edge] [um $north_edge] [um $gap_x0] [um $gap_x1] [um $gap_middle]]

# pin groups
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set clock_ports [port_names {rst_n clk cfg_clk cfg_rst_n}]
set margin [ord::microns_to_dbu 20]
set groups [list \
  samples [port_names adc_*] "left:[um $south_edge]-[um $north_edge]" \
  trace_in [port_names trace_in_*] "left:[um $north_edge]-[um [$core yMax]]" \
  trace_out [port_names trace_out_*] "right:[um $north_edge]-[um [$core yMax]]" \
  phase [port_names phase_*] "right:[um $south_edge]-[um $north_edge]" \
  axi [port_names s_axil_*] "bottom:[um [expr {$gap_x0 + $margin}]]-[um [expr {$gap_middle - $margin}]]" \
  test [port_names {test_mode scan_en scan_in* scan_out*}] \
    "bottom:[um [expr {$gap_middle + $margin}]]-[um [expr {$gap_x1 - $margin}]]"]

set grouped $clock_ports
foreach {group names region} $groups {
  if {[llength $names] == 0} {
    utl::error FLW 811 "pin group $group matches no port"
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: [llength $names] $group ports on $region"
  lappend grouped {*}$names
}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $grouped $name] < 0} {
    utl::error FLW 812 "port $name belongs to no pin group"
  }
}

# clock and reset pins in the middle of the south gap
# They stand 4.8 um apart on Metal2 tracks and are fixed before the other pins
# are placed, so place_pins leaves them.
set pitch [ord::microns_to_dbu 0.48]
set x [expr {($gap_middle / $pitch - 15) * $pitch}]
foreach name $clock_ports {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list [um $x] [um [$die yMin]]] \
    -pin_size {0.2 0.72} -force_to_die_boundary
  set x [expr {$x + 10 * $pitch}]
}
