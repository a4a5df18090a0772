# Clock rebalancing on the routed, extracted database (eco.tcl, step clock)
#
# The tree stage balances mc_clk on the placement estimate, whose clock wires
# carry M5's resistance while the leaves route on M2 and M3. On the routed
# tree of 1173701 the estimate missed extraction by up to 83 ps from sink to
# sink, and mc_clk's skew read 111.2 ps at SS against 80
# (runs/flow_tree_route.rst): a tail of registers behind the transmit
# framer's frame gate and a few long leaves late, the SRAM taps early. This
# step resizes the clock cells and swaps their threshold flavour, one cell at
# a time, judged on the extracted wires at SS, where the limits apply:
#   - clock slew first: a leaf whose registers see more than
#     clock_eco_slew_ps gets its tree builder's dummy loads beside its driver
#     and the driver the size that brings its slew down most;
#   - then the cost, the worst of mc_clk's skew (SRAM clock pins included),
#     mc_clk latest minus cfg_clk earliest and cfg_clk latest minus mc_clk
#     earliest, as scripts/report_clocks.tcl reads them, with a penalty
#     when mc_clk's mean insertion leaves clock_eco_mean_window. Each round
#     tries every cell on the paths of the latest and the earliest sinks, a
#     faster variant on the late paths and a slower one on the early paths,
#     and keeps the one that lowers the cost most.
# A sink's latency is the mean of its early and late arrival, so that the
# derates count no skew. A tried cell keeps its routed wires in the timing,
# with its new pins' loads. The nets of every changed cell are routed again
# by the ECO, flavour swaps included (the incremental global route takes
# their wires: on the routed tree of 1173701, 47 nets changed their pins
# and 145 had lost their wires), and the ECO then extracts again.

set clock_eco_target_ps 60.0
set clock_eco_slew_ps 58.0
set clock_eco_rounds 80
set clock_eco_gain_ps 0.3
set clock_eco_mean_window {320.0 375.0}
set clock_eco_candidates 3

# Variants: sizes in order of strength, flavours in order of speed
set clock_eco_sizes {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set clock_eco_flavours {R L SL}

proc ce_split_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return {}
  }
  return [list $base $flavour]
}

proc ce_master_exists {name} {
  set db [ord::get_db]
  return [expr {[$db findMaster $name] ne "NULL" && [get_lib_cells -quiet */$name] ne ""}]
}

# Masters to try on a cell: faster (direction 1) or slower (-1)
proc ce_variants {master direction} {
  global clock_eco_sizes clock_eco_flavours
  set split [ce_split_master $master]
  if {$split eq ""} {
    return {}
  }
  lassign $split base flavour
  set variants {}
  set index [lsearch -exact $clock_eco_flavours $flavour]
  set next [expr {$index + $direction}]
  if {$next >= 0 && $next < [llength $clock_eco_flavours]} {
    lappend variants ${base}_ASAP7_75t_[lindex $clock_eco_flavours $next]
  }
  foreach family $clock_eco_sizes {
    set index [lsearch -exact $family $base]
    if {$index < 0} {
      continue
    }
    set next [expr {$index + $direction}]
    if {$next >= 0 && $next < [llength $family]} {
      lappend variants [lindex $family $next]_ASAP7_75t_$flavour
    }
  }
  return [lmap name $variants {expr {[ce_master_exists $name] ? $name : [continue]}}]
}

