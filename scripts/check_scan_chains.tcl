# Walks the eight scan chains of a placed or routed database from scan_in[k]
# to scan_out[k] through the scan flops' SCD pins, across any buffers and
# inverters that repair put on the way, and holds them to the scan targets:
# chain 7 holds every cfg_clk flop, chains 0 to 6 the clk flops, balanced
# within one flop, every scan flop in exactly one chain, every SCE on scan_en,
# and the lengths of the flow's chain report.
#   CHECK_ODB=... SCAN_CHAINS=.../scan_chains.tsv openroad -exit scripts/check_scan_chains.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "check_scan_chains: FAIL  $message"
  incr ::failures
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set cell [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_flop_output {inst} {
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# the scan loads reached from a net across repeaters: SCD pins and scan_out ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set out [output_of $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# the input port that drives a pin, back through repeaters and clock gates
proc root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    if {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set next $pin
        }
      }
    } else {
      foreach name {CLK A} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [[$pin getMTerm] getSigType] eq "CLOCK"} {
          set next $pin
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops of the design
set scan_flops {}
# Spare flops stay out of the chains, with their scan pins tied.
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"
      && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
puts "check_scan_chains: [dict size $scan_flops] scan flops"

# the flow's chain report
set reported {}
set report [open $::env(SCAN_CHAINS)]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line "\t"] chain clock length
  dict set reported $chain [list $clock $length]
}
close $report

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set expected_clock [expr {$chain == 7 ? "cfg_clk" : "clk"}]
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: after $length flops the scan path reaches [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $target"
      }
      set ended 1
      break
    }
    set name [$target getName]
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain reaches $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name] != 0} {
      fail "chain $chain reaches $name a second time"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    incr length
    set clock [root_port [$target findITerm CLK]]
    if {$clock ne $expected_clock} {
      fail "chain $chain: $name is clocked from '$clock', not $expected_clock"
    }
    if {[root_port [$target findITerm SCE]] ne "scan_en"} {
      fail "chain $chain: SCE of $name does not come from scan_en"
    }
    set out [scan_flop_output $target]
    if {$out eq "NULL"} {
      fail "chain $chain: $name drives nothing"
      break
    }
    set net [$out getNet]
  }
  if {!$ended} continue
  lappend lengths $length
  if {![dict exists $reported $chain]} {
    fail "chain $chain is not in the chain report"
  } elseif {[lindex [dict get $reported $chain] 1] != $length} {
    fail "chain $chain has $length flops, the chain report says [lindex [dict get $reported $chain] 1]"
  } elseif {[lindex [dict get $reported $chain] 0] ne $expected_clock} {
    fail "chain $chain is reported on [lindex [dict get $reported $chain] 0], not $expected_clock"
  }
  puts "check_scan_chains: chain $chain on $expected_clock, $length flops"
}

if {[llength $lengths] == 8} {
  set clk_lengths [lrange $lengths 0 6]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  if {$spread > 1} {
    fail "chains 0 to 6 differ by $spread flops"
  }
}
set unchained 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr unchained
    if {$unchained <= 5} {
      fail "$name is in no chain"
    }
  }
}
if {$unchained > 5} {
  fail "[expr {$unchained - 5}] more scan flops are in no chain"
}

if {$failures > 0} {
  puts "check_scan_chains: $failures failures"
  exit 1
}
puts "check_scan_chains: PASS"
