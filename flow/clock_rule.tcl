# Double-spacing rule on the clock nets above the leaves

# Rule
# Default width, and twice the technology LEF's minimum spacing on the clock
# layers (M4 to M7). Below them a clock net has only its pin access, among
# pins and wires that stand closer than that. With the rule on M2 and M3 as
# well, the changed-net router left 13 spacing violations at a clock trunk's
# pins after 48 minutes, and without it routed the same nets clean in 6.
set clock_rule_name clock_double_spacing
set clock_rule [[ord::get_db_block] findNonDefaultRule $clock_rule_name]
if {$clock_rule eq "NULL"} {
  create_ndr -name $clock_rule_name -spacing "$min_clock_layer:$max_routing_layer *2" -width *1
  set clock_rule [[ord::get_db_block] findNonDefaultRule $clock_rule_name]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set layer_rule [$clock_rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
    puts [format "Clock rule: %s width %.3f um, spacing %.3f um (default %.3f)" [$layer getName] \
      [ord::dbu_to_microns [$layer_rule getWidth]] [ord::dbu_to_microns [$layer_rule getSpacing]] \
      [ord::dbu_to_microns [$layer getSpacing]]]
  }
}

# Cells on the clock path
# Buffers, inverters and delay cells have one input and one output. A clock
# gate passes its CLK pin to GCLK. Any other combinational cell is a root
# mux where a walk starts at a port, and a sink further down, as are
# registers, latches and macros.
proc clock_cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return sink
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[$master isSequential]} {
    return sink
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 ? "buffer" : "logic"}]
}

# Walk from a port's net through the clock path cells. Each net reached is
# listed with what it drives: trunk (further clock path cells), leaf
# (registers and macros), or both. The muxes passed are collected in
# clock_root_muxes, and a walk with stop_at_mux set ends at them instead.
proc clock_walk {start stop_at_mux} {
  set kinds [dict create]
  set queue [list [list $start 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net at_port
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $kinds $name]} {
      continue
    }
    set trunk 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [clock_cell_kind $inst]
      set next NULL
      if {$kind eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      } elseif {$kind eq "gate" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {$kind eq "logic" && $at_port} {
        lappend ::clock_root_muxes $inst
        if {$stop_at_mux} {
          set trunk 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
      if {$next eq "NULL"} {
        # The tree builder's dummy loads are buffers and inverters with an
        # open output
        if {$kind ne "buffer"} {
          set leaf 1
        }
        continue
      }
      set trunk 1
      # Buffers between a port and its mux keep the walk at the port
      lappend queue [list $next [expr {$at_port && $kind eq "buffer"}]]
    }
    dict set kinds $name [expr {$trunk && $leaf ? "both" : ($trunk ? "trunk" : "leaf")}]
  }
  return $kinds
}

# Clock ports and their trees
set clock_root_muxes {}
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      dict set clock_nets [get_name $clock] [clock_walk [$port getNet] 0]
    }
  }
}
if {![dict size $clock_nets] || ![llength $clock_root_muxes]} {
  error "Clock rule: no clock port with a root mux behind it"
}

# scan_clk branches
# The scan clock enters each root mux on B1 (clock_mux's AO22). Its port is
# found from there, back through the buffers that slew repair added.
set scan_ports {}
foreach mux [lsort -unique $clock_root_muxes] {
  set net [[$mux findITerm B1] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [clock_cell_kind $driver] ne "buffer"} {
      error "Clock rule: no port found behind [$mux getName]/B1"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    error "Clock rule: [$mux getName]/B1 is not connected"
  }
  lappend scan_ports [[lindex [$net getBTerms] 0] getName]
}
foreach port [lsort -unique $scan_ports] {
  dict set clock_nets $port [clock_walk [[[ord::get_db_block] findBTerm $port] getNet] 1]
}

# Assignment
# The tree builder puts rules of its own (CTS_NDR_*, double spacing) on the
# upper levels of each tree it builds, and none on the nets that this stage
# adds after it. Every other rule is taken off first, so that the leaves
# stay on the default rule and one rule holds the rest.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne $clock_rule_name} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock rule: $cleared nets lose the tree builder's rules"
set clock_rule_total 0
dict for {clock kinds} $clock_nets {
  set counts [dict create trunk 0 both 0 leaf 0]
  dict for {name kind} $kinds {
    set net [[ord::get_db_block] findNet $name]
    dict incr counts $kind
    if {$kind eq "leaf"} {
      $net setNonDefaultRule NULL
    } else {
      $net setNonDefaultRule $clock_rule
      incr clock_rule_total
    }
  }
  set ruled [expr {[dict get $counts trunk] + [dict get $counts both]}]
  puts [format "Clock rule: %-10s %4d nets on %s (%d of them also drive sinks), %d leaf nets on the default rule" \
    $clock $ruled $clock_rule_name [dict get $counts both] [dict get $counts leaf]]
  if {!$ruled} {
    error "Clock rule: $clock reaches no clock path cell"
  }
}
puts "Clock rule: $clock_rule_total nets on $clock_rule_name"
