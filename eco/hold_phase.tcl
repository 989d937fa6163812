source $::env(SCRIPTS_DIR)/load.tcl
set start ../[file tail $::env(ECO_START)]
load_design $start/6_final.odb $start/6_final.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set max_loads 8
set eco_dir [file dirname [file normalize [info script]]]

# timing as sign-off does it
# Each mode is timed in a session of its own, on a database file, with the
# constraints of the mode and parasitics extracted as sign-off extracts them
# (timing.tcl). A slack may differ from sign-off's by 2% of the mode's
# shortest period.
set tolerance {func 0.2 shift 0.8}

proc measure {design label} {
  set figures {}
  foreach mode {func shift} {
    set output [exec env ECO_TIMING_MODE=$mode ECO_TIMING_DESIGN=$design ECO_TIMING_SDC=$::start/3_place.sdc \
      ECO_TIMING_LABEL=$label $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::eco_dir/timing_session.tcl 2>@ stderr]
    foreach line [split $output \n] {
      if {[regexp {^eco_timing: \S+ \S+ (\S+) setup (\S+) ns hold (\S+) ns} $line -> corner setup hold]} {
        dict set figures $mode $corner [dict create setup $setup hold $hold]
        puts "hold_phase: $line"
      } elseif {[regexp {^eco_electrical: \S+ \S+ slew (\d+) capacitance (\d+) fanout (\d+)} $line -> slew capacitance fanout]} {
        dict set figures $mode electrical [dict create slew $slew capacitance $capacitance fanout $fanout]
        puts "hold_phase: $line"
      }
    }
    if {![dict exists $figures $mode electrical]} {
      error "hold_phase: the $mode timing session of $label printed no figures"
    }
  }
  return $figures
}

proc release_slack {path} {
  set figures {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line \t] check mode corner slack
    dict set figures $mode $corner $check $slack
  }
  close $channel
  return $figures
}

set signoff [release_slack $::env(ECO_RELEASE_SLACK)]
set before [measure $start/6_final.odb start]
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      set own [dict get $before $mode $corner $check]
      set theirs [dict get $signoff $mode $corner $check]
      puts [format "hold_phase: release 1.0 %s %s %s slack %.3f ns, sign-off %.3f ns" $mode $corner $check $own $theirs]
      if {abs($own - $theirs) > [dict get $tolerance $mode]} {
        error "hold_phase: the start database does not time as sign-off does ($mode $corner $check)"
      }
    }
  }
}

# release 1.0 objects
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "hold_phase: no instance $name in release 1.0"
  }
  return $found
}

# A register goes by its RTL name. Synthesis appends the kind of flop, such
# as $_DFF_P_ or $_SDFF_PN0_, which follows from the logic around it.
set registers {}
foreach cell [$block getInsts] {
  set name [$cell getName]
  set cut [string first {$_} $name]
  if {$cut > 0 && [[$cell getMaster] isSequential]} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $name
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "hold_phase: no register $name in release 1.0"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "hold_phase: $inst_name/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# An input port's signal is taken after its input buffer, or after the delay
# cell that hold repair put in its place.
proc port_signal {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  error "hold_phase: port $name has no input buffer"
}

# A net with a free load slot: the given one, the nearest net that buffers
# the same signal below it, or the nearest one of the same buffer tree, which
# is searched from the given net's parent buffer upward. A clock pin takes
# only a leaf net, which drives registers, so that its arrival stays that of
# its neighbours.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_nets $output]
      }
    }
  }
  return $found
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

