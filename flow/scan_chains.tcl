set block [ord::get_db_block]

namespace eval scan_chains {
  variable registers {}
}

# Spare flops stay out of the chains, with their scan pins tied.
proc scan_chains::is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc scan_chains::is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc scan_chains::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_chains::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# whether a net comes from an input port through repeaters alone, as the
# reset nets do once the ports are buffered
proc scan_chains::from_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net "NULL"
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return 0
}

# SCD pins and scan_out ports that a net reaches across repeaters
proc scan_chains::scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] && [[output_of $inst] getNet] ne "NULL"} {
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

# Follows a clock pin back to the input port that drives it, through buffers
# and clock gates (cells other than registers with one clock input). Returns
# the port and the number of inversions on the way, or an empty list where
# something else drives it.
proc scan_chains::clock_root {iterm} {
  variable registers
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
      return {}
    }
    set inputs {}
    set clock_inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_inputs $pin
        }
      }
    }
    if {[llength $clock_inputs] == 1 && ![dict exists $registers [$inst getName]]} {
      set next [lindex $clock_inputs 0]
    } elseif {[llength $inputs] == 1 && ([$cell is_buffer] || [$cell is_inverter])} {
      set next [lindex $inputs 0]
      if {[$cell is_inverter]} {
        incr inversions
      }
    } else {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# Orders {inst x y} items up and down columns of equal count. An even number
# of columns puts both ends of the chain on the south side, near the scan pins.
proc scan_chains::serpentine {items} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {2 * max(1, round(sqrt(double($count) * $width / (3.0 * $height)) / 2.0))}]
  set columns [expr {min($columns, 2 * max(1, $count / 2))}]

  set by_x [lsort -integer -index 1 $items]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 2 [lrange $by_x $first $last]] {
      lappend order $item
    }
  }
  return $order
}

# scan ports
set chain_count 8
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 850 "scan_chains: port scan_en is missing"
}
set scan_enable [$scan_enable getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port {scan_in scan_out} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 850 "scan_chains: port $port\[$chain\] is missing"
    }
    dict set ports $port $chain $bterm
  }
}

# chains already stitched
# The first stitch, on the first global placement, gives timing repair and
# placement the chain nets and the scan_en tree. On the detailed placement
# the chains are taken apart and stitched again in the order of the final
# positions. Only the SCD pins and the chain ends move: the repeaters that
# repair put after scan_in and before scan_out stay, and so does every SCE
# connection.
set restitch 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL" && ![scan_chains::is_spare $inst]} {
    set restitch 1
    break
  }
}
set touched {}
if {$restitch} {
  set before 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[dict get $ports scan_in $chain] getNet]
    set last_location {}
    set flops 0
    while {1} {
      set loads [scan_chains::scan_loads $net]
      if {[llength $loads] != 1} {
        utl::error FLW 857 "scan_chains: chain $chain reaches [llength $loads] scan loads after $flops flops"
      }
      lassign [lindex $loads 0] kind inst
      if {$kind eq "port"} {
        if {$inst ne "scan_out\[$chain\]"} {
          utl::error FLW 857 "scan_chains: chain $chain ends on $inst"
        }
        break
      }
      lassign [$inst getLocation] x y
      if {$last_location ne ""} {
        set before [expr {$before + abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])}]
      }
      set last_location [list $x $y]
      set net [[$inst findITerm Q] getNet]
      incr flops
    }

    # head: the net after the repeaters of scan_in
    set net [[dict get $ports scan_in $chain] getNet]
    while {[llength [$net getITerms]] == 1 && [scan_chains::is_repeater [[lindex [$net getITerms] 0] getInst]]} {
      set net [[scan_chains::output_of [[lindex [$net getITerms] 0] getInst]] getNet]
    }
    dict set heads $chain $net

    # tail: the pin where the path to scan_out leaves the last flop's net
    set tail [dict get $ports scan_out $chain]
    set net [$tail getNet]
    while {1} {
      set driver [scan_chains::driver_of $net]
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$driver eq "NULL" || $loads != 1 || ![scan_chains::is_repeater [$driver getInst]]} {
        break
      }
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal]} {
          set tail $pin
        }
      }
      set net [$tail getNet]
    }
    lappend touched [$net getName]
    $tail disconnect
    dict set tails $chain $tail
  }
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL" && ![scan_chains::is_spare $inst]} {
      lappend touched [[$scan_data getNet] getName]
      $scan_data disconnect
    }
  }
  puts [format "scan_chains: the chains of the first stitch have %.0f um between flops on this placement" \
    [ord::dbu_to_microns $before]]
}

