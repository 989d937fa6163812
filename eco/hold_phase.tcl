source $::env(ECO_BEGIN)

# HOLD register
# HOLD is bit 8 of K and shares its gated clock. The threshold register's
# bit 8 has the same next state (write data bit 8, or 0 in reset), so its D
# net serves as hold_q's.
set hold [new_net hold]
new_flop {u_regs.hold_q$_SDFF_PN0_} $hold [pin_net [register {u_regs.threshold_q\[8\]}] D] [register {u_regs.k_q\[3\]}]

# read data: K bit 8 and the INFO revision
# A read fires with read_ready_q and s_axil_arvalid high, and the new terms
# act only then, so the enable of the read data register stays as it is.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set address $bit [port_signal "s_axil_araddr\[$bit\]"]
}
set read_ready [pin_net [register {u_regs.read_ready_q}] Q]
set read_valid [port_signal s_axil_arvalid]

set upper_zero [new_net eco_net_read_upper_zero]
new_cell sg13g2_nor4_1 eco_read_upper_zero [dict create A [dict get $address 7] B [dict get $address 6] \
  C [dict get $address 2] D [dict get $address 1] Y $upper_zero]
set fire_08 [new_net eco_net_read_fire_08]
new_cell sg13g2_and4_1 eco_read_fire_08 [dict create A $upper_zero B [dict get $address 3] \
  C $read_ready D $read_valid X $fire_08]
set fire [new_net eco_net_read_fire]
new_cell sg13g2_nor2b_1 eco_read_fire [dict create A [dict get $address 0] B_N $fire_08 Y $fire]

set k_hold [new_net eco_net_read_k_hold]
new_cell sg13g2_and3_1 eco_read_k_hold [dict create A $fire B [dict get $address 4] C $hold X $k_hold]
set k_read [new_net eco_net_read_k]
new_cell sg13g2_nor2b_1 eco_read_k [dict create A [dict get $address 5] B_N $k_hold Y $k_read]
set rdata_8 [new_net eco_net_rdata_8]
new_cell sg13g2_or2_1 eco_rdata_8 [dict create A [pin_net [register {u_regs.rdata_q\[8\]}] D] B $k_read X $rdata_8]
move_pin [register {u_regs.rdata_q\[8\]}] D $rdata_8

set info_high [new_net eco_net_read_info_high]
new_cell sg13g2_and2_1 eco_read_info_high [dict create A $fire B [dict get $address 5] X $info_high]
set info_read [new_net eco_net_read_info]
new_cell sg13g2_nor2b_1 eco_read_info [dict create A [dict get $address 4] B_N $info_high Y $info_read]
set rdata_16 [new_net eco_net_rdata_16]
new_cell sg13g2_nor2b_1 eco_rdata_16 [dict create A $info_read B_N [pin_net [register {u_regs.rdata_q\[16\]}] D] Y $rdata_16]
move_pin [register {u_regs.rdata_q\[16\]}] D $rdata_16
set rdata_17 [new_net eco_net_rdata_17]
new_cell sg13g2_or2_1 eco_rdata_17 [dict create A [pin_net [register {u_regs.rdata_q\[17\]}] D] B $info_read X $rdata_17]
move_pin [register {u_regs.rdata_q\[17\]}] D $rdata_17

# settings sets
# Hold between cfg_clk and clk allows for 0.5 ns of skew between the clock
# ports, so the settings enter their sets through a delay cell, as K's do.
set hold_delayed [new_net eco_net_hold_delayed]
new_cell sg13g2_dlygate4sd3_1 eco_hold_delay [dict create A $hold X $hold_delayed]
set set0_hold [new_net u_backend.set0_hold_q]
new_flop {u_backend.set0_hold_q$_DFF_P_} $set0_hold $hold_delayed [register {u_backend.set0_k_q\[3\]}]
set set1_hold [new_net u_backend.set1_hold_q]
new_flop {u_backend.set1_hold_q$_DFF_P_} $set1_hold $hold_delayed [register {u_backend.set1_k_q\[3\]}]

# stage 6: HOLD of the word's set, never for a first dump
set hold_sel [new_net eco_net_hold_sel]
new_cell sg13g2_mux2_1 eco_hold_sel [dict create A0 $set0_hold A1 $set1_hold \
  S [pin_net [register {u_backend.set_4_q}] Q] X $hold_sel]
set hold_next [new_net eco_net_hold_6_next]
new_cell sg13g2_nor2b_1 eco_hold_6_next [dict create A [pin_net [register {u_backend.first_4_q}] Q] \
  B_N $hold_sel Y $hold_next]

# stages 6 to 14, beside the fade flag
foreach stage {6 8 10 12 14} {
  set q [new_net "u_backend.hold_${stage}_q"]
  new_flop "u_backend.hold_${stage}_q\$_DFF_P_" $q $hold_next [register "u_backend.fade_${stage}_q"]
  set hold_next $q
}

# stage 15: a held word takes the stored phase
# One select gate drives each group of eight phase bits, within the fanout
# limit.
set fade_14 [pin_net [register {u_backend.fade_14_q}] Q]
for {set group 0} {$group < 3} {incr group} {
  set keep [new_net "eco_net_keep_phase_$group"]
  new_cell sg13g2_and2_1 "eco_keep_phase_$group" [dict create A $hold_next B $fade_14 X $keep]
  for {set bit [expr {8 * $group}]} {$bit < 8 * $group + 8} {incr bit} {
    set flop [register "u_backend.word_phase_q\\\[$bit\\\]"]
    set next [new_net "eco_net_word_phase_$bit"]
    new_cell sg13g2_mux2_1 "eco_word_phase_$bit" [dict create A0 [pin_net $flop D] \
      A1 [pin_net [register "u_backend.phase_14_q\\\[$bit\\\]"] Q] S $keep X $next]
    move_pin $flop D $next
  }
}

source $::env(ECO_FINISH)
