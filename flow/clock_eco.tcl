# Clock rebalancing on the routed, extracted database (eco.tcl, step clock)
#
# The tree stage balances mc_clk on the placement estimate, whose clock wires
# carry M5's resistance while the leaves route on M2 and M3. On the routed
# tree of 1173701 the estimate missed extraction by up to 83 ps from sink to
# sink, and mc_clk's skew read 111.2 ps at SS against 80
# (runs/flow_tree_route.rst). This step resizes the clock cells and swaps
# their threshold flavour, one cell at a time, judged on the extracted wires
# at SS, TT and FF together:
#   - clock slew first, at TT: a leaf whose registers see more than
#     clock_eco_slew_ps gets its tree builder's dummy loads beside its driver
#     and the driver the size that brings its slew down most;
#   - then the cost, the worst at any corner of mc_clk's skew (SRAM clock
#     pins included), mc_clk latest minus cfg_clk earliest and cfg_clk
#     latest minus mc_clk earliest, as scripts/report_clocks.tcl reads them,
#     with a penalty when mc_clk's mean insertion at SS leaves
#     clock_eco_mean_window (350 ps within 15). Each round tries every cell on the paths of the
#     latest and the earliest sinks at the corner that sets the cost, a
#     faster variant on the late paths and a slower one on the early paths,
#     and keeps the one that lowers the cost most.
# Release 1.2 weighed SS alone and ended at 57.9 ps of mc_clk skew there, but
# sign-off read 78.5 ps at FF: wire delay does not scale with the cells, so
# the far leaves behind long wires are relatively later at FF.
# A sink's latency is the mean of its early and late arrival, so that the
# derates count no skew. A tried cell keeps its routed wires in the timing,
# with its new pins' loads. The nets of every changed cell are routed again
# by the ECO, flavour swaps included (the incremental global route takes
# their wires: on the routed tree of 1173701, 47 nets changed their pins
# and 145 had lost their wires), and the ECO then extracts again.

# The target leaves 10 ps below the 72 ps that release 2.0 asks of sign-off.
# In release 1.2 sign-off read mc_clk's skew at SS 6.7 ps above this step's
# end (64.6 against 57.9), once the step's nets were routed and the later
# steps had run. The round cap keeps the step near release 1.2's hour
# (runs/flow_clock_rounds.rst).
set clock_eco_target_ps 62.0
set clock_eco_slew_ps 55.0
set clock_eco_rounds [expr {[info exists ::env(CLOCK_ECO_ROUNDS)] ? $::env(CLOCK_ECO_ROUNDS) : 40}]
set clock_eco_gain_ps 0.3
set clock_eco_mean_window {335.0 365.0}
set clock_eco_candidates 3
set clock_eco_corners {SS TT FF}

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

# Latency of each sink at each corner, from one report per sink
# The pin properties give the worst arrival over all corners loaded, so the
# per-corner arrivals are read from report_arrival.
proc ce_latencies {pins} {
  global clock_eco_corners
  set found {}
  foreach pin $pins {
    sta::redirect_string_begin
    foreach corner $clock_eco_corners {
      report_arrival -scene $corner $pin
    }
    set text [sta::redirect_string_end]
    set times {}
    foreach line [split $text \n] {
      if {[regexp {^\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $times] != [llength $clock_eco_corners]} {
      error "Clock ECO: no rising clock arrival at [get_full_name $pin] at every corner"
    }
    lappend found $times
  }
  return $found
}

# Clock slew at TT, where sign-off judges it (60 ps)
proc ce_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene TT]] max 0 3]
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

# Cost of the current latencies (ce_lat: sink name -> ps at each corner):
# the worst of the three spreads at any corner with the mean's penalty at
# SS, and second, how far the sinks reach beyond the band that the round
# started with (ce_band, per corner), so that a change that moves one of
# several equally early or late sinks counts. The last element names the
# corner that sets the cost.
proc ce_cost {} {
  global ce_lat ce_clock clock_eco_mean_window ce_band clock_eco_corners
  set worst -1e9
  set worst_corner {}
  set excess 0.0
  set spreads {}
  set index -1
  foreach corner $clock_eco_corners {
    incr index
    set low [dict create mc_clk 1e9 cfg_clk 1e9]
    set high [dict create mc_clk -1e9 cfg_clk -1e9]
    set sum 0.0
    set count 0
    lassign [lindex $ce_band $index] band_low band_high
    foreach {name times} [array get ce_lat] {
      set time [lindex $times $index]
      set clock $ce_clock($name)
      if {$clock eq "mc_clk"} {
        set excess [expr {$excess + max(0.0, $time - $band_high) + max(0.0, $band_low - $time)}]
        set sum [expr {$sum + $time}]
        incr count
      }
      if {$time < [dict get $low $clock]} { dict set low $clock $time }
      if {$time > [dict get $high $clock]} { dict set high $clock $time }
    }
    set skew [expr {[dict get $high mc_clk] - [dict get $low mc_clk]}]
    set mc_late [expr {[dict get $high mc_clk] - [dict get $low cfg_clk]}]
    set cfg_late [expr {[dict get $high cfg_clk] - [dict get $low mc_clk]}]
    set spread [expr {max($skew, $mc_late, $cfg_late)}]
    lappend spreads [format %.1f $spread]
    if {$corner eq "SS"} {
      set mean [expr {$sum / $count}]
      set ss [list $skew $mc_late $cfg_late]
    }
    if {$spread > $worst} {
      set worst $spread
      set worst_corner $corner
    }
  }
  lassign $clock_eco_mean_window mean_low mean_high
  set penalty [expr {max(0.0, $mean_low - $mean) + max(0.0, $mean - $mean_high)}]
  return [list [expr {$worst + $penalty}] {*}$ss $mean $excess $spreads $worst_corner]
}

