# Clock tree placement, macro taps and insertion delay

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_of_pin {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
  if {[catch {$iterm getAvgXY} point] || [lindex $point 0] == 0} {
    return [inst_centre [$iterm getInst]]
  }
  return [lrange $point 1 2]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register clock pins of a functional clock
proc domain_sinks {domain} {
  return [all_registers -clock [get_clocks $domain] -clock_pins]
}

# Root mux beside its clock port, so the port drives only a short wire
proc move_to_port {inst port} {
  global dbu
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [[ord::get_db_block] getCoreArea]
  set inset [expr {round(2.0 * $dbu)}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc move_to_centre {inst points} {
  if {![llength $points]} {
    return
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc sink_points {pins} {
  return [lmap pin $pins {inst_centre [inst_of_pin $pin]}]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [inst_centre [$iterm getInst]]
    }
  }
  return $points
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Macro clock pins, with their nets and clocks, taken off their nets
proc detach_macro_clocks {} {
  global macro_masters
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
      if {[llength $clocks] != 1} {
        error "macro clock pin [$inst getName]/$pin has [llength $clocks] clocks"
      }
      lappend detached [list [$inst getName] $pin [[$iterm getNet] getName] [get_name [lindex $clocks 0]]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets of the tree below a root net, through the tree's buffers
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
        lappend nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers of a domain near a point
proc nearby_sinks {domain point radius} {
  global dbu
  set radius [expr {$radius * $dbu}]
  set near {}
  foreach pin [domain_sinks $domain] {
    if {[distance [inst_centre [inst_of_pin $pin]] $point] <= $radius} {
      lappend near $pin
    }
  }
  if {![llength $near]} {
    return [domain_sinks $domain]
  }
  return $near
}

# Macro clock taps
# Each macro clock pin gets a buffer of its own on the tree net whose driver
# arrives closest to its target, the mean arrival of the registers near the pin
# less the lead. Arrivals are read once for all macros, then the choice is
# corrected twice by the error that was measured at each pin.
proc tap_candidates {root_name point {reach 0}} {
  global tap_search dbu
  if {$reach == 0} {
    set reach $tap_search
  }
  set block [ord::get_db_block]
  set candidates {}
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      continue
    }
    set length [expr {[distance [inst_centre [$driver getInst]] $point] / double($dbu)}]
    if {$length <= $reach} {
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      lappend candidates [list $net [arrival $name] $length]
    }
  }
  # Where gated branches surround the macro, the search widens
  if {![llength $candidates] && $reach < 250.0} {
    return [tap_candidates $root_name $point [expr {2 * $reach}]]
  }
  return $candidates
}

proc closest_arrival {candidates target} {
  set best 1e9
  foreach candidate $candidates {
    set best [expr {min($best, abs([lindex $candidate 1] - $target))}]
  }
  return $best
}

proc best_candidate {candidates target} {
  set best NULL
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net at length
    set cost [expr {abs($at - $target) + 0.2 * $length}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

proc tap_macro_clocks {macro_clocks leads} {
  global tap_radius tap_buffer tap_passes
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_buffer]

  # Targets and candidates from the tree as built
  set plans {}
  foreach entry $macro_clocks {
    lassign $entry inst_name pin root_name domain
    set macro_pin [[$block findInst $inst_name] findITerm $pin]
    set point [iterm_point $macro_pin]
    set reference [mean_arrival [nearby_sinks $domain $point $tap_radius]]
    set target [expr {$reference - [dict get $leads $domain $pin]}]
    set candidates [tap_candidates $root_name $point]
    if {![llength $candidates]} {
      error "no clock tree net within reach of $inst_name/$pin"
    }
    # Where every net within reach arrives far from the target, the search
    # widens, and the wire's length is weighed against the error
    set reach $::tap_search
    while {[closest_arrival $candidates [expr {$target - $::tap_buffer_delay}]] > $::tap_tolerance && $reach < 250.0} {
      set reach [expr {2 * $reach}]
      set candidates [tap_candidates $root_name $point $reach]
    }
    lappend plans [list $inst_name $pin $point $target $candidates]
  }

  # First choice, then corrections
  set offsets [lrepeat [llength $plans] 0.0]
  for {set pass 0} {$pass < $tap_passes} {incr pass} {
    set index 0
    foreach plan $plans {
      lassign $plan inst_name pin point target candidates
      set net [best_candidate $candidates [expr {$target - [lindex $offsets $index]}]]
      set name [string map {. _ "\\" "" \[ _ \] _} $inst_name]_${pin}_tap
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $master $name]
        set tap_net [odb::dbNet_create $block ${name}_net]
        $tap_net setSigType CLOCK
        [$buffer findITerm Y] connect $tap_net
        [[$block findInst $inst_name] findITerm $pin] connect $tap_net
        $buffer setLocation [lindex $point 0] [lindex $point 1]
        $buffer setPlacementStatus PLACED
      } else {
        [$buffer findITerm A] disconnect
      }
      [$buffer findITerm A] connect $net
      incr index
    }
    estimate_parasitics -placement
    set index 0
    foreach plan $plans {
      lassign $plan inst_name pin point target candidates
      set error [expr {[arrival $inst_name/$pin] - $target}]
      lset offsets $index [expr {[lindex $offsets $index] + $error}]
      puts [format "Macro tap pass %d: %s/%s %+.1f ps from target" $pass $inst_name $pin $error]
      incr index
    }
  }

  # Far taps
  # A tap still late after the passes hangs on a net whose driver is far from
  # the macro, and that driver pulls the long wire to the tap buffer at the
  # pin: the receive FIFO's last write clock ended 68.1 ps late that way
  # (placement estimate, release 2.0). Such a tap buffer moves beside the
  # driver, one size up, to drive the wire itself, and goes back where that
  # does not bring it nearer its target.
  set far_master [[ord::get_db] findMaster $::tap_far_buffer]
  set moved {}
  set index 0
  foreach plan $plans {
    lassign $plan inst_name pin point target candidates
    set error [expr {[arrival $inst_name/$pin] - $target}]
    if {$error > $::tap_tolerance} {
      set buffer [$block findInst [string map {. _ "\\" "" \[ _ \] _} $inst_name]_${pin}_tap]
      set driver [driver_pin [[$buffer findITerm A] getNet]]
      if {$driver ne "NULL"} {
        lappend moved [list $inst_name $pin $target $error $buffer [$buffer getLocation] [$buffer getMaster]]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer swapMaster $far_master
      }
    }
    incr index
  }
  if {[llength $moved]} {
    detailed_placement
    estimate_parasitics -placement
    set undone 0
    foreach entry $moved {
      lassign $entry inst_name pin target before buffer location master
      set after [expr {[arrival $inst_name/$pin] - $target}]
      if {abs($after) >= abs($before)} {
        $buffer setLocation {*}$location
        $buffer swapMaster $master
        incr undone
        puts [format "Macro tap far: %s/%s %+.1f -> %+.1f ps from target, put back" $inst_name $pin $before $after]
      } else {
        puts [format "Macro tap far: %s/%s %+.1f -> %+.1f ps from target, moved beside its driver" $inst_name $pin $before $after]
      }
    }
    if {$undone} {
      detailed_placement
      estimate_parasitics -placement
    }
  }
}

proc report_macro_leads {macro_clocks file} {
  global tap_radius
  set handle [open $file w]
  puts $handle [format "%-48s %-11s %9s %9s %7s" "macro clock pin" clock "pin (ps)" "regs (ps)" "lead"]
  set block [ord::get_db_block]
  foreach entry $macro_clocks {
    lassign $entry inst pin net domain
    set point [iterm_point [[$block findInst $inst] findITerm $pin]]
    set at_pin [arrival $inst/$pin]
    set reference [mean_arrival [nearby_sinks $domain $point $tap_radius]]
    puts $handle [format "%-48s %-11s %9.1f %9.1f %7.1f" $inst/$pin $domain $at_pin $reference [expr {$reference - $at_pin}]]
  }
  close $handle
}

# Buffers between a root mux and its tree until the mean register arrival
# reaches the target. Both of the mux's clocks pass them, so scan_clk in shift
# mode sees the same insertion as the functional clock.
proc pad_insertion {domain target_ps} {
  global insertion_buffer insertion_driver insertion_delay_cell insertion_delay_cell_ps
  set block [ord::get_db_block]
  set mux [$block findInst u_[string map {_clk ""} $domain]_clock_mux.u_mux]
  set output [$mux findITerm Y]
  set tree_net [$output getNet]
  set sinks [domain_sinks $domain]
  set mean [mean_latency $sinks SS]
  set step 0
  while {1} {
    set before $mean
    set net [$output getNet]
    set name ${domain}_insertion_$step
    # The first buffer drives the tree's root wire, the later ones only the next
    set cell [expr {$step == 0 ? $insertion_driver : \
      ($target_ps - $mean > $insertion_delay_cell_ps ? $insertion_delay_cell : $insertion_buffer)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set new_net [odb::dbNet_create $block ${name}_in]
    $new_net setSigType CLOCK
    $output disconnect
    $output connect $new_net
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $net
    lassign [inst_centre $mux] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set mean [mean_latency $sinks SS]
    puts [format "Insertion %s: %.1f ps after %d buffers" $domain $mean [expr {$step + 1}]]
    # The last buffer stays only if it brings the mean nearer the target
    if {abs($mean - $target_ps) > abs($before - $target_ps)} {
      $output disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      $output connect $net
      estimate_parasitics -placement
      break
    }
    incr step
    if {$mean >= $target_ps} {
      break
    }
  }
}

# Wide clock gates
# Behind a gate that clocks a few hundred registers the tree builder grows a
# tree of three or four levels over the whole bank, and every other branch
# of the domain is delayed to match its far leaves: in release 1.2 the frame
# gate's leaves sat behind 100 ps of wire at SS, set mc_clk's skew at FF
# (78.5 ps) and held the mean insertion at 378 ps. Every gate takes the
# given master: the RTL's ICGx1 in RVT took 39 ps from CLK to GCLK at SS
# into its branch's first buffer (placement estimate). Each wide gate is cloned,
# one clone for each compact group of its registers, placed at the group's
# centre with the same clock, enable and test enable, so that each clone's
# tree is one or two levels deep. Groups come from halving the registers
# along the longer side of their box until each holds at most max_sinks.
proc sink_groups {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [sink_groups [lrange $sinks 0 [expr {$half - 1}]] $max_sinks] \
    [sink_groups [lrange $sinks $half end] $max_sinks]]
}

# A gate placed among its registers takes its scan enable from the nearest
# of them. Clones and moved gates otherwise keep the original gate's scan
# enable net, up to 100 um away, which the tree stage's repair read under the
# limit on the placement estimate and the routed wire took to 0.55 ns.
proc local_scan_enable {gate} {
  set enable [$gate findITerm SE]
  lassign [inst_centre $gate] x y
  set best ""
  set best_distance 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set register_enable [[$iterm getInst] findITerm SE]
    if {$register_enable eq "NULL" || [$register_enable getNet] eq "NULL"} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$register_enable getNet]
      set best_distance $distance
    }
  }
  if {$best eq "" || $best eq [$enable getNet]} {
    return 0
  }
  $enable disconnect
  $enable connect $best
  return 1
}

proc clone_wide_gates {max_sinks master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates 0
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    $gate swapMaster $master
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [list $iterm {*}[inst_centre [$iterm getInst]]] : [continue]}}]
    if {[llength $sinks] <= $max_sinks} {
      continue
    }
    incr gates
    set groups [sink_groups $sinks $max_sinks]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {$index == 0} {
        set clone $gate
        set group_net $gated_net
      } else {
        set name [$gate getName]_clone_$index
        set clone [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block ${name}_gclk]
        $group_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $group_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $group_net
        }
        incr clones
      }
      move_to_centre $clone [lmap sink $group {lrange $sink 1 2}]
    }
  }
  puts "Clock gates: $gates gates over $max_sinks registers, $clones clones added"
}