# registers and their clock domains
# The sram macros are registers to the timer but have no scan pins.
set registers [lmap register [all_registers -edge_triggered] {sta::sta_to_db_inst $register}]
foreach inst $registers {
  dict set scan_chains::registers [$inst getName] 1
}
set domains {}
set left_out {}
set unknown {}
set spare_flops 0
foreach inst $registers {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend left_out [list [$inst getName] "macro [$master getName], no scan pins"]
    continue
  }
  if {[scan_chains::is_spare $inst]} {
    incr spare_flops
    continue
  }
  set scan_data [$inst findITerm SCD]
  set scan_select [$inst findITerm SCE]
  if {$scan_data eq "NULL" || $scan_select eq "NULL"} {
    lappend unknown "[$inst getName] ([$master getName]): not a scan flop"
    continue
  }
  if {[$scan_data getNet] ne "NULL" || ([$scan_select getNet] ne "NULL") != $restitch} {
    lappend unknown "[$inst getName]: SCD or SCE [expr {$restitch ? "not as the first stitch left them" : "already connected"}]"
    continue
  }
  set clock_pin ""
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin $pin
    }
  }
  set root [expr {$clock_pin eq "" ? {} : [scan_chains::clock_root $clock_pin]}]
  if {[llength $root] == 0} {
    lappend unknown "[$inst getName]: clock pin reaches no clock port"
    continue
  }
  lassign $root port inversions
  if {$port ni {clk cfg_clk} || $inversions % 2 != 0} {
    lappend unknown "[$inst getName]: clocked by $port with $inversions inversions"
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
if {[llength $unknown] > 0} {
  foreach line [lrange $unknown 0 19] {
    puts "scan_chains: $line"
  }
  utl::error FLW 851 "scan_chains: [llength $unknown] registers cannot be stitched"
}
foreach item $left_out {
  puts "scan_chains: left out [join $item {: }]"
}
puts "scan_chains: left out $spare_flops spare flops"

# A chain ends on a flop whose D a functional reset holds at a constant, so
# scan_out is known after the reset. The registers take the reset
# synchronously from the latch of each reset synchronizer (u_latch), so the
# nets that each latch holds at a constant while its reset is low (test_mode
# low) are found by evaluating the cells' functions forward from the latch and
# the test_mode port, whose buffers carry its low level too. That rules out
# the reset synchronizers, whose reset is the raw port (buffered or not) and
# whose first stage may feed only its second, and flops that already drive a
# port.
proc scan_chains::cell_value {inst known} {
  set values {}
  set unknown {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $known [$net getName]]} {
      dict set values $name [dict get $known [$net getName]]
    } else {
      lappend unknown $name
    }
  }
  set output [output_of $inst]
  set port [[sta::find_liberty_cell [[$inst getMaster] getName]] find_liberty_port [[$output getMTerm] getName]]
  set function [$port function]
  if {$function eq ""} {
    return x
  }
  regsub -all {\*} $function {\&\&} function
  regsub -all {\+} $function {||} function
  set result ""
  for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
    set assignment $values
    set bit 0
    foreach name $unknown {
      dict set assignment $name [expr {($code >> $bit) & 1}]
      incr bit
    }
    set text [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {[dict get $assignment \1]}]
    set value [expr [subst $text] ? 1 : 0]
    if {$result eq ""} {
      set result $value
    } elseif {$value != $result} {
      return x
    }
  }
  return $result
}