proc nearest_with_room {nets near leaf_only} {
  set best "NULL"
  set best_distance 0
  foreach candidate $nets {
    set source [driver $candidate]
    if {$source eq "NULL" || [loads $candidate] >= $::max_loads || ($leaf_only && ![is_leaf $candidate])} {
      continue
    }
    set distance [distance [$source getInst] $near]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc with_room {net near leaf_only} {
  if {[loads $net] < $::max_loads} {
    return $net
  }
  if {!$leaf_only} {
    set found [nearest_with_room [tree_nets $net] $near 0]
    if {$found ne "NULL"} {
      return $found
    }
  }
  set top $net
  for {set level 0} {$level < 4} {incr level} {
    set source [driver $top]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      break
    }
    set top [[[$source getInst] findITerm A] getNet]
    set found [nearest_with_room [tree_nets $top] $near $leaf_only]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "hold_phase: no net that carries [$net getName] has a free load slot"
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# edits
# Every net that gains or loses a pin is listed, and loses its wires before
# routing. New nets never share a name with an instance, since a SPEF reader
# takes NAME:N for a pin of instance NAME.
set added {}
set touched {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc new_cell {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && [driver $net] ne "NULL"} {
      set net [with_room $net [[driver $net] getInst] 0]
    }
    $iterm connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc move_pin {inst_name pin net} {
  set iterm [[inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A new flop hangs on the clock leaf of a release 1.0 flop of the same stage
# (its partner) and on the scan enable net beside it, with a tie cell of its
# own on RESET_B as every flop of release 1.0 has.
set new_flops {}
proc new_flop {name q_net d_net partner} {
  set clock [with_room [pin_net $partner CLK] [inst $partner] 1]
  set enable [with_room [pin_net $partner SCE] [inst $partner] 0]
  set tie [new_net "${name}_tie_net"]
  new_cell sg13g2_tiehi "${name}_tie" [dict create L_HI $tie]
  set flop [new_cell sg13g2_sdfrbpq_1 $name [dict create CLK $clock D $d_net Q $q_net RESET_B $tie SCE $enable]]
  lappend ::new_flops [list $flop $partner]
  return $flop
}

# The global router follows every edit from here on, so that new and
# changed nets get routing guides.
global_route -start_incremental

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
puts "hold_phase: [llength $added] cells added"

# scan
# Each new flop enters the scan path just ahead of a flop of its clock near
# it: a cfg_clk flop in chain 7, a clk flop in one of chains 0 to 6. Those
# must stay within one flop of each other, so the nearest flop whose chain is
# not yet longer than the shortest is taken.
proc scan_next {net} {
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
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

proc walk_chains {} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set order {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        error "hold_phase: chain $chain branches or breaks after [llength $order] flops"
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        break
      }
      lappend order $target
      set net [[$target findITerm Q] getNet]
    }
    dict set chains $chain $order
  }
  return $chains
}

set chains [walk_chains]
set chain_of {}
set lengths {}
dict for {chain order} $chains {
  dict set lengths $chain [llength $order]
  foreach flop $order {
    dict set chain_of [$flop getName] $chain
  }
}

proc shortest_clk_chain {} {
  set shortest {}
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend shortest [dict get $::lengths $chain]
  }
  return [tcl::mathfunc::min {*}$shortest]
}

foreach entry $new_flops {
  lassign $entry flop partner
  set domain [expr {[string match u_regs.* [$flop getName]] ? "cfg" : "clk"}]
  set candidates {}
  dict for {name chain} $chain_of {
    if {($domain eq "cfg") == ($chain == 7)} {
      lappend candidates [list [distance [inst $name] [inst $partner]] [inst $name]]
    }
  }
  set target "NULL"
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set chain [dict get $chain_of [$other getName]]
    if {$chain == 7 || [dict get $lengths $chain] <= [shortest_clk_chain]} {
      set target $other
      break
    }
  }
  if {$target eq "NULL"} {
    error "hold_phase: no chain can take [$flop getName]"
  }
  set chain [dict get $chain_of [$target getName]]
  set scan_in [[$target findITerm SCD] getNet]
  [$flop findITerm SCD] connect $scan_in
  touch $scan_in
  move_pin [$target getName] SCD [[$flop findITerm Q] getNet]
  dict incr lengths $chain
  dict set chain_of [$flop getName] $chain
  puts "hold_phase: [$flop getName] enters chain $chain ahead of [$target getName]"
}

# placement
# New cells go into runs of fill cells near the cells that they connect to.
# Fill cells under a new cell are removed, and the rest of a cut fill cell is
# filled again. No other cell of release 1.0 moves.
set site [ord::microns_to_dbu 0.48]
set fill_widths {8 4 2 1}
set fill_masters {}
foreach width $fill_widths {
  dict set fill_masters [expr {$width * $site}] [$db findMaster sg13g2_fill_$width]
}

set rows {}
foreach cell [$block getInsts] {
  if {[string match sg13g2_fill_* [[$cell getMaster] getName]]} {
    lassign [$cell getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$cell getMaster] getWidth]}] $cell]
  }
}
dict for {y fills} $rows {
  dict set rows $y [lsort -integer -index 0 $fills]
}
set removed_fills {}
set fill_count 0