proc ce_better {trial best gain} {
  if {[lindex $trial 0] < [lindex $best 0] - $gain} {
    return 1
  }
  return [expr {[lindex $trial 0] <= [lindex $best 0] + 0.05 && [lindex $trial 5] < [lindex $best 5] - $gain}]
}

proc ce_update {names} {
  global ce_lat ce_pin
  foreach name $names times [ce_latencies [lmap name $names {set ce_pin($name)}]] {
    set ce_lat($name) $times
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
  global clock_eco_target_ps clock_eco_slew_ps clock_eco_rounds clock_eco_gain_ps clock_eco_candidates clock_eco_corners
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
  set ce_band [lrepeat [llength $clock_eco_corners] {0 1e9}]
  set start [ce_cost]
  puts $report [format "Start: cost %.1f ps, at SS mc_clk skew %.1f, mc_clk late %.1f, cfg_clk late %.1f, mc_clk mean %.1f, worst spread at %s %s (ps)" \
    {*}[lrange $start 0 4] [join $clock_eco_corners /] [join [lindex $start 6] /]]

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
    set round_start [clock milliseconds]
    # Candidates at the corner that sets the cost
    set index [lsearch -exact $clock_eco_corners [lindex $cost 7]]
    set ce_band {}
    foreach corner $clock_eco_corners {
      set column [lsearch -exact $clock_eco_corners $corner]
      set mc_times [lmap {name times} [array get ce_lat] {expr {$ce_clock($name) eq "mc_clk" ? [lindex $times $column] : [continue]}}]
      lappend ce_band [list [expr {[tcl::mathfunc::min {*}$mc_times] + 5.0}] [expr {[tcl::mathfunc::max {*}$mc_times] - 5.0}]]
    }
    set cost [ce_cost]
    set ordered [lsort -real -stride 2 -index 1 [concat {*}[lmap {name times} [array get ce_lat] {list $name [lindex $times $index]}]]]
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
    puts $report [format "Round %d: %s %s -> %s, cost %.1f ps, at SS mc_clk skew %.1f, mc_clk late %.1f, cfg_clk late %.1f, mc_clk mean %.1f, spread %s, %d tries, %.0f s" \
      $round [$inst getName] $old $master {*}[lrange $cost 0 4] [join [lindex $cost 6] /] [expr {[llength $tries] / 2}] \
      [expr {([clock milliseconds] - $round_start) / 1000.0}]]
    flush $report
  }
  ce_update $ce_all
  set cost [ce_cost]
  set column [lsearch -exact $clock_eco_corners [lindex $cost 7]]
  set ordered [lsort -real -stride 2 -index 1 [concat {*}[lmap {name times} [array get ce_lat] {list $name [lindex $times $column]}]]]
  puts $report "Sinks at [lindex $cost 7], which sets the cost (ps at [join $clock_eco_corners /])"
  foreach {name time} [lrange $ordered 0 19] {
    puts $report [format "  earliest %-60s %-8s %s" $name $ce_clock($name) [join [lmap t $ce_lat($name) {format %.1f $t}] /]]
  }
  foreach {name time} [lrange $ordered end-39 end] {
    puts $report [format "  latest   %-60s %-8s %s" $name $ce_clock($name) [join [lmap t $ce_lat($name) {format %.1f $t}] /]]
  }
  puts $report [format "End: cost %.1f ps, at SS mc_clk skew %.1f, mc_clk late %.1f, cfg_clk late %.1f, mc_clk mean %.1f, worst spread at %s %s (ps, routed wires as they were)" \
    {*}[lrange $cost 0 4] [join $clock_eco_corners /] [join [lindex $cost 6] /]]
  puts $report "[llength $clock_eco_changes] cells changed"
  close $report
  puts [format "Clock ECO: cost %.1f -> %.1f ps, %d cells changed" [lindex $start 0] [lindex $cost 0] [llength $clock_eco_changes]]
}
