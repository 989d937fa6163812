set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

namespace eval slices {
  variable rows {}
  variable used {}
  variable sites {}
}

# row segments by their lower edge
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set width [expr {[$row getSiteCount] * [$row getSpacing]}]
  dict lappend slices::rows $y [list $x [expr {$x + $width}] [$row getOrient]]
}

proc slices::snap_row {y direction} {
  upvar 1 core core row_height row_height
  set steps [expr {double($y - [$core yMin]) / $row_height}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {[$core yMin] + int($steps) * $row_height}]
}

# nearest row below (or above) an edge that holds x
proc slices::row_beside {edge x direction} {
  variable rows
  set best ""
  foreach {y segments} $rows {
    foreach segment $segments {
      if {$x < [lindex $segment 0] || $x > [lindex $segment 1]} {
        continue
      }
      if {$direction eq "down" && $y < $edge && ($best eq "" || $y > $best)} {
        set best $y
      } elseif {$direction eq "up" && $y >= $edge && ($best eq "" || $y < $best)} {
        set best $y
      }
    }
  }
  return $best
}

# place one register at the free site nearest to x in the row at y
proc slices::place {inst x y kind} {
  variable rows
  variable used
  variable sites
  set width [[$inst getMaster] getWidth]
  set pitch [[[$inst getMaster] getSite] getWidth]
  if {![dict exists $rows $y]} {
    utl::error FLW 821 "no row at y [ord::dbu_to_microns $y] um for [$inst getName]"
  }
  set best ""
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1 orient
    set left [expr {$x0 + round(double($x - $width / 2 - $x0) / $pitch) * $pitch}]
    for {set step 0} {$step < 400} {incr step} {
      set candidate [expr {$left + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
      if {$candidate < $x0 || $candidate + $width > $x1} {
        continue
      }
      set free 1
      foreach span [expr {[dict exists $used $y] ? [dict get $used $y] : {}}] {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        if {$best eq "" || abs($candidate - $x) < abs([lindex $best 0] - $x)} {
          set best [list $candidate $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 822 "no free site near [ord::dbu_to_microns $x] um for [$inst getName]"
  }
  lassign $best left orient
  dict lappend used $y [list $left [expr {$left + $width}]]
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus LOCKED
  lappend sites [list [$inst getName] $kind [ord::dbu_to_microns $left] [ord::dbu_to_microns $y] $orient]
}

# accumulator slices
# rd_*_q takes the ram's read data and sum_*_q drives its write data. Each bit
# is placed under its own pin: the read register in the first row that the
# macro's keep-out leaves, the sum register in the next row.
set lane_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {![regexp {g_lane\[\d+\]\.(?:.*\.)?(rd|sum)_[iq]_q\[\d+\]} [string map {\\ {}} [$inst getName]] -> kind]} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {D Q}} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set pin $other
      }
    }
  }
  if {$pin eq ""} {
    utl::error FLW 823 "[$inst getName] is not wired straight to an sram pin"
  }
  set ram [[$pin getInst] getBBox]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set depth [expr {$kind eq "rd" ? 0 : 1}]
  if {[[$pin getInst] getOrient] eq "R0"} {
    set y [slices::row_beside [expr {[$ram yMin] - $row_height + 1}] $x down]
    set step [expr {-$row_height}]
  } else {
    set y [slices::row_beside [$ram yMax] $x up]
    set step $row_height
  }
  if {$y eq ""} {
    utl::error FLW 826 "no row beside the pin edge of [[$pin getInst] getName]"
  }
  slices::place $inst $x [expr {$y + $depth * $step}] lane
  incr lane_count
}

# back-end arrays
# The complex-product and CORDIC registers form columns between the two state
# banks: one column per register, bits north-south around the band's middle,
# pipeline stages west to east and the last CORDIC stage toward the phase pins.
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*\.g_cordic\[(\d+)\]\.cordic_[a-z]+_q)\[(\d+)\]} $name -> group stage bit]} {
    dict set groups $group stage [expr {1000 + $stage}]
  } elseif {[regexp {^(.*\.cmul_[a-z0-9_]+_q)\[(\d+)\]} $name -> group bit]} {
    dict set groups $group stage ""
  } elseif {[regexp {^(.*\.cmul_[a-z0-9_]+_q)(?:\$.*)?$} $name -> group]} {
    set bit 0
    dict set groups $group stage ""
  } else {
    continue
  }
  dict set groups $group bits $bit $inst
}
if {[dict size $groups] == 0} {
  utl::error FLW 824 "no cmul_*_q or cordic_*_q register found"
}