proc scan_chains::reset_held {} {
  variable reset_held
  if {[info exists reset_held]} {
    return $reset_held
  }
  set reset_held {}
  set test_net [[[ord::get_db_block] findBTerm test_mode] getNet]
  foreach latch [[ord::get_db_block] getInsts] {
    if {![regexp {^u_(core|config)_reset\.u_latch$} [$latch getName]]} {
      continue
    }
    set known [dict create [$test_net getName] 0 [[[$latch findITerm Q] getNet] getName] 0]
    set queue [list [[$latch findITerm Q] getNet] $test_net]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {![$iterm isInputSignal] || $cell eq "NULL" || [output_of $inst] eq "NULL"
            || [regexp {^sg13g2_(s?df|dl|slgcp)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[output_of $inst] getNet]
        if {$output eq "NULL" || [dict exists $known [$output getName]]} {
          continue
        }
        set value [cell_value $inst $known]
        if {$value ne "x"} {
          dict set known [$output getName] $value
          lappend queue $output
        }
      }
    }
    dict for {name value} $known {
      dict set reset_held $name $value
    }
  }
  return $reset_held
}

proc scan_chains::may_end {inst} {
  set output_net [[$inst findITerm Q] getNet]
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {($output_net ne "NULL" && [llength [$output_net getBTerms]] > 0)
      || ($reset_net ne "NULL" && [from_port $reset_net])} {
    return 0
  }
  set data_net [[$inst findITerm D] getNet]
  return [expr {$data_net ne "NULL" && [dict exists [reset_held] [$data_net getName]]}]
}

