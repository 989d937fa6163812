set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# stage registers and clock gates
# The valid register counts as bit 128 of its stage, so it stands at the
# north end of the column.
# Tie cells carry their flop's name with a suffix, hence the test for a
# sequential master.
set stages {}
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set sequential [[$inst getMaster] isSequential]
  if {$sequential && [regexp {^u_trace_pipe\.data([12])_q\[(\d+)\]} $name -> stage bit]} {
    dict set stages $stage $bit $inst
  } elseif {$sequential && [regexp {^u_trace_pipe\.valid([12])_q} $name -> stage]} {
    dict set stages $stage 128 $inst
  } elseif {[regexp {^u_trace_pipe\.u_gate([12])\.} $name -> stage]} {
    dict set gates $stage $inst
  }
}
foreach stage {1 2} {
  if {![dict exists $stages $stage] || [dict size [dict get $stages $stage]] != 129} {
    utl::error FLW 861 "trace_pipe: stage $stage does not have 129 registers"
  }
  if {![dict exists $gates $stage]} {
    utl::error FLW 862 "trace_pipe: no clock gate for stage $stage"
  }
}

# Stage 1 must take its data straight from the trace_in ports and stage 2
# drive the trace_out ports, or the columns below would stand on the wrong
# side of the block.
proc port_of {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return ""
  }
  return [string map {\\ {}} [[lindex [$net getBTerms] 0] getName]]
}
# The valid registers take the core reset through one gate at the input,
# and the port's valid falls with the reset through one gate at the output.
proc port_through_gate {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {$gate eq $inst || [[$gate getMaster] isSequential]} {
      continue
    }
    foreach pin [$gate getITerms] {
      if {$pin ne $iterm && [$pin getNet] ne "NULL" && [$pin isOutputSignal] != [$iterm isOutputSignal]} {
        set port [port_of $gate [[$pin getMTerm] getName]]
        if {$port ne ""} {
          return $port
        }
      }
    }
  }
  return ""
}
dict for {bit inst} [dict get $stages 1] {
  set port [expr {$bit == 128 ? [port_through_gate $inst D] : [port_of $inst D]}]
  if {![string match trace_in_* $port]} {
    utl::error FLW 863 "trace_pipe: [$inst getName] is not fed by a trace_in port"
  }
}
dict for {bit inst} [dict get $stages 2] {
  set port [expr {$bit == 128 ? [port_through_gate $inst Q] : [port_of $inst Q]}]
  if {![string match trace_out_* $port]} {
    utl::error FLW 864 "trace_pipe: [$inst getName] does not drive a trace_out port"
  }
}

# column span
# The bus runs straight east-west over every macro of the north row, where
# Metal1 to Metal4 are blocked and it takes no track from the band. Its
# registers therefore stay within the rows that all three north macros span.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set span_y0 [$core yMin]
set span_y1 [$core yMax]
set north_x0 [$core xMax]
set north_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} {
    set span_y0 [expr {max($span_y0, [$box yMin])}]
    set span_y1 [expr {min($span_y1, [$box yMax])}]
    set north_x0 [expr {min($north_x0, [$box xMin])}]
    set north_x1 [expr {max($north_x1, [$box xMax])}]
  }
}
if {$north_x0 >= $north_x1} {
  utl::error FLW 865 "trace_pipe: no macro in the north row"
}

# Each port leaves half the period inside the block (5.0 ns of 10 ns) and the
# two stages have a whole period between them, so stage 1 stands in the west
# margin at the trace_in pins, stage 2 in the east margin at the trace_out
# pins, and the 2.9 mm crossing falls between the stages.
set columns [dict create \
  1 [list west [$core xMin] $north_x0] \
  2 [list east $north_x1 [$core xMax]]]

set sites {}
foreach stage {1 2} {
  lassign [dict get $columns $stage] side margin_x0 margin_x1

  # rows of the margin within the span, south to north
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $margin_x0 && [$box xMax] <= $margin_x1 &&
        [$box yMin] >= $span_y0 && [$box yMax] <= $span_y1} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Two registers a row, each at the start of its half of the row. Repair may
  # upsize a register (sg13g2_sdfrbpq_2 is 0.48 um wider), and the growth
  # must stay inside the row and clear of the other register.
  set registers [lsort -integer -stride 2 -index 0 [dict get $stages $stage]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [[[lindex $registers 1] getMaster] getWidth]
  set pairs [expr {([llength $registers] / 2 + 1) / 2}]
  lassign [lindex $rows 0] y x0 x1 orient
  set half [expr {($x1 - $x0) / 2 / $site * $site}]
  if {[llength $rows] <= $pairs || $half < $width + 2 * $site} {
    utl::error FLW 866 "trace_pipe: the $side margin holds [llength $rows] rows for $pairs register pairs"
  }
  puts [format "trace_pipe: stage %d in the %s margin, x %.2f to %.2f um, %d rows from y %.2f to %.2f um" \
    $stage $side [um $margin_x0] [um $margin_x1] [llength $rows] [um $span_y0] [um $span_y1]]

  # pairs spread evenly over the rows, bit 0 at the south end and the even
  # bits on the side of the macros
  set used {}
  set index 0
  foreach {bit inst} $registers {
    set row_index [expr {round(double($index / 2) * ([llength $rows] - 1) / ($pairs - 1))}]
    lassign [lindex $rows $row_index] y x0 x1 orient
    set inner [expr {$index % 2 == 0}]
    set x [expr {($side eq "west") == $inner ? $x0 + $half : $x0}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend sites [list [$inst getName] stage$stage [um $x] [um $y] $orient]
    lappend used $row_index
    incr index
  }

  # The clock gate stands in the free row nearest the middle of the column,
  # so its gated tree stays in the margin.
  set middle [expr {[llength $rows] / 2}]
  set gate_row ""
  for {set offset 0} {$gate_row eq "" && $offset < [llength $rows]} {incr offset} {
    foreach candidate [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
      if {$gate_row eq "" && $candidate >= 0 && $candidate < [llength $rows] && $candidate ni $used} {
        set gate_row $candidate
      }
    }
  }
  set gate [dict get $gates $stage]
  lassign [lindex $rows $gate_row] y x0 x1 orient
  set x [expr {$side eq "west" ? $x0 + $half : $x0}]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus LOCKED
  lappend sites [list [$gate getName] stage$stage [um $x] [um $y] $orient]
}

# assigned sites for the check after detailed placement
set site_file $::env(RESULTS_DIR)/trace_sites.tsv
set stream [open $site_file w]
puts $stream "instance\tkind\tx_um\ty_um\torient"
foreach site $sites {
  puts $stream [join $site "\t"]
}
close $stream
puts "trace_pipe: [llength $sites] registers and clock gates fixed, sites in $site_file"
