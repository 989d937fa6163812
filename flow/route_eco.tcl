source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(DELAY_CELL_TCL)

# extracted parasitics by corner
# extract_parasitics rewrites the wires that it reads, and the detailed router
# then stops on them (DRT-1010), so the extraction runs in a session of its own.
proc extract_corners {database} {
  set ::env(ECO_EXTRACT_ODB) $database
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(ECO_EXTRACT_SCRIPT) >@ stdout 2>@ stderr
  read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_fast.spef
}

# latch inputs
# The rounds judge setup on every endpoint but the latch inputs that borrow
# (latch_inputs.tcl). On the first layout of release 3.1 the repair's
# rebuffering of the synchronizers' nets from their global routes stopped
# the stage (RSZ-0074), so those nets are kept from each round's repair,
# with the clock buffers ahead of the phase latch.
source $::env(LATCH_INPUTS_TCL)
lassign [latch_inputs_kept] latch_inputs latch_input_nets clock_data_cells
set ::latch_input_names [lmap pin $latch_inputs {get_full_name $pin}]

proc worst_slack {corner delay} {
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
                  -sort_by_slack] {
    if {[get_full_name [get_property $path endpoint]] ni $::latch_input_names} {
      return [format %.3f [get_property $path slack]]
    }
  }
  return none
}
proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "route_eco: %s %s setup %s ns, hold %s ns" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}

# trace registers fixed again
# Resizing and antenna repair leave a few trace registers PLACED, though still
# on their sites, and a legalization could then move them. The slice check
# after the final report holds them to their sites.
proc fix_trace_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_trace_pipe\.(data|valid)[12]_q} [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# rounds
# Routing the nets that a repair changed moves their wires, and in release
# 2.0 one round's +0.486 ns of setup read +0.254 ns once routed and
# extracted. So each round extracts the routed layout, repairs it and routes
# the changed nets again. Rounds end once the extracted setup at the slow
# corner reaches ECO_SETUP_TARGET, once a round falls short of the best one
# so far by less than 0.01 ns of gain, or after ECO_ROUNDS rounds. The round
# with the best extracted setup is kept, since a round can end worse than
# the one before it.
extract_corners 5_3_fillcell.odb
set round 1
set best_round 0
set best_setup ""
while {1} {
  set label [expr {$round == 1 ? "unrepaired" : "round [expr {$round - 1}]"}]
  report_corners "$label extracted"
  set setup [worst_slack slow max]
  if {$round > 1} {
    if {$best_setup eq "" || $setup > $best_setup} {
      set gain [expr {$best_setup eq "" ? 1.0 : $setup - $best_setup}]
      set best_setup $setup
      set best_round [expr {$round - 1}]
    } else {
      set gain [expr {$setup - $best_setup}]
    }
    if {$setup >= $::env(ECO_SETUP_TARGET)} {
      puts "route_eco: $label reaches the target of $::env(ECO_SETUP_TARGET) ns"
      break
    }
    if {$gain < 0.01} {
      puts [format "route_eco: %s gains %.3f ns on the best round, so the rounds end" $label $gain]
      break
    }
  }
  if {$round > $::env(ECO_ROUNDS)} {
    puts "route_eco: the rounds end after $::env(ECO_ROUNDS)"
    break
  }

  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pin_counts {}
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }
  fix_trace_registers

  remove_fillers
  global_route -start_incremental

  # A repair that stops on a tool error ends the rounds once a round has
  # been kept: on the first layout of release 3.1, round 3's repair_design
  # stopped on RSZ-0074 (a net whose global route reached one of its two
  # pins), and the best round, a routed and extracted layout, stands.
  set repair_failed [catch {
    set_dont_touch $latch_input_nets
    set_dont_touch $clock_data_cells

    # slew, capacitance and fanout on the extracted layout
    # The stock repair at global route is skipped (see config.mk), so this is
    # the first repair of the electrical limits after the clock tree.
    repair_design -verbose
    report_corners "design repaired"

    # setup on the extracted layout
    # The repair after the clock tree stops at its 0.1 ns margin, and on release
    # 2.0 left weak cells on long nets of the multiplier paths (a sg13g2_xor2_1
    # driving 68 fF took 0.75 ns). Setup is repaired here to the stage's own
    # margin, and the hold repair keeps most of it.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    report_corners "setup repaired"

    # hold repair
    # Routing the new buffers took about 0.04 ns of the margin at the fast
    # corner, so hold is repaired to 0.08 ns. Buffers go in only where setup
    # keeps the stage's margin less 0.05 ns (0.40 ns).
    repair_timing -hold -hold_margin 0.08 -setup_margin [expr {$::env(ECO_SETUP_MARGIN) - 0.05}] -verbose
    fix_trace_registers

    # delay cells off long nets
    # Here a delay cell is buffered rather than moved to its load. A move hands
    # the long wire to the cell before it, often a small gate, and the moved
    # nets keep their extracted parasitics, so the repair cannot see it: on the
    # first release 2.0 layout with moves, setup read +0.435 ns here and +0.201 ns
    # once routed, behind a sg13g2_nand2_1 that drove 116 fF.
    set buffered 0
    foreach inst [new_delay_cells $places] {
      if {[llength [delay_cell_loads $inst]] == 0 || [delay_cell_net_length $inst] <= $::env(DELAY_CELL_MOVE_UM)} {
        continue
      }
      lassign [$inst getLocation] x y
      set name [$inst getName]_load
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[delay_cell_output_net $inst] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
      incr buffered
    }
    puts "route_eco: $buffered delay cells buffered"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    unset_dont_touch $latch_input_nets
    unset_dont_touch $clock_data_cells
    detailed_placement
    check_placement -verbose
  } message]
  if {$repair_failed} {
    if {$best_round == 0} {
      error $message
    }
    puts "route_eco: the repair of round $round stopped ($message), so the rounds end"
    break
  }
  if {[delay_cell_report $places repaired $::env(DELAY_CELL_NET_UM)]} {
    error "route_eco: a new delay cell still drives a net longer than $::env(DELAY_CELL_NET_UM) um"
  }
  report_corners repaired

  # Every net on a new, moved or resized cell, or with a changed pin count,
  # loses its wires and is routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect

  # detailed route, then antenna repair until clean
  source $::env(PRE_DETAIL_ROUTE_TCL)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set antenna_round 0
  while {[check_antennas] && $antenna_round < 4} {
    repair_antennas
    global_connect
    detailed_route {*}$route_args
    incr antenna_round
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
    error "route_eco: antenna violations remain after $antenna_round rounds of repair"
  }
  if {![design_is_routed]} {
    error "route_eco: unrouted nets remain"
  }

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round$round.odb
  extract_corners 5_4_eco_round$round.odb
  incr round
}

# fill, on the best round's layout
puts "route_eco: round $best_round kept, extracted setup $best_setup ns at the slow corner"
set ::env(ECO_FILL_ODB) 5_4_eco_round$best_round.odb
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(ECO_FILL_SCRIPT) >@ stdout 2>@ stderr
