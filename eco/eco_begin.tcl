source $::env(SCRIPTS_DIR)/load.tcl
set start ../[file tail $::env(ECO_START)]
# load_design takes paths from the results folder, of which the start's is a sibling
set place_sdc $start/3_place.sdc
if {[info exists ::env(ECO_PLACE_SDC)]} {
  set place_sdc ../[file tail [file dirname $::env(ECO_PLACE_SDC)]]/[file tail $::env(ECO_PLACE_SDC)]
}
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
    set output [exec env ECO_TIMING_MODE=$mode ECO_TIMING_DESIGN=$design ECO_TIMING_SDC=$::place_sdc \
      ECO_TIMING_LABEL=$label $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::eco_dir/timing_session.tcl 2>@ stderr]
    foreach line [split $output \n] {
      if {[regexp {^eco_timing: \S+ \S+ (\S+) setup (\S+) ns hold (\S+) ns} $line -> corner setup hold]} {
        dict set figures $mode $corner [dict create setup $setup hold $hold]
        puts "eco: $line"
      } elseif {[regexp {^eco_electrical: \S+ \S+ slew (\d+) capacitance (\d+) fanout (\d+)} $line -> slew capacitance fanout]} {
        dict set figures $mode electrical [dict create slew $slew capacitance $capacitance fanout $fanout]
        puts "eco: $line"
      }
    }
    if {![dict exists $figures $mode electrical]} {
      error "eco: the $mode timing session of $label printed no figures"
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
      puts [format "eco: start %s %s %s slack %.3f ns, sign-off %.3f ns" $mode $corner $check $own $theirs]
      if {abs($own - $theirs) > [dict get $tolerance $mode]} {
        error "eco: the start database does not time as sign-off does ($mode $corner $check)"
      }
    }
  }
}

# objects of the start database
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name in the start database"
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
    error "eco: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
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
  error "eco: port $name has no input buffer"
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
  error "eco: no net that carries [$net getName] has a free load slot"
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# the forward cone of a net up to registers and macros
proc cone_sinks {net} {
  set sinks {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend sinks "port [$bterm getName]"
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $sinks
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

# A new flop hangs on the clock leaf of an existing flop of the same stage
# (its partner) and on the scan enable net beside it, with a tie cell of its
# own on RESET_B as every flop of the design has.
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
