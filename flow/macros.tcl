set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_x [lindex [$row getOrigin] 0]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]

proc snap {value origin pitch direction} {
  set steps [expr {double($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $pitch}]
}

# srams by master and path
# A lane's I and Q rams are told apart by the register that takes their read
# data (rd_i_q or rd_q_q), and a state bank by the last index in its path.
# Instance names keep the netlist's escapes (g_lane\[0\]), which are dropped
# before matching.
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match RM_IHPSG13_2P_* $master]} {
    if {![regexp {g_lane\[(\d+)\]} $name -> lane]} {
      utl::error FLW 801 "accumulator ram $name is in no g_lane\[\] block"
    }
    set component ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[regexp {\.rd_([iq])_q\\?\[\d+} [[$load getInst] getName] -> found]} {
          set component $found
        }
      }
    }
    if {$component eq ""} {
      utl::error FLW 802 "no rd_i_q or rd_q_q register takes the read data of $name"
    }
    dict set rams lane$lane$component $inst
  } elseif {[string match RM_IHPSG13_1P_* $master]} {
    set bank [lindex [regexp -all -inline {\d+} $name] end]
    dict set rams bank$bank $inst
  }
}
foreach key {lane0i lane0q bank0 lane1i lane1q bank1} {
  if {![dict exists $rams $key]} {
    utl::error FLW 803 "sram $key not found; found [dict keys $rams]"
  }
}
if {[dict size $rams] != 6} {
  utl::error FLW 804 "expected six srams, found [dict keys $rams]"
}

# rows along the north and south core edges
# Both rows face the central band with their pin edges: the north row is
# placed in R0 (pins at the bottom) and the south row in MX.
foreach {row_name orient lane bank} {north R0 0 bank0 south MX 1 bank1} {
  set west [dict get $rams lane${lane}i]
  set middle [dict get $rams lane${lane}q]
  set east [dict get $rams $bank]
  set west_x [snap [expr {[$core xMin] + $channel}] $row_x $site_width up]
  set middle_x [snap [expr {$west_x + [[$west getMaster] getWidth] + $channel}] $row_x $site_width up]
  set east_x [snap [expr {[$core xMax] - $channel - [[$east getMaster] getWidth]}] $row_x $site_width down]
  if {$east_x - ($middle_x + [[$middle getMaster] getWidth]) < $channel} {
    utl::error FLW 805 "core too narrow for the $row_name row: [ord::dbu_to_microns [$core dx]] um"
  }
  foreach inst [list $west $middle $east] x [list $west_x $middle_x $east_x] {
    if {$orient eq "R0"} {
      set y [snap [expr {[$core yMax] - [[$inst getMaster] getHeight]}] [$core yMin] $row_height down]
    } else {
      set y [$core yMin]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %s %-3s at (%.3f, %.3f)" [$inst getName] $row_name $orient \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
