source $::env(ECO_BEGIN)

proc plain {name} {
  return [string map {\\ ""} $name]
}

# operand select
# High in the cycle before the stage 4 edge of a word whose set has HOLD and
# which is not a first dump, from the stage 2 registers, which still hold
# the word then. It also opens the stage 3 clock gate at that edge.
set hold_set_2 [new_net eco_net_hold_set_2]
new_cell sg13g2_mux2_1 eco_hold_set_2 [dict create A0 [pin_net [register {u_backend.set0_hold_q}] Q] \
  A1 [pin_net [register {u_backend.set1_hold_q}] Q] S [pin_net [register {u_backend.set_2_q}] Q] X $hold_set_2]
set hold_word_2 [new_net eco_net_hold_word_2]
new_cell sg13g2_nor2b_1 eco_hold_word_2 [dict create A [pin_net [register {u_backend.first_2_q}] Q] \
  B_N $hold_set_2 Y $hold_word_2]
set select [new_net eco_net_input_square]
new_cell sg13g2_and2_1 eco_input_square [dict create A [pin_net [register {u_backend.valid_q\[3\]}] Q] \
  B $hold_word_2 X $select]

set gate {u_backend.g_stage\[3\].u_clock_gate.u_cell}
set enable [new_net eco_net_stage_3_enable]
new_cell sg13g2_or2_1 eco_stage_3_enable [dict create A [pin_net $gate GATE] B $select X $enable]
move_pin $gate GATE $enable

# Seven multiplexers or fewer to a buffer, grouped by the place of the y
# registers of their bits within each component. The buffers are made
# first, so that the multiplexers are placed before them.
set branches {}
foreach component {i q} {
  set group {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lassign [[inst [register "u_backend.y_${component}_3_q\\\[$bit\\\]"]] getLocation] x y
    lappend group [list [expr {$y * 10000000 + $x}] $bit]
  }
  set group [lsort -integer -index 0 $group]
  for {set start 0} {$start < 20} {incr start 7} {
    set index [expr {$start / 7}]
    set branch [new_net "eco_net_input_square_${component}_$index"]
    new_cell sg13g2_buf_2 "eco_input_square_${component}_$index" [dict create A $select X $branch]
    foreach entry [lrange $group $start [expr {$start + 6}]] {
      dict set branches $component [lindex $entry 1] $branch
    }
  }
}

# operand registers
# Each operand register sits beside the y register of its bit, on the same
# stage 3 clock leaf where it has room. Flops without reset share a tie
# cell, eight each.
set ties 0
set tie_loads $max_loads
proc operand_flop {name q_net d_net partner} {
  if {$::tie_loads >= $::max_loads} {
    set ::tie_net [new_net "eco_net_operand_tie_[incr ::ties]"]
    new_cell sg13g2_tiehi "eco_operand_tie_$::ties" [dict create L_HI $::tie_net]
    set ::tie_loads 0
  }
  incr ::tie_loads
  set clock [with_room [pin_net $partner CLK] [inst $partner] 1]
  set enable [with_room [pin_net $partner SCE] [inst $partner] 0]
  set flop [new_cell sg13g2_sdfrbpq_1 $name [dict create CLK $clock D $d_net Q $q_net RESET_B $::tie_net SCE $enable]]
  lappend ::new_flops [list $flop $partner]
}