proc ce_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ce_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock cells from a sink up to its root: BUF, ICG and HB cells, which this
# step may change; the chain stops at any other cell (the root mux)
proc ce_path {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [ce_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set iterm [ce_clock_input $inst]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

proc ce_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc ce_slew {pin} {
  return [get_property $pin slew_max_rise]
}

# Sinks: register clock pins and the SRAM clock pins, per clock
proc ce_sinks {clock} {
  global macro_masters
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach name {clk wclk rclk} {
      if {[$inst findITerm $name] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc ce_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc ce_replace {inst master} {
  if {![replace_cell [get_cells [$inst getName]] $master]} {
    error "Clock ECO: [$inst getName] cannot take $master"
  }
}

# Cost of the current latencies (ce_lat: sink name -> ps): the worst of the
# three spreads with the mean's penalty, and second, how far the sinks
# reach beyond the band that the round started with (ce_band), so that a
# change that moves one of several equally early or late sinks counts
proc ce_cost {} {
  global ce_lat ce_clock clock_eco_mean_window ce_band
  set low [dict create mc_clk 1e9 cfg_clk 1e9]
  set high [dict create mc_clk -1e9 cfg_clk -1e9]
  set sum 0.0
  set count 0
  set excess 0.0
  lassign $ce_band band_low band_high
  foreach {name time} [array get ce_lat] {
    set clock $ce_clock($name)
    if {$clock eq "mc_clk"} {
      set excess [expr {$excess + max(0.0, $time - $band_high) + max(0.0, $band_low - $time)}]
    }
    if {$time < [dict get $low $clock]} { dict set low $clock $time }
    if {$time > [dict get $high $clock]} { dict set high $clock $time }
    if {$clock eq "mc_clk"} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set skew [expr {[dict get $high mc_clk] - [dict get $low mc_clk]}]
  set mc_late [expr {[dict get $high mc_clk] - [dict get $low cfg_clk]}]
  set cfg_late [expr {[dict get $high cfg_clk] - [dict get $low mc_clk]}]
  set mean [expr {$sum / $count}]
  lassign $clock_eco_mean_window mean_low mean_high
  set penalty [expr {max(0.0, $mean_low - $mean) + max(0.0, $mean - $mean_high)}]
  return [list [expr {max($skew, $mc_late, $cfg_late) + 2.0 * $penalty}] $skew $mc_late $cfg_late $mean $excess]
}

proc ce_better {trial best gain} {
  if {[lindex $trial 0] < [lindex $best 0] - $gain} {
    return 1
  }
  return [expr {[lindex $trial 0] <= [lindex $best 0] + 0.05 && [lindex $trial 5] < [lindex $best 5] - $gain}]
}

proc ce_update {names} {
  global ce_lat ce_pin
  foreach name $names {
    set ce_lat($name) [ce_latency $ce_pin($name)]
  }
}

# Sinks whose timing a change of inst can move: those below the driver of
# its clock input, since its input load changes too
proc ce_affected {inst} {
  global ce_cone ce_all
  set input [ce_clock_input $inst]
  if {$input ne "NULL"} {
    set driver [ce_driver [$input getNet]]
    if {$driver ne "NULL" && [info exists ce_cone([[$driver getInst] getName])]} {
      return $ce_cone([[$driver getInst] getName])
    }
  }
  return $ce_all
}

proc ce_try {inst master} {
  global ce_lat
  set old [[$inst getMaster] getName]
  set affected [ce_affected $inst]
  set saved {}
  foreach name $affected {
    lappend saved $name $ce_lat($name)
  }
  ce_replace $inst $master
  ce_update $affected
  set cost [ce_cost]
  ce_replace $inst $old
  array set ce_lat $saved
  return $cost
}

proc ce_apply {inst master} {
  global clock_eco_changes
  set old [[$inst getMaster] getName]
  ce_replace $inst $master
  ce_update [ce_affected $inst]
  lappend clock_eco_changes [list [$inst getName] $old $master]
}

proc clock_eco {report_file} {
  global ce_lat ce_clock ce_pin ce_cone ce_all ce_leaf ce_band clock_eco_changes
  global clock_eco_target_ps clock_eco_slew_ps clock_eco_rounds clock_eco_gain_ps clock_eco_candidates
  set report [open $report_file w]
  set clock_eco_changes {}
  array unset ce_lat
  array unset ce_cone
  array unset ce_leaf
  set ce_all {}
  set ce_paths [dict create]
  foreach clock {mc_clk cfg_clk} {
    foreach pin [ce_sinks $clock] {
      set name [get_full_name $pin]
      set ce_pin($name) $pin
      set ce_clock($name) $clock
      lappend ce_all $name
      set iterm [ce_iterm $pin]
      lappend ce_leaf([[$iterm getNet] getName]) $name
      set path [ce_path $iterm]
      dict set ce_paths $name $path
      foreach inst $path {
        lappend ce_cone([$inst getName]) $name
      }
    }
  }
  ce_update $ce_all
  set ce_band {0 1e9}
  set start [ce_cost]
  puts $report [format "Start: cost %.1f ps, mc_clk skew %.1f, mc_clk late %.1f, cfg_clk late %.1f, mc_clk mean %.1f (ps, SS)" {*}$start]

  # Clock slew
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach name $ce_all {
    if {[ce_slew $ce_pin($name)] > $clock_eco_slew_ps} {
      set driver [ce_driver [[ce_iterm $ce_pin($name)] getNet]]
      if {$driver ne "NULL"} {
        dict set leaves [[$driver getInst] getName] 1
      }
    }
  }
  foreach leaf_name [dict keys $leaves] {
    set leaf [$block findInst $leaf_name]
    set net [[lindex [lmap it [$leaf getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]
    set sinks $ce_leaf([$net getName])
    set worst [tcl::mathfunc::max {*}[lmap n $sinks {ce_slew $ce_pin($n)}]]
    # Dummy loads beside the driver
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lassign [$leaf getLocation] x y
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > 2000} {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          puts $report "Slew: [$inst getName] moved beside $leaf_name"
        }
      }
    }
    set best {}
    set best_slew $worst
    foreach master [ce_variants [[$leaf getMaster] getName] 1] {
      set old [[$leaf getMaster] getName]
      ce_replace $leaf $master
      set slew [tcl::mathfunc::max {*}[lmap n $sinks {ce_slew $ce_pin($n)}]]
      ce_replace $leaf $old
      if {$slew < $best_slew - 1.0} {
        set best $master
        set best_slew $slew
      }
    }
    if {$best ne ""} {
      puts $report [format "Slew: %s %s -> %s, worst clock slew %.1f -> %.1f ps" $leaf_name [[$leaf getMaster] getName] $best $worst $best_slew]
      ce_apply $leaf $best
    } else {
      puts $report [format "Slew: %s keeps %s, worst clock slew %.1f ps" $leaf_name [[$leaf getMaster] getName] $worst]
    }
  }
  ce_update $ce_all

  # Balance
  set cost [ce_cost]
  for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
    if {[lindex $cost 0] <= $clock_eco_target_ps} {
      break
    }
    set mc_times [lmap {name time} [array get ce_lat] {expr {$ce_clock($name) eq "mc_clk" ? $time : [continue]}}]
    set ce_band [list [expr {[tcl::mathfunc::min {*}$mc_times] + 5.0}] [expr {[tcl::mathfunc::max {*}$mc_times] - 5.0}]]
    set cost [ce_cost]
    set ordered [lsort -real -stride 2 -index 1 [array get ce_lat]]
    set early {}
    set late {}
    foreach {name time} $ordered {
      if {[llength $early] >= $clock_eco_candidates} break
      lappend early $name
    }
    foreach {time name} [lreverse $ordered] {
      if {[llength $late] >= $clock_eco_candidates} break
      lappend late $name
    }
    set tries {}
    foreach {names direction} [list $late 1 $early -1] {
      foreach name $names {
        foreach inst [dict get $ce_paths $name] {
          foreach master [ce_variants [[$inst getMaster] getName] $direction] {
            dict set tries "[$inst getName] $master" [list $inst $master]
          }
        }
      }
    }
    set best {}
    set best_cost $cost
    foreach {key try} $tries {
      lassign $try inst master
      set trial [ce_try $inst $master]
      if {[ce_better $trial $best_cost $clock_eco_gain_ps]} {
        set best $try
        set best_cost $trial
      }
    }
    if {$best eq ""} {
      puts $report "Round $round: no change lowers the cost"
      break
    }
    lassign $best inst master
    set old [[$inst getMaster] getName]
    ce_apply $inst $master
    set cost [ce_cost]
    puts $report [format "Round %d: %s %s -> %s, cost %.1f ps, mc_clk skew %.1f, mc_clk late %.1f, cfg_clk late %.1f, mc_clk mean %.1f" \
      $round [$inst getName] $old $master {*}$cost]
  }
  ce_update $ce_all
  set cost [ce_cost]
  set ordered [lsort -real -stride 2 -index 1 [array get ce_lat]]
  foreach {name time} [lrange $ordered 0 19] {
    puts $report [format "  earliest %-60s %-8s %.1f ps" $name $ce_clock($name) $time]
  }
  foreach {name time} [lrange $ordered end-39 end] {
    puts $report [format "  latest   %-60s %-8s %.1f ps" $name $ce_clock($name) $time]
  }
  puts $report [format "End: cost %.1f ps, mc_clk skew %.1f, mc_clk late %.1f, cfg_clk late %.1f, mc_clk mean %.1f (ps, SS, routed wires as they were)" {*}$cost]
  puts $report "[llength $clock_eco_changes] cells changed"
  close $report
  puts [format "Clock ECO: cost %.1f -> %.1f ps, %d cells changed" [lindex $start 0] [lindex $cost 0] [llength $clock_eco_changes]]
}