# Register tree's delay chain
# The tree builder puts the ungated registers of a domain on a tree of their
# own (clkbuf_regs_0_<domain>) behind a chain of delay buffers that matches
# its estimate of the clock gates' branches. In release 1.2 the chain of
# mc_clk held nine BUFx16f, about 145 ps at SS, and the gates' branches were
# then delayed by our own gate balancing to meet the registers, which put
# the mean insertion at 378 ps. Buffers come off the chain's end until the
# ungated registers' mean at SS reaches the target; the gates are balanced
# against that mean afterwards.
proc delay_chain {domain} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_$domain]
  if {$root eq "NULL"} {
    return {}
  }
  set chain {}
  set input [[$root findITerm A] getNet]
  while {1} {
    set driver [driver_pin $input]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] || [llength [$input getITerms]] != 2} {
      break
    }
    lappend chain $inst
    set input [[$inst findITerm A] getNet]
  }
  return $chain
}

proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# The chain is never trimmed below the gated registers' mean, which no
# later step can bring earlier, so that the two halves of the domain stay
# balanced.
proc trim_delay_chain {domain target_ps} {
  set free [ungated_sinks $domain]
  set gated [concat {*}[dict values [domain_gates $domain]]]
  set chain [delay_chain $domain]
  set mean [mean_latency $free SS]
  if {[llength $gated]} {
    set gated_mean [mean_latency $gated SS]
    set target_ps [expr {max($target_ps, $gated_mean)}]
    puts [format "Delay chain %s: gated mean %.1f ps at SS" $domain $gated_mean]
  }
  puts [format "Delay chain %s: %d buffers, ungated mean %.1f ps at SS, target %.1f" $domain [llength $chain] $mean $target_ps]
  foreach buffer $chain {
    # A buffer goes only if the mean ends nearer the target without it
    if {$mean - $target_ps < 8.0} {
      break
    }
    set name [$buffer getName]
    bypass_buffer $buffer
    estimate_parasitics -placement
    set mean [mean_latency $free SS]
    puts [format "Delay chain %s: %s removed, ungated mean %.1f ps at SS" $domain $name $mean]
  }
}