# Takes the flop that may end a chain nearest to the point x y out of the
# {inst x y} items in the caller's variable.
proc scan_chains::take_end {items_name x y} {
  upvar 1 $items_name items
  set best -1
  set best_distance 0
  set index 0
  foreach item $items {
    lassign $item inst item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {($best < 0 || $distance < $best_distance) && [may_end $inst]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 852 "scan_chains: no flop may end a chain"
  }
  set item [lindex $items $best]
  set items [lreplace $items $best $best]
  return $item
}

proc scan_chains::hop {xs ys a b} {
  return [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
}

# whether an edge of the tour from a position in first..last is locked
proc scan_chains::locked {keep place first last} {
  foreach id $keep {
    set position [lindex $place $id]
    if {$position >= $first && $position <= $last} {
      return 1
    }
  }
  return 0
}

proc scan_chains::reverse {tour_name place_name first last} {
  upvar 1 $tour_name tour $place_name place
  set tour [lreplace $tour $first $last {*}[lreverse [lrange $tour $first $last]]]
  for {set position $first} {$position <= $last} {incr position} {
    lset place [lindex $tour $position] $position
  }
}

# Shortens an ordered list of {inst x y} items by 2-opt moves (a stretch
# reversed) and Or-opt moves (one to six items moved elsewhere, either way
# round), each tried only towards the 24 nearest items, until no move saves
# wire. The first and last items stay in place, and the item after each
# locked instance stays after it.
proc scan_chains::shorten {items locked} {
  set count [llength $items]
  set last [expr {$count - 1}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set ids {}
  set keep {}
  for {set id 0} {$id < $count} {incr id} {
    lappend ids $id
    if {[lindex $items $id 0] in $locked} {
      lappend keep $id
    }
  }
  set tour $ids
  set place $ids

  # nearest items
  set near {}
  foreach a $ids {
    set x [lindex $xs $a]
    set y [lindex $ys $a]
    set by_distance [lsort -integer -index 0 [lmap b $ids {
      list [expr {abs([lindex $xs $b] - $x) + abs([lindex $ys $b] - $y)}] $b
    }]]
    set nearest {}
    foreach pair $by_distance {
      set b [lindex $pair 1]
      if {$b != $a} {
        lappend nearest $b
        if {[llength $nearest] == 24} {
          break
        }
      }
    }
    lappend near $nearest
  }

  while {1} {
    set moves 0

    # 2-opt: a and c become neighbours, and so do the items after them or
    # the items before them
    foreach a $ids {
      foreach c [lindex $near $a] {
        set i [expr {min([lindex $place $a], [lindex $place $c])}]
        set j [expr {max([lindex $place $a], [lindex $place $c])}]
        if {$i + 1 >= $j} {
          continue
        }
        set ti [lindex $tour $i]
        set tj [lindex $tour $j]
        if {$j < $last} {
          set after_i [lindex $tour [expr {$i + 1}]]
          set after_j [lindex $tour [expr {$j + 1}]]
          set gain [expr {[hop $xs $ys $ti $after_i] + [hop $xs $ys $tj $after_j]
                          - [hop $xs $ys $ti $tj] - [hop $xs $ys $after_i $after_j]}]
          if {$gain > 0 && ![locked $keep $place $i $j]} {
            reverse tour place [expr {$i + 1}] $j
            incr moves
            continue
          }
        }
        if {$i > 0} {
          set before_i [lindex $tour [expr {$i - 1}]]
          set before_j [lindex $tour [expr {$j - 1}]]
          set gain [expr {[hop $xs $ys $before_i $ti] + [hop $xs $ys $before_j $tj]
                          - [hop $xs $ys $ti $tj] - [hop $xs $ys $before_i $before_j]}]
          if {$gain > 0 && ![locked $keep $place [expr {$i - 1}] [expr {$j - 1}]]} {
            reverse tour place $i [expr {$j - 1}]
            incr moves
          }
        }
      }
    }

    # Or-opt: the stretch from position i to e goes between the items at u
    # and u + 1, one of its ends beside a near item
    foreach length {1 2 3 4 5 6} {
      foreach s $ids {
        set i [lindex $place $s]
        set e [expr {$i + $length - 1}]
        if {$i < 1 || $e >= $last || [locked $keep $place [expr {$i - 1}] $e]} {
          continue
        }
        set before [lindex $tour [expr {$i - 1}]]
        set after [lindex $tour [expr {$e + 1}]]
        set saved [expr {[hop $xs $ys $before $s] + [hop $xs $ys [lindex $tour $e] $after]
                         - [hop $xs $ys $before $after]}]
        if {$saved <= 0} {
          continue
        }
        set best 0
        foreach end [lsort -unique [list $i $e]] {
          set other [expr {$i + $e - $end}]
          foreach c [lindex $near [lindex $tour $end]] {
            set k [lindex $place $c]
            foreach u [list $k [expr {$k - 1}]] {
              if {$u < 0 || $u >= $last || ($u >= $i - 1 && $u <= $e) || [locked $keep $place $u $u]} {
                continue
              }
              if {$u == $k} {
                set first $end
                set second $other
              } else {
                set first $other
                set second $end
              }
              set left [lindex $tour $u]
              set right [lindex $tour [expr {$u + 1}]]
              set gain [expr {$saved - [hop $xs $ys $left [lindex $tour $first]]
                              - [hop $xs $ys [lindex $tour $second] $right] + [hop $xs $ys $left $right]}]
              if {$gain > $best} {
                set best $gain
                set move [list $u $first]
              }
            }
          }
        }
        if {$best > 0} {
          lassign $move u first
          set stretch [lrange $tour $i $e]
          if {$first != $i} {
            set stretch [lreverse $stretch]
          }
          set tour [lreplace $tour $i $e]
          set at [expr {$u < $i ? $u + 1 : $u + 1 - $length}]
          set tour [linsert $tour $at {*}$stretch]
          for {set position [expr {min($i, $u)}]} {$position <= min($last, max($e, $u + 1))} {incr position} {
            lset place [lindex $tour $position] $position
          }
          incr moves
        }
      }
    }
    if {$moves == 0} {
      break
    }
  }
  return [lmap id $tour {lindex $items $id}]
}

# Orders {inst x y} items from the first of them, each time on to the nearest
# item not yet taken.
proc scan_chains::nearest_path {items} {
  set path [list [lindex $items 0]]
  set rest [lrange $items 1 end]
  while {[llength $rest] > 0} {
    lassign [lindex $path end] inst x y
    set best 0
    set best_distance -1
    set index 0
    foreach item $rest {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend path [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  return $path
}

# Splits {inst x y} items by x into strips of equal count. Each strip starts
# where its serpentine starts, goes on to the nearest flop each time, and is
# ended by the nearest flop that may end it to the strip's south-east corner,
# where its serpentine ends. The ends are taken out first, so lengths differ
# by one at most.
proc scan_chains::strips {items count} {
  set items [lsort -integer -index 1 $items]
  set ends {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $items] / $count}]
    set last [expr {($strip + 1) * [llength $items] / $count - 1}]
    set members [lrange $items $first $last]
    set east [tcl::mathfunc::max {*}[lmap item $members {lindex $item 1}]]
    set south [tcl::mathfunc::min {*}[lmap item $members {lindex $item 2}]]
    lappend ends [take_end items $east $south]
  }
  set chains {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $items] / $count}]
    set last [expr {($strip + 1) * [llength $items] / $count - 1}]
    set members [lrange $items $first $last]
    set start [lsearch -exact $members [lindex [serpentine $members] 0]]
    set order [nearest_path [list [lindex $members $start] {*}[lreplace $members $start $start]]]
    lappend order [lindex $ends $strip]
    lappend chains [lmap item $order {lindex $item 0}]
  }
  return $chains
}