# complex-product stages from the registers that feed each group
set cmul_groups [dict keys [dict filter $groups script {group entry} {
  expr {[dict get $entry stage] eq ""}
}]]
set feeders {}
foreach group $cmul_groups {
  set bits [dict get $groups $group bits]
  set probe [dict get $bits [lindex [lsort -integer [dict keys $bits]] end]]
  set sources {}
  foreach startpoint [get_fanin -to [get_pins [$probe getName]/D] -flat -startpoints_only] {
    set source [get_full_name $startpoint]
    foreach other $cmul_groups {
      if {$other ne $group && [string first "$other\[" $source] == 0} {
        lappend sources $other
      }
    }
  }
  dict set feeders $group [lsort -unique $sources]
}
set pending $cmul_groups
while {[llength $pending] > 0} {
  set left {}
  foreach group $pending {
    set stage 0
    set ready 1
    foreach source [dict get $feeders $group] {
      set source_stage [dict get $groups $source stage]
      if {$source_stage eq ""} {
        set ready 0
      } else {
        set stage [expr {max($stage, $source_stage + 1)}]
      }
    }
    if {$ready} {
      dict set groups $group stage $stage
    } else {
      lappend left $group
    }
  }
  if {[llength $left] == [llength $pending]} {
    utl::error FLW 825 "complex-product registers form a loop: $left"
  }
  set pending $left
}

# array region
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend banks [$inst getBBox]
  }
}
set region_x0 [$core xMax]
set region_y0 [$core yMin]
set region_y1 [$core yMax]
foreach box $banks {
  set region_x0 [expr {min($region_x0, [$box xMin])}]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set region_y1 [expr {min($region_y1, [$box yMin])}]
  } else {
    set region_y0 [expr {max($region_y0, [$box yMax])}]
  }
}
set region_x1 [expr {[$core xMax] - [ord::microns_to_dbu $::env(MACRO_CHANNEL)]}]

set stages [lsort -integer -unique [lmap {group entry} $groups {dict get $entry stage}]]
set columns 0
set widest 0
foreach {group entry} $groups {
  incr columns
  set widest [expr {max($widest, [dict size [dict get $entry bits]])}]
}
# Bits stand two rows apart where the band allows, which leaves room for the
# adders beside each column and keeps a 41-bit product within about 310 um.
set bit_pitch [expr {min(2, max(1, ($region_y1 - $region_y0) / $row_height / $widest - 1)) * $row_height}]
set middle_y [expr {($region_y0 + $region_y1) / 2}]
set column_pitch [expr {($region_x1 - $region_x0) / $columns}]
puts [format "slices: %d back-end register columns over %d stages, bit pitch %.2f um, column pitch %.1f um" \
  $columns [llength $stages] [ord::dbu_to_microns $bit_pitch] [ord::dbu_to_microns $column_pitch]]

set column 0
set array_count 0
foreach stage $stages {
  foreach group [lsort [dict keys [dict filter $groups script {group entry} {expr {[dict get $entry stage] == $stage}}]]] {
    set x [expr {$region_x0 + $column * $column_pitch + $column_pitch / 2}]
    set bits [dict get $groups $group bits]
    set count [dict size $bits]
    foreach bit [lsort -integer [dict keys $bits]] {
      set index [lsearch -exact [lsort -integer [dict keys $bits]] $bit]
      set y [slices::snap_row [expr {$middle_y + ($index - $count / 2) * $bit_pitch}] down]
      slices::place [dict get $bits $bit] $x $y array
      incr array_count
    }
    incr column
  }
}

# assigned sites for the check after detailed placement
set site_file $::env(RESULTS_DIR)/slice_sites.tsv
set stream [open $site_file w]
puts $stream "instance\tkind\tx_um\ty_um\torient"
foreach site $slices::sites {
  puts $stream [join $site "\t"]
}
close $stream
puts "slices: $lane_count accumulator and $array_count back-end registers fixed, sites in $site_file"
