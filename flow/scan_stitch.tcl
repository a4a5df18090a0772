# Scan stitching stage: place.odb to scan.odb

source [file join [file dirname [info script]] settings.tcl]

# Scan settings
# Domains are visited in this order, from the scan_in pins in the south-west
# corner to the scan_out pins in the south-east corner.
set scan_chain_count 16
set lockup_latch DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_domain_order {phy_tx_clk cfg_clk mc_clk noc_clk phy_rx_clk}
set serpentine_stripes {3.0 6.0 12.0}

set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
read_libraries {SS}
read_db $build/place.odb
apply_dont_use
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

file mkdir $build/reports
estimate_parasitics -placement
report_worst_slack -max > $build/reports/scan_before_stitch.txt
report_tns -max >> $build/reports/scan_before_stitch.txt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Dead logic sweep
# A cell goes once none of its outputs is connected, and a net once it has no
# load, so removing the last load of a tie net takes the tie and any repair
# buffers on the way with it. Nets are passed by name because a sweep can
# remove a net that another sweep still holds.
proc remove_unused_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs [$net getName]
  }
  odb::dbInst_destroy $inst
  foreach name [lsort -unique $inputs] {
    remove_dead_net $name
  }
}

proc remove_dead_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    remove_unused_cell $inst
  }
}