# chains 0 to 6 hold the clk flops in vertical strips, chain 7 the cfg_clk
# flops
set cfg_chain 7
set chains {}
set chain 0
foreach order [scan_chains::strips [dict get $domains clk] [expr {$chain_count - 1}]] {
  dict set chains $chain $order
  incr chain
}
dict set chains $cfg_chain [lindex [scan_chains::strips [dict get $domains cfg_clk] 1] 0]

# Each reset synchronizer stage that feeds the next stage (both reset straight
# from a port) is placed just before it in the chain, so its output reaches
# the next stage alone in every mode. It trades places with the flop that
# stood there, which keeps the chains' lengths and ends.
proc scan_chains::position {chains inst} {
  dict for {chain order} $chains {
    set index [lsearch -exact $order $inst]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  utl::error FLW 855 "scan_chains: [$inst getName] is in no chain"
}

proc scan_chains::swap {chains_name first second} {
  upvar 1 $chains_name chains
  lassign $first first_chain first_index
  lassign $second second_chain second_index
  set first_inst [lindex [dict get $chains $first_chain] $first_index]
  set second_inst [lindex [dict get $chains $second_chain] $second_index]
  dict set chains $first_chain [lreplace [dict get $chains $first_chain] $first_index $first_index $second_inst]
  dict set chains $second_chain [lreplace [dict get $chains $second_chain] $second_index $second_index $first_inst]
}

set synchronizers {}
dict for {chain order} $chains {
  foreach inst $order {
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$reset_net ne "NULL" && [scan_chains::from_port $reset_net]} {
      lappend synchronizers $inst
    }
  }
}
set pairs {}
foreach stage $synchronizers {
  set output_net [[$stage findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    set next [$iterm getInst]
    if {[$iterm getMTerm] eq [[$next getMaster] findMTerm D] && $next in $synchronizers} {
      lappend pairs [list $stage $next]
    }
  }
}

# a move can part an earlier pair in a longer synchronizer, hence the passes
for {set pass 0} {$pass < 10} {incr pass} {
  set moved 0
  foreach pair $pairs {
    lassign $pair stage next
    lassign [scan_chains::position $chains $next] next_chain next_index
    if {$next_index == 0} {
      scan_chains::swap chains [list $next_chain 0] [list $next_chain 1]
      set next_index 1
    }
    set target [list $next_chain [expr {$next_index - 1}]]
    set current [scan_chains::position $chains $stage]
    if {$current ne $target} {
      scan_chains::swap chains $current $target
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

# shorter order within each chain, with its ends and synchronizer pairs kept
set stages [lmap pair $pairs {lindex $pair 0}]
dict for {chain order} $chains {
  set items [lmap inst $order {list $inst {*}[$inst getLocation]}]
  dict set chains $chain [lmap item [scan_chains::shorten $items $stages] {lindex $item 0}]
}

foreach pair $pairs {
  lassign $pair stage next
  lassign [scan_chains::position $chains $stage] chain index
  if {[lindex [dict get $chains $chain] [expr {$index + 1}]] ne $next} {
    utl::error FLW 856 "scan_chains: [$stage getName] could not be placed before [$next getName]"
  }
  puts "scan_chains: [$stage getName] stands before [$next getName] in chain $chain"
}

# stitch
# The chain report is written only on the detailed placement, where the
# order is final.
if {$restitch} {
  set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $report "chain\tclock\tlength\tfirst\tlast\tpath_um"
}
set stitched 0
set total 0
dict for {chain order} $chains {
  if {$restitch} {
    set previous [dict get $heads $chain]
  } else {
    set previous [[dict get $ports scan_in $chain] getNet]
  }
  set path 0
  set last_location {}
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    if {!$restitch} {
      [$inst findITerm SCE] connect $scan_enable
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set name "scan_q_$stitched"
      while {[$block findNet $name] ne "NULL"} {
        append name _
      }
      set previous [odb::dbNet_create $block $name]
      $output connect $previous
    }
    lassign [$inst getLocation] x y
    if {$last_location ne ""} {
      set path [expr {$path + abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])}]
    }
    set last_location [list $x $y]
    incr stitched
  }
  set total [expr {$total + $path}]

  if {$restitch} {
    [dict get $tails $chain] connect $previous
  } else {
    # scan_out leaves its tie cell for the chain's last flop
    set port [dict get $ports scan_out $chain]
    set tie_net [$port getNet]
    set tie ""
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      foreach pin [$tie getITerms] {
        if {[$pin isInputSignal]} {
          set tie ""
        }
      }
    }
    if {$tie eq ""} {
      utl::error FLW 853 "scan_chains: scan_out\[$chain\] is not driven by a tie cell alone"
    }
    $port disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    $port connect $previous
  }

  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "clk"}]
  set first [[lindex $order 0] getName]
  set last [[lindex $order end] getName]
  set path_um [format %.0f [ord::dbu_to_microns $path]]
  if {$restitch} {
    puts $report "$chain\t$clock\t[llength $order]\t$first\t$last\t$path_um"
  }
  puts "scan_chains: chain $chain ($clock) [llength $order] flops, $path_um um, $first to $last"
}
if {$restitch} {
  close $report
}
puts [format "scan_chains: %.0f um between flops in all chains" [ord::dbu_to_microns $total]]