proc target_of {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst isPlaced] && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "hold_phase: [$cell getName] has no placed neighbour"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# the fill run nearest to a point that can take a width
proc free_site {tx ty width} {
  set best {}
  set window [ord::microns_to_dbu 60]
  dict for {y fills} $::rows {
    if {abs($y - $ty) > $window} {
      continue
    }
    set start ""
    set end ""
    foreach fill [concat $fills [list {-1 -1 NULL}]] {
      lassign $fill x x_end
      if {$start ne "" && $x == $end} {
        set end $x_end
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set left [expr {$tx - $width / 2}]
        set left [expr {$start + (($left - $start) / $::site) * $::site}]
        set left [expr {max($start, min($left, $end - $width))}]
        set cost [expr {abs($left + $width / 2 - $tx) + abs($y - $ty)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $y]
        }
      }
      set start $x
      set end $x_end
    }
  }
  if {$best eq ""} {
    error "hold_phase: no free sites within 60 um of $tx $ty"
  }
  return [lrange $best 1 2]
}

proc refill {from to y orient} {
  while {$from < $to} {
    foreach width $::fill_widths {
      set length [expr {$width * $::site}]
      if {$from + $length <= $to} {
        break
      }
    }
    set fill [odb::dbInst_create $::block [dict get $::fill_masters $length] "eco_fill_[incr ::fill_count]"]
    $fill setOrient $orient
    $fill setLocation $from $y
    $fill setPlacementStatus PLACED
    dict lappend ::rows $y [list $from [expr {$from + $length}] $fill]
    set from [expr {$from + $length}]
  }
}

proc place_cell {cell target} {
  lassign $target tx ty
  set width [[$cell getMaster] getWidth]
  lassign [free_site $tx $ty $width] x y
  set kept {}
  set orient R0
  foreach fill [dict get $::rows $y] {
    lassign $fill fill_x fill_end inst
    if {$fill_end <= $x || $fill_x >= $x + $width} {
      lappend kept $fill
      continue
    }
    set orient [$inst getOrient]
    lappend ::removed_fills [$inst getName]
    odb::dbInst_destroy $inst
    dict set ::rows $y $kept
    refill $fill_x $x $y $orient
    refill [expr {$x + $width}] $fill_end $y $orient
    set kept [dict get $::rows $y]
  }
  dict set ::rows $y [lsort -integer -index 0 $kept]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [format "%.1f" [ord::dbu_to_microns [expr {abs($x - $tx) + abs($y - $ty)}]]]
}

# Flops go first, beside their partners. The other cells follow from the
# output end back, so that a gate that drives new cells is placed among them.
set order {}
foreach cell $added {
  if {[[$cell getMaster] isSequential]} {
    lappend order $cell
  }
}
foreach cell [lreverse $added] {
  if {![[$cell getMaster] isSequential]} {
    lappend order $cell
  }
}
set partners {}
foreach entry $new_flops {
  lassign $entry flop partner
  dict set partners [$flop getName] [[inst $partner] getLocation]
}
set offsets {}
foreach cell $order {
  if {[dict exists $partners [$cell getName]]} {
    dict set offsets [$cell getName] [place_cell $cell [dict get $partners [$cell getName]]]
  } else {
    dict set offsets [$cell getName] [place_cell $cell [target_of $cell]]
  }
}
puts "hold_phase: [llength $removed_fills] fill cells removed, $fill_count added"
global_connect
check_placement -verbose