# Register and macro clock pins below a clock net, through buffers, delay
# cells and clock gates. The tree builder's dummy loads (inverters without a
# load) are left out.
proc cone_sinks {root} {
  set pins {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {[regexp {^(BUF|HB|ICG)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {![regexp {^(BUF|HB|ICG|INV|CKINV)} $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Late delay buffers
# The tree builder also strings delay buffers ahead of some clock gates to
# balance them against each other; with the gates cloned, a few of those
# branches ended 60 to 75 ps after the domain's mean at SS (placement
# estimate). A delay buffer whose registers' mean lies more than tolerance
# after the domain's mean is bypassed, when its registers stay later than
# the mean less half the tolerance without it. One buffer of a chain goes
# per pass, and each pass is judged on one estimate.
proc trim_late_delays {domain tolerance_ps buffer_ps passes} {
  set block [ord::get_db_block]
  set sinks [domain_sinks $domain]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set target [mean_latency $sinks SS]
    set chosen {}
    set seen [dict create]
    foreach buffer [$block getInsts] {
      if {![string match delaybuf_*_$domain [$buffer getName]]} {
        continue
      }
      set cone [cone_sinks [[$buffer findITerm Y] getNet]]
      if {![llength $cone]} {
        continue
      }
      set key [lindex [lsort [lmap pin $cone {get_full_name $pin}]] 0]
      if {[dict exists $seen $key]} {
        continue
      }
      set mean [mean_latency $cone SS]
      if {$mean > $target + $tolerance_ps && $mean - $buffer_ps >= $target - $tolerance_ps / 2.0} {
        dict set seen $key 1
        lappend chosen [list $buffer $cone $mean]
      }
    }
    if {![llength $chosen]} {
      break
    }
    set names {}
    foreach entry $chosen {
      lassign $entry buffer cone mean
      lappend names [$buffer getName] $cone $mean
      bypass_buffer $buffer
    }
    estimate_parasitics -placement
    foreach {name cone before} $names {
      puts [format "Late delays: %s bypassed, %d registers %.1f -> %.1f ps (%s mean %.1f)" \
        $name [llength $cone] $before [mean_latency $cone SS] $domain $target]
    }
  }
}

# Latency of each pin at each loaded corner (ps), the mean of its early and
# late arrival of the rising edge. The pin properties give the worst over
# all corners, so the arrivals are read per corner from report_arrival.
proc scene_latencies {pins} {
  global corners
  set found {}
  foreach pin $pins {
    sta::redirect_string_begin
    foreach corner $corners {
      report_arrival -scene $corner $pin
    }
    set times {}
    foreach line [split [sta::redirect_string_end] \n] {
      if {[regexp {^\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $times] != [llength $corners]} {
      error "no rising clock arrival at [get_full_name $pin] at each of $corners"
    }
    lappend found $times
  }
  return $found
}

proc mean_latency {pins corner} {
  global corners
  set column [lsearch -exact $corners $corner]
  set times [lmap times [scene_latencies $pins] {lindex $times $column}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Register and macro clock pins of a domain
proc domain_clock_pins {domain} {
  global macro_masters
  set pins [domain_sinks $domain]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach name {clk wclk rclk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      if {$domain in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Insertion and skew per clock and corner, macro clock pins included, and
# the spread between mc_clk and cfg_clk, as scripts/report_clocks.tcl reads
# them on the routed design
proc report_insertion {file} {
  global functional_clocks corners
  set handle [open $file w]
  puts $handle "Clock latency on the placement estimate, mean of early and late arrival (ps)"
  puts $handle [format "%-11s %-6s %6s %9s %9s %9s %9s" clock corner sinks "min" "mean" "max" "skew"]
  foreach domain $functional_clocks {
    set latencies [scene_latencies [domain_clock_pins $domain]]
    foreach corner $corners {
      set column [lsearch -exact $corners $corner]
      set values [lsort -real [lmap times $latencies {lindex $times $column}]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set low $domain $corner [lindex $values 0]
      dict set high $domain $corner [lindex $values end]
      puts $handle [format "%-11s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $domain $corner [llength $values] \
        [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  foreach corner $corners {
    puts $handle [format "%-6s mc_clk latest - cfg_clk earliest %.1f, cfg_clk latest - mc_clk earliest %.1f" $corner \
      [expr {[dict get $high mc_clk $corner] - [dict get $low cfg_clk $corner]}] \
      [expr {[dict get $high cfg_clk $corner] - [dict get $low mc_clk $corner]}]]
  }
  close $handle
}


# Long leaf nets
# Behind the widest clock gates the tree builder lets its last buffers drive
# 10 to 18 registers over up to 100 um of net span, and sign-off read 98 ps
# of clock slew at those registers at TT against its 60 ps. Each such net's
# sinks are split along the net's longer side into as many groups as the
# span holds max_span. The first group stays on the leaf buffer, which moves
# to its centre, and every other group gets a copy of the leaf buffer at its
# centre, driven from the leaf buffer's own input: a buffer in series after
# the leaf buffer (b33c2c1) made those registers the latest of mc_clk, 470 to
# 501 ps at SS against 420 to 450 for the other ungated registers.
proc split_long_leaves {max_span} {
  global dbu
  set block [ord::get_db_block]
  set split_nets 0
  set buffers 0
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set driver [driver_pin $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    set input_net [[$leaf findITerm A] getNet]
    if {$input_net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    if {[llength $sinks] < 4} {
      continue
    }
    # The span counts the driver: a compact group far from its driver has a
    # long wire too
    lassign [inst_centre $leaf] driver_x driver_y
    set xs [concat $driver_x [lmap sink $sinks {lindex $sink 1}]]
    set ys [concat $driver_y [lmap sink $sinks {lindex $sink 2}]]
    set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$dx + $dy <= $max_span} {
      continue
    }
    set groups [expr {int(ceil(($dx + $dy) / $max_span))}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set master [$leaf getMaster]
    set half_w [expr {[$master getWidth] / 2}]
    set half_h [expr {[$master getHeight] / 2}]
    for {set start 0} {$start < [llength $sinks]} {incr start $size} {
      set group [lrange $sinks $start [expr {$start + $size - 1}]]
      if {$start == 0} {
        set buffer $leaf
        set group_net $net
      } else {
        set name clock_split_[incr ::clock_split_count]
        set buffer [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block ${name}_y]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $group_net
        incr buffers
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        if {$start != 0} {
          $iterm disconnect
          $iterm connect $group_net
        }
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group] - $half_w}] [expr {$sum_y / [llength $group] - $half_h}]
      $buffer setPlacementStatus PLACED
    }
    incr split_nets
  }
  puts "Clock tree: $split_nets leaf nets over $max_span um split, $buffers buffers added"
}

# Clock gates against the ungated registers
# The tree builder balances gated branches against ungated ones coarsely:
# behind the transmit framer's and the receive checker's wide gates, 1,888
# registers arrived 362 to 408 ps at SS (placement estimate), where the
# ungated registers of mc_clk arrived 420 to 450 ps. Each gate whose
# registers' mean arrival lies more than tolerance below the ungated mean
# gets delay buffers ahead of its clock pin. All gates are handled together,
# with one estimate of the whole design per round: one buffer each, then as
# many more as that buffer's measured step calls for, then one off again
# wherever that brings the mean nearer. (One estimate per buffer took 30
# minutes.)
proc gate_sinks {gate} {
  set pins {}
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    return {}
  }
  foreach net [tree_nets [$output getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc gate_delay_add {name master} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set index [llength [dict get $::gate_delays $name]]
  set buffer_name [regsub -all {[^A-Za-z0-9_]} ${name}_delay_$index _]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set new_net [odb::dbNet_create $block ${buffer_name}_y]
  $new_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [inst_centre $gate] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend ::gate_delays $name [list $buffer $net $new_net]
}

proc gate_delay_remove {name} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $name] findITerm CLK]
  lassign [lindex [dict get $::gate_delays $name] end] buffer net new_net
  $clock_pin disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
  $clock_pin connect $net
  dict set ::gate_delays $name [lrange [dict get $::gate_delays $name] 0 end-1]
}

# Clock gates of a domain with the registers behind each
proc domain_gates {domain} {
  set gates {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set clocks [get_property [get_pins [$gate getName]/CLK] clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $domain] < 0} {
      continue
    }
    set pins [gate_sinks $gate]
    if {[llength $pins]} {
      dict set gates [$gate getName] $pins
    }
  }
  return $gates
}

proc ungated_sinks {domain} {
  set gated {}
  dict for {name pins} [domain_gates $domain] {
    foreach pin $pins {
      dict set gated [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [domain_sinks $domain] {
    set inst_master [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $gated [get_full_name $pin]] && ![string match fake* $inst_master]} {
      lappend free $pin
    }
  }
  return $free
}

proc balance_gates {domain buffer_master tolerance_ps max_steps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set gates [domain_gates $domain]
  set free [ungated_sinks $domain]
  set target [mean_arrival $free]
  puts [format "Clock gates: %s ungated mean %.1f ps over %d registers" $domain $target [llength $free]]
  set ::gate_delays [dict create]
  set early [dict create]
  dict for {name pins} $gates {
    set mean [mean_arrival $pins]
    if {$mean < $target - $tolerance_ps} {
      dict set early $name $mean
      dict set ::gate_delays $name {}
    }
  }
  if {![dict size $early]} {
    puts "Clock gates: $domain 0 delay buffers"
    return
  }
  # Round 1: one buffer each, and its measured step
  dict for {name mean} $early {
    gate_delay_add $name $master
  }
  estimate_parasitics -placement
  set steps [dict create]
  dict for {name before} $early {
    set after [mean_arrival [dict get $gates $name]]
    dict set steps $name [expr {max(1.0, $after - $before)}]
    dict set early $name $after
  }
  # Round 2: the rest of each gate's buffers, by its step
  set more 0
  dict for {name mean} $early {
    set count [expr {min($max_steps - 1, int(round(($target - $mean) / [dict get $steps $name])))}]
    for {set i 0} {$i < $count} {incr i} {
      gate_delay_add $name $master
      incr more
    }
  }
  if {$more} {
    estimate_parasitics -placement
  }
  # Round 3: one off wherever the mean lies further past the target than
  # half a step
  set removed 0
  dict for {name before} $early {
    set mean [mean_arrival [dict get $gates $name]]
    if {$mean - $target > [dict get $steps $name] / 2.0 && [llength [dict get $::gate_delays $name]]} {
      gate_delay_remove $name
      incr removed
    }
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  set added 0
  dict for {name before} $early {
    set count [llength [dict get $::gate_delays $name]]
    incr added $count
    puts [format "Clock gates: %s %d registers at %.1f ps after %d buffers (step %.1f ps)" $name \
      [llength [dict get $gates $name]] [mean_arrival [dict get $gates $name]] $count [dict get $steps $name]]
  }
  puts "Clock gates: $domain $added delay buffers"
}

# Late branches
# Where the tree builder serves a far cluster through a long repeater chain,
# that cluster's registers arrive last: at the die's west edge, beyond the
# SRAM column, 34 registers of u_recovery_sequencer and u_match_window
# arrived at 492 ps at SS (placement estimate) against an ungated mean of
# 446 ps. Each buffer that drives a late branch (a leaf buffer's driver) is
# moved one level up the tree, onto its own driver's input net, so that
# the branch skips one buffer. All moves are made together and one estimate
# judges them; a move that leaves its branch further from the mean is undone.
# The stage can repeat this while moves are kept; it runs one round, since
# three rounds moved the large level-4 branches up again and again and left
# mc_clk at 157.2 ps of skew (runs/flow_clock_balance.rst).
proc branch_sinks {buffer} {
  set pins {}
  foreach net [tree_nets [[$buffer findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc advance_late_branches {domain tolerance_ps} {
  set block [ord::get_db_block]
  set free {}
  foreach pin [domain_sinks $domain] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend free $pin
    }
  }
  set target [mean_arrival $free]
  # Leaf nets and their registers
  set leaves [dict create]
  foreach pin $free {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
      dict lappend leaves [$net getName] $pin
    }
  }
  set moves {}
  set seen [dict create]
  dict for {name pins} $leaves {
    if {[mean_arrival $pins] <= $target + $tolerance_ps} {
      continue
    }
    set leaf [driver_pin [$block findNet $name]]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set up_net [[[$leaf getInst] findITerm A] getNet]
    set branch [driver_pin $up_net]
    if {$branch eq "NULL" || ![string match BUF* [[[$branch getInst] getMaster] getName]]} {
      continue
    }
    set branch_inst [$branch getInst]
    if {[dict exists $seen [$branch_inst getName]]} {
      continue
    }
    dict set seen [$branch_inst getName] 1
    set from_net [[$branch_inst findITerm A] getNet]
    set parent [driver_pin $from_net]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set to_net [[[$parent getInst] findITerm A] getNet]
    if {$to_net eq "NULL"} {
      continue
    }
    set sinks [branch_sinks $branch_inst]
    set before [mean_arrival $sinks]
    if {$before <= $target + $tolerance_ps} {
      continue
    }
    lappend moves [list $branch_inst $from_net $to_net $sinks $before]
  }
  foreach move $moves {
    lassign $move inst from_net to_net
    set input [$inst findITerm A]
    $input disconnect
    $input connect $to_net
  }
  estimate_parasitics -placement
  set kept 0
  set undone 0
  foreach move $moves {
    lassign $move inst from_net to_net sinks before
    set after [mean_arrival $sinks]
    if {abs($after - $target) >= abs($before - $target)} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $from_net
      incr undone
      set result undone
    } else {
      incr kept
      set result kept
    }
    puts [format "Late branches: %s %d registers %.1f to %.1f ps, %s" [$inst getName] [llength $sinks] $before $after $result]
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  puts [format "Late branches: %s mean %.1f ps, %d moves kept, %d undone" $domain $target $kept $undone]
  return $kept
}