# SI ties
foreach inst [$block getInsts] {
  if {[string match scan_si_tie_* [$inst getName]]} {
    set net [[$inst findITerm [lindex $tie_lo 1]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Scan flops and their domains
set domain [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend domain [$inst getName] [get_name $clock]
    }
  }
}

# Repair may have buffered a tie net, so anything left on SI is cut and swept.
# Spare flops are passed over by name: their clock and SI stay tied in their
# cluster until a metal change puts one to use.
set stale_nets {}
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL"} {
    $scan_input disconnect
    lappend stale_nets [$net getName]
  }
  if {![dict exists $domain $name] || [llength [dict get $domain $name]] != 1} {
    error "scan flop $name is clocked by [expr {[dict exists $domain $name] ? [dict get $domain $name] : "no clock"}]"
  }
  set clock [dict get $domain $name]
  if {$clock ni $scan_domain_order} {
    error "scan flop $name is in $clock, which is missing from scan_domain_order"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_domain $clock [list $x $y $inst]
}
foreach name [lsort -unique $stale_nets] {
  remove_dead_net $name
}

# Port locations
proc port_center {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set scan_in_center [port_center scan_in*]
set scan_out_center [port_center scan_out*]

# Flop order
# Each domain is laid out as a serpentine over stripes. Both stripe
# directions, every start corner and a few stripe widths are tried, and the
# order with the shortest wire from the previous domain onwards is kept.
proc serpentine {flops stripe vertical flip_x flip_y} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set u [expr {$flip_x ? -$x : $x}]
    set v [expr {$flip_y ? -$y : $y}]
    if {$vertical} {
      lassign [list $v $u] u v
    }
    set row [expr {int(floor($v / double($stripe)))}]
    lappend keyed [list $row [expr {$row % 2 ? -$u : $u}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc wire_length {flops start} {
  set length 0
  set previous $start
  foreach flop $flops {
    incr length [distance $previous $flop]
    set previous $flop
  }
  return $length
}

set order {}
set previous $scan_in_center
foreach clock $scan_domain_order {
  if {![dict exists $flops_by_domain $clock]} {
    continue
  }
  set flops [dict get $flops_by_domain $clock]
  set best ""
  set best_length 0
  foreach stripe $serpentine_stripes {
    foreach vertical {0 1} {
      foreach flip_x {0 1} {
        foreach flip_y {0 1} {
          set candidate [serpentine $flops [expr {round($stripe * $dbu)}] $vertical $flip_x $flip_y]
          set length [wire_length $candidate $previous]
          if {$clock eq [lindex $scan_domain_order end]} {
            incr length [distance [lindex $candidate end] $scan_out_center]
          }
          if {$best eq "" || $length < $best_length} {
            set best $candidate
            set best_length $length
          }
        }
      }
    }
  }
  puts [format "Scan order: %-10s %5d flops, %8.0f um of chain wire" $clock [llength $best] [expr {$best_length / double($dbu)}]]
  foreach flop $best {
    lappend order [list {*}$flop $clock]
  }
  set previous [lindex $best end]
}

# Cut into chains of equal length
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# A synchronizer's first stage must feed nothing but its second stage. Its
# scan output may go on to the next flop's SI, which the scan enable's case
# analysis blocks in functional mode, but not to a lock-up latch, whose D has
# no such mux, and not to scan_out: the crossing check sees either as a
# second reader of a metastable flop. It failed so on a build whose chain 15
# left noc_clk at u_noc_reset.first_stage_reg into scan_lockup_15_0
# (runs/flow_build_2_0_held.rst). So where a run of one domain's flops ends
# (at a lock-up latch or at the chain's end) on a first stage, the nearest
# other flop of that run is moved to its end.
proc is_first_stage {flop} {
  return [string match *first_stage* [[lindex $flop 2] getName]]
}
set balanced $chains
set chains {}
set moved 0
foreach members $balanced {
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set flop [lindex $members $index]
    set clock [lindex $flop 3]
    set run_end [expr {$index == $count - 1 || [lindex $members [expr {$index + 1}] 3] ne $clock}]
    if {!$run_end || ![is_first_stage $flop]} {
      continue
    }
    set other [expr {$index - 1}]
    while {$other >= 0 && [lindex $members $other 3] eq $clock && [is_first_stage [lindex $members $other]]} {
      incr other -1
    }
    if {$other < 0 || [lindex $members $other 3] ne $clock} {
      error "no flop of $clock can end its run in place of [[lindex $flop 2] getName]"
    }
    set swap [lindex $members $other]
    set members [lreplace $members $other $other]
    set members [linsert $members $index $swap]
    incr moved
  }
  lappend chains $members
}
puts "Scan order: $moved first stages moved back from the end of a domain's run"

# Stitching
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_port_buffer]
if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
  error "missing master $lockup_latch or $scan_port_buffer"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set report {}
set latch_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # scan_in, through its port buffer
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set net [output_net [lindex $loads 0] Y]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_port_buffer_$chain]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    error "scan_in\[$chain\] already has loads"
  }

  set previous ""
  set domains {}
  set latches 0
  foreach flop $members {
    lassign $flop x y inst clock
    if {$previous ne "" && $clock ne [lindex $previous 3]} {
      # Lock-up latch, clocked with the flop that it follows
      lassign $previous previous_x previous_y previous_inst
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
      $latch setPlacementStatus PLACED
      incr latches
    }
    if {$previous eq "" || $clock ne [lindex $previous 3]} {
      lappend domains $clock
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $flop
  }
  incr latch_count $latches

  # scan_out, replacing the tie that drove it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set stub [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] disconnect
    [[$driver getInst] findITerm A] connect $net
    if {$stub ne "NULL"} {
      remove_dead_net [$stub getName]
    }
  } else {
    if {$driver ne ""} {
      $driver disconnect
      remove_unused_cell [$driver getInst]
    }
    # The buffer goes next to the last flop, so the long wire to the pin
    # loads the buffer and not the flop's functional output.
    set buffer [odb::dbInst_create $block $buffer_master scan_out_port_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $members end 2] getLocation]
    $buffer setPlacementStatus PLACED
  }

  lappend report [list $chain [llength $members] $latches \
    [[lindex $members 0 2] getName] [[lindex $members end 2] getName] $domains]
}

global_connect
detailed_placement
check_placement -verbose

# The lock-up latch exceptions match only once the latches exist, so the
# constraints are read again before the timing report.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max > $build/reports/scan_timing.txt
report_tns -max >> $build/reports/scan_timing.txt

write_db $build/scan.odb

# Chain report
set handle [open $build/reports/scan_chains.txt w]
puts $handle "# Scan chains of $build/scan.odb, written by flow/scan_stitch.tcl"
puts $handle [format "# %d chains, %d scan flops, %d lock-up latches" $scan_chain_count $total $latch_count]
puts $handle ""
puts $handle [format "%-5s %6s %7s  %-50s %-50s %s" chain flops latches first last domains]
foreach row $report {
  lassign $row chain length latches first last domains
  puts $handle [format "%-5d %6d %7d  %-50s %-50s %s" $chain $length $latches $first $last [join $domains " > "]]
}
close $handle
puts [exec cat $build/reports/scan_chains.txt $build/reports/scan_timing.txt]