# routing
# Only the listed nets lose their wires. The detailed router keeps the rest
# unless a new cell or wire is in its way.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set nets_file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
puts "hold_phase: [dict size $touched] nets routed again"
global_route -end_incremental

source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb

# antennas
# The stock repair legalizes its diodes among the fill cells and fails, and
# its jumpers did not clear the long scan nets to far chains. A diode goes
# beside each failing pin instead, in place of fill like the other new cells,
# and only the failing nets are routed again.
proc antenna_violations {report} {
  set found {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set found "$inst/$pin" [list $net $inst]
    }
  }
  close $channel
  return [dict values $found]
}

set round 0
set diodes 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$round.log]} {
  if {[incr round] > 2} {
    error "hold_phase: antenna violations remain after two rounds of diodes"
  }
  global_route -start_incremental
  foreach violation [antenna_violations $::env(REPORTS_DIR)/6_eco_antennas_[expr {$round - 1}].log] {
    lassign $violation net_name inst_name
    set net [$block findNet $net_name]
    set diode [new_cell sg13g2_antennanp "eco_antenna_[incr diodes]" [dict create A $net]]
    dict set offsets [$diode getName] [place_cell $diode [[inst $inst_name] getLocation]]
    odb::dbWire_destroy [$net getWire]
    puts "hold_phase: diode [$diode getName] on $net_name at $inst_name"
  }
  global_route -end_incremental
  global_connect
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]} {
  error "hold_phase: antenna violations remain after $round rounds of repair"
}
if {![design_is_routed]} {
  error "hold_phase: unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 5_route.sdc} {
  file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/$name
}
foreach name {slice_sites.tsv trace_sites.tsv} {
  file copy -force $::env(ECO_START)/$name $::env(RESULTS_DIR)/$name
}

# cells added, with their distance from the place that they were meant for
set report [open $::env(RESULTS_DIR)/eco_cells.tsv w]
puts $report "cell\tmaster\tx_um\ty_um\tfrom_target_um"
foreach cell $added {
  lassign [$cell getLocation] x y
  set offset [expr {[dict exists $offsets [$cell getName]] ? [dict get $offsets [$cell getName]] : ""}]
  puts $report [format "%s\t%s\t%.2f\t%.2f\t%s" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $offset]
}
close $report

# scan chain report of the ECO layout
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tfirst\tlast\tpath_um"
dict for {chain order} [walk_chains] {
  set path 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    incr path [distance [lindex $order [expr {$index - 1}]] [lindex $order $index]]
  }
  set clock [expr {$chain == 7 ? "cfg_clk" : "clk"}]
  puts $report [format "%d\t%s\t%d\t%s\t%s\t%.0f" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] [ord::dbu_to_microns $path]]
}
close $report

# the ECO layout as sign-off times it
# The ECO adds no repair of its own, so it must leave every slack positive
# and add no slew, capacitance or fanout violation.
set after [measure 6_1_fill.odb end]
set failures 0
set report [open $::env(RESULTS_DIR)/eco_timing.tsv w]
puts $report "mode\tcorner\tcheck\tsignoff_ns\tbefore_ns\tafter_ns"
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      set slack [dict get $after $mode $corner $check]
      puts [format "hold_phase: %s %s %s slack %.3f ns before, %.3f ns after" $mode $corner $check \
        [dict get $before $mode $corner $check] $slack]
      puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $mode $corner $check \
        [dict get $signoff $mode $corner $check] [dict get $before $mode $corner $check] $slack]
      if {$slack < 0} {
        incr failures
      }
    }
  }
  foreach limit {slew capacitance fanout} {
    set count [dict get $after $mode electrical $limit]
    set start_count [dict get $before $mode electrical $limit]
    puts "hold_phase: $mode $limit violations $start_count before, $count after"
    incr failures [expr {max(0, $count - $start_count)}]
  }
}
close $report
if {$failures > 0} {
  error "hold_phase: $failures timing or electrical failures on the ECO layout"
}