# repeaters left without a load
# Buffers that repair put between two flops of the first stitch drive nothing
# once the chains are stitched again, so they are removed with their nets.
set removed 0
while {[llength $touched] > 0} {
  set touched [lassign $touched name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    continue
  }
  set driver [scan_chains::driver_of $net]
  if {$driver ne "NULL" && [scan_chains::is_repeater [$driver getInst]]} {
    set inst [$driver getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend touched [[$pin getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
if {$restitch} {
  puts "scan_chains: $removed repeaters of the first stitch removed"
}

# every scan flop must now sit in exactly one chain
set open 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  set scan_select [$inst findITerm SCE]
  if {[scan_chains::is_spare $inst]} {
    continue
  }
  if {$scan_data ne "NULL" && ([$scan_data getNet] eq "NULL" || [$scan_select getNet] eq "NULL")} {
    puts "scan_chains: [$inst getName] left unstitched"
    incr open
  }
}
set distinct [llength [lsort -unique [concat {*}[dict values $chains]]]]
if {$open > 0 || $distinct != $stitched} {
  utl::error FLW 854 "scan_chains: $open scan flops left unstitched"
}
puts "scan_chains: $stitched flops in $chain_count chains"

# supply pins of the cells that placement and repair added
source [file join [file dirname [info script]] supplies.tcl]