# The operand register takes every load of the y register but the scan
# input of the next flop and the stage 5 copy of y, which may sit behind
# buffers or delay cells of the old net and move to the y register itself.
proc keeps_register {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  if {[regexp {^u_backend\.y_5_q\[\d+\]\$\S+$} [plain [$inst getName]]] && [[$iterm getMTerm] getName] eq "D"} {
    return 1
  }
  if {[regexp {^sg13g2_dlygate} $master]} {
    foreach sink [[[$inst findITerm X] getNet] getITerms] {
      if {[$sink isInputSignal] && ![keeps_register $sink]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

foreach component {i q} {
  for {set bit 0} {$bit < 20} {incr bit} {
    set y_register [register "u_backend.y_${component}_3_q\\\[$bit\\\]"]
    set y_net [pin_net $y_register Q]
    set operand [new_net "u_backend.operand_${component}_q\\\[$bit\\\]"]
    set kept 0
    set kept_y 0
    foreach net [tree_nets $y_net] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set keep [keeps_register $iterm]
        if {$keep && ([string match *y_5_q* [[$iterm getInst] getName]]
            || [regexp {^sg13g2_dlygate} [[[$iterm getInst] getMaster] getName]])} {
          incr kept_y
        }
        incr kept $keep
        if {$net eq $y_net && !$keep} {
          touch $net
          $iterm disconnect
          $iterm connect $operand
        } elseif {$net ne $y_net && $keep} {
          touch $net
          touch $y_net
          $iterm disconnect
          $iterm connect $y_net
        }
      }
    }
    if {$kept_y == 0} {
      error "eco: the stage 5 copy of y_${component}_3_q\[$bit\] is not a load of its register"
    }
    foreach sink [cone_sinks $operand] {
      if {![regexp {^u_backend\.(cmul|power)_\S+\$\S+/D$} [plain $sink]]} {
        error "eco: y_${component}_3_q\[$bit\] also reaches $sink"
      }
    }

    set next [new_net "eco_net_operand_${component}_$bit"]
    new_cell sg13g2_mux2_1 "eco_operand_${component}_$bit" [dict create A0 [pin_net $y_register D] \
      A1 [pin_net [register "u_backend.x_${component}_2_q\\\[$bit\\\]"] Q] \
      S [dict get $branches $component $bit] X $next]
    operand_flop "u_backend.operand_${component}_q\\\[$bit\\\]\$_DFF_P_" $operand $next $y_register
    puts "eco: y_${component}_3_q\[$bit\] keeps $kept loads, [loads $operand] move to the operand register"
  }
}

# INFO revision
# Revision 4 reads 4 in bits 23 to 16. Bit 16 is cleared for a read of INFO
# again, bit 17 takes its revision 1 value, so the revision 2 gate that set
# it is removed, and bit 18 is set.
set register_17 [register {u_regs.rdata_q\[17\]}]
set set_17 [driver [pin_net $register_17 D]]
set set_cell [$set_17 getInst]
if {[[$set_cell getMaster] getName] ne "sg13g2_or2_1"} {
  error "eco: read data bit 17 is not set by a gate of revision 2"
}
set original_17 [[$set_cell findITerm A] getNet]
set info_read [[$set_cell findITerm B] getNet]
move_pin $register_17 D $original_17
set set_net [$set_17 getNet]
dict unset touched [$set_net getName]
touch $original_17
touch $info_read
puts "eco: removed [$set_cell getName] ([[$set_cell getMaster] getName])"
odb::dbInst_destroy $set_cell
odb::dbNet_destroy $set_net

set register_16 [register {u_regs.rdata_q\[16\]}]
set rdata_16 [new_net eco_net_info_16]
new_cell sg13g2_nor2b_1 eco_info_16 [dict create A $info_read B_N [pin_net $register_16 D] Y $rdata_16]
move_pin $register_16 D $rdata_16
set register_18 [register {u_regs.rdata_q\[18\]}]
set rdata_18 [new_net eco_net_info_18]
new_cell sg13g2_or2_1 eco_info_18 [dict create A [pin_net $register_18 D] B $info_read X $rdata_18]
move_pin $register_18 D $rdata_18

# Most chains pass far from the operand registers. The new flops of a chain
# join each other there, and the two long hops of each such chain get a
# buffer at each end, which keeps the wire off the operand nets.
set scan_join_new 1
set scan_buffer_um 100

source $::env(ECO_FINISH)
