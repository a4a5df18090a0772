# Scan chains of a stitched database, traced by connectivity from scan_in to scan_out

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_libraries {SS}
read_db $::env(SCAN_DB)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Targets of the specification
set chain_target 16
set balance_limit 0.10

set failures {}
proc fail {rule message} {
  global failures
  dict incr failures $rule
  if {[dict get $failures $rule] <= 10} {
    puts "FAIL $rule: $message"
  }
}

proc verdict {rule message} {
  global failures
  if {[dict exists $failures $rule]} {
    set count [dict get $failures $rule]
    puts "FAIL $rule: $count [expr {$count == 1 ? "fault" : "faults"}][expr {$count > 10 ? ", the first 10 shown" : ""}]"
  } else {
    puts "PASS $rule: $message"
  }
}

# Cell kinds
set kinds [dict create]
proc kind {inst} {
  global kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[string match SDF* $master]} {
      dict set kinds $master flop
    } elseif {[regexp {^D[HL]L} $master]} {
      dict set kinds $master latch
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      dict set kinds $master repeater
    } else {
      dict set kinds $master other
    }
  }
  return [dict get $kinds $master]
}

# Functional clock of every register
set domain [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    dict lappend domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
proc domain_of {inst} {
  global domain
  set name [$inst getName]
  return [expr {[dict exists $domain $name] ? [lsort -unique [dict get $domain $name]] : ""}]
}

# Next chain elements behind a net: scan inputs, latch inputs and scan_out
# ports, reached directly or through buffers and inverters. Functional loads
# on the same nets are passed over.
proc next_elements {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [kind $inst] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst]
          }
        }
        latch {
          if {$pin eq "D"} {
            lappend found [list latch $inst]
          }
        }
        repeater {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

# Trace
set chains {}
set owner [dict create]
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail chains "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set elements {}
  set end ""
  while {1} {
    set next [next_elements $net]
    if {[llength $next] != 1} {
      set from [expr {[llength $elements] ? [[lindex $elements end] getName] : "scan_in\[$chain\]"}]
      fail chains "chain $chain forks or stops after $from ([llength $next] next elements)"
      break
    }
    lassign [lindex $next 0] type item
    if {$type eq "port"} {
      set end $item
      break
    }
    set name [$item getName]
    if {[dict exists $owner $name]} {
      fail chains "chain $chain reaches $name, already in chain [dict get $owner $name]"
      break
    }
    dict set owner $name $chain
    lappend elements $item
    set output [$item findITerm [expr {$type eq "flop" ? "QN" : "Q"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail chains "chain $chain stops at $name, whose output is unconnected"
      break
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail chains "scan_in\[$chain\] reaches $end"
  }
  dict set chains $chain $elements
}
verdict chains "$chain_target chains, each from scan_in\[i\] to scan_out\[i\]"

# Every scan flop in exactly one chain
# Spare flops are left out by name: they join a chain only through a metal
# change that puts them to use.
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {[kind $inst] ne "flop"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    continue
  }
  incr flop_count
  if {![dict exists $owner [$inst getName]]} {
    fail coverage "[$inst getName] is in no chain"
  }
}
verdict coverage "each of $flop_count scan flops in exactly one chain, $spare_count spare flops aside"

# Domains, lock-up latches and chain ends
set rows {}
set lengths {}
dict for {chain elements} $chains {
  set flops 0
  set latch_count 0
  set latches {}
  set domains {}
  set previous ""
  set previous_domain ""
  foreach inst $elements {
    if {[kind $inst] eq "latch"} {
      lappend latches $inst
      incr latch_count
      continue
    }
    incr flops
    set clocks [domain_of $inst]
    if {[llength $clocks] != 1} {
      fail lockup "[$inst getName] is clocked by [expr {$clocks eq "" ? "no clock" : $clocks}]"
    }
    if {$previous eq ""} {
      if {[llength $latches]} {
        fail lockup "chain $chain starts on a latch"
      }
      lappend domains $clocks
    } else {
      set expected [expr {$clocks eq $previous_domain ? 0 : 1}]
      if {[llength $latches] != $expected} {
        fail lockup "[llength $latches] latches between [$previous getName] ($previous_domain) and [$inst getName] ($clocks)"
      }
      if {$clocks ne $previous_domain && [string match *first_stage* [$previous getName]]} {
        fail chain_end "chain $chain leaves $previous_domain at synchronizer stage [$previous getName], into a lock-up latch"
      }
      foreach latch $latches {
        set latch_clocks [domain_of $latch]
        if {$latch_clocks ne $previous_domain} {
          fail latch_clock "[$latch getName] is clocked by [expr {$latch_clocks eq "" ? "no clock" : $latch_clocks}], not $previous_domain which it leaves"
        }
      }
      if {$clocks ne $previous_domain} {
        lappend domains $clocks
      }
    }
    set previous $inst
    set previous_domain $clocks
    set latches {}
  }
  if {[llength $latches]} {
    fail lockup "chain $chain ends on a latch"
  }
  if {$previous ne "" && [string match *first_stage* [$previous getName]]} {
    fail chain_end "chain $chain ends on synchronizer stage [$previous getName]"
  }
  lappend rows [list $chain $flops $latch_count [join $domains " > "]]
  lappend lengths $flops
}
verdict lockup "a lock-up latch at every change of domain and none elsewhere"
verdict latch_clock "every lock-up latch clocked from the domain it leaves"
verdict chain_end "no chain ends, or leaves a domain, on a synchronizer's first stage"

# Balance
if {[llength $lengths] != $chain_target || 0 in $lengths} {
  fail balance "[llength $lengths] of $chain_target chains traced, or one holds no flop, so the lengths cannot be compared"
  verdict balance ""
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {double($longest) / $shortest - 1}]
  if {$spread > $balance_limit} {
    fail balance [format "lengths %d to %d flops differ by %.1f%%, over %.0f%%" $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}]]
  }
  verdict balance [format "lengths %d to %d flops, %.2f%% apart" $shortest $longest [expr {100 * $spread}]]
}

# Chain table
puts ""
puts [format "%-6s %6s %8s  %s" chain flops latches domains]
foreach row $rows {
  puts [format "%-6d %6d %8d  %s" {*}$row]
}

if {[dict size $failures]} {
  puts "FAIL scan: [dict size $failures] rules failed"
  exit 1
}
puts "PASS scan: every rule met"
