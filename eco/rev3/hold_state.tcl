source $::env(ECO_BEGIN)

# state write enables
# Each bank's write enable register takes write_here, which synthesis forms
# in one gate and passes through buffers and inverters. That gate's output
# also feeds the bank's enable and address select, so a held-word term added
# right after it clears all three, as the RTL does.
set hold_14 [pin_net [register {u_backend.hold_14_q}] Q]
set fade_14 [pin_net [register {u_backend.fade_14_q}] Q]

foreach bank {0 1} {
  set net [pin_net [register "u_backend.g_state\\\[$bank\\\].write_q"] D]
  set inverted 0
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "eco: the write enable of bank $bank has no driver"
    }
    set master [[[$source getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[[$source getInst] findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[[$source getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }

  # The gate's output must reach only this bank's write enable, enable and
  # address registers.
  foreach sink [cone_sinks $net] {
    set plain [string map {\\ ""} $sink]
    if {![regexp {^u_backend\.g_state\[(\d)\]\.(write_q|enable_q|address_q\[\d+\])\$\S+/D$} $plain -> found]
        || $found != $bank} {
      error "eco: the write enable gate of bank $bank also drives $sink"
    }
  }
  puts "eco: bank $bank write enable formed by [[$source getInst] getName] ($master), inverted $inverted"

  set raw [new_net "eco_net_write_slot_$bank"]
  $source disconnect
  $source connect $raw
  touch $net
  if {$inverted} {
    # the net is the inverse of write_here: set it for a held word
    new_cell sg13g2_a21o_1 "eco_write_skip_$bank" [dict create A1 $hold_14 A2 $fade_14 B1 $raw X $net]
  } else {
    set keep [new_net "eco_net_write_keep_$bank"]
    new_cell sg13g2_and2_1 "eco_write_keep_$bank" [dict create A $hold_14 B $fade_14 X $keep]
    new_cell sg13g2_nor2b_1 "eco_write_skip_$bank" [dict create A $keep B_N $raw Y $net]
  }
}

# INFO revision
# Revision 2 cleared read data bit 16 for a read of INFO with one gate ahead
# of the register. Revision 3 sets both bits 16 and 17, so bit 16 takes its
# revision 1 value again and the gate is removed.
set register_16 [register {u_regs.rdata_q\[16\]}]
set clear_16 [driver [pin_net $register_16 D]]
set clear_cell [$clear_16 getInst]
if {[[$clear_cell getMaster] getName] ne "sg13g2_nor2b_1"} {
  error "eco: read data bit 16 is not cleared by a gate of revision 2"
}
set original [[$clear_cell findITerm B_N] getNet]
set info_read [[$clear_cell findITerm A] getNet]
set set_17 [driver [pin_net [register {u_regs.rdata_q\[17\]}] D]]
if {[[[$set_17 getInst] findITerm B] getNet] ne $info_read} {
  error "eco: bits 16 and 17 do not share the INFO read term"
}
move_pin $register_16 D $original
set cleared [$clear_16 getNet]
dict unset touched [$cleared getName]
touch $original
touch $info_read
puts "eco: removed [$clear_cell getName] ([[$clear_cell getMaster] getName])"
odb::dbInst_destroy $clear_cell
odb::dbNet_destroy $cleared

source $::env(ECO_FINISH)
