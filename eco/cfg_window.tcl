# cfg_clk window ECO on release 1.0's final database

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set build $::env(ECO_BUILD)
set stage window
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/libraries.tcl
source $flow_dir/ungated_liberty.tcl
set corners {SS TT FF}
read_ungated_libraries $corners $build/liberty
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $build/logs $build/reports

# Hold slack that the repair leaves on every path between the two clocks, at
# every corner, with the window in the SDC. It is margin for the difference
# between this extraction and sign-off's, which agreed to the tenth of a
# picosecond on these paths of release 1.0.
set hold_target 5.0
# Setup slack that an endpoint must have to get a delay cell
set setup_floor 40.0
set rounds 4

# Parasitics
# The routed input is extracted in a session of its own, because the
# extractor rewrites the wires that it reads (flow/extract.tcl)
set ::env(EXTRACT_DB) $::env(ECO_START)
set ::env(EXTRACT_SPEF) $build/${stage}_before.spef
exec openroad -no_init -exit $flow_dir/extract.tcl > $build/logs/${stage}_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_before.spef
}
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_before.spef
}

# Hold endpoints of the pair under the target at any corner, as
# {pin slack} with the worst corner's slack
proc pair_hold_endpoints {} {
  global hold_target
  set found {}
  foreach {launch capture} {cfg_clk mc_clk mc_clk cfg_clk} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]
    foreach path $paths {
      lappend found [list [get_property $path endpoint] [get_property $path slack]]
    }
  }
  return $found
}

# Worst setup slack at a pin over every launching clock and corner
proc setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
}

# Delay cells, shortest first
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Layer adjustments of the routing stage, then the repair inside an
# incremental global route with the filler out
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set block [ord::get_db_block]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# Delay cells
# Each round puts one delay cell ahead of every endpoint pin of the pair
# that is still under the target, on that pin's branch alone, so that no
# other load of the net is delayed. The cell goes at the endpoint's cell.
set added {}
set report [open $build/reports/${stage}_changes.txt w]
puts $report "round  endpoint  hold slack before (ps)  setup slack before (ps)  cell"
for {set round 1} {$round <= $rounds} {incr round} {
  set endpoints [pair_hold_endpoints]
  puts "Window ECO: round $round, [llength $endpoints] pair endpoints under $hold_target ps of hold"
  if {![llength $endpoints]} {
    break
  }
  set rows {}
  foreach entry $endpoints {
    lassign $entry pin slack
    lappend rows [list $pin $slack [setup_slack $pin]]
  }
  foreach row $rows {
    lassign $row pin slack setup
    set name [get_full_name $pin]
    set need [expr {$hold_target - $slack}]
    if {$setup < $setup_floor} {
      puts $report [format "%d  %s  %.1f  %.1f  none: setup too short" $round $name $slack $setup]
      puts "Window ECO: $name keeps its hold slack of [format %.1f $slack] ps, since its setup slack is [format %.1f $setup] ps"
      continue
    }
    # The bigger cells for the bigger needs. HB1, HB2 and HB3 gave about 13,
    # 22 and 32 ps at FF on these paths.
    set index [expr {min(3, max(0, int(ceil($need / 6.0)) - 2))}]
    set cell [lindex $delay_cells $index]
    set load [sta::sta_to_db_pin $pin]
    set origin [[$load getInst] getLocation]
    set x [ord::dbu_to_microns [lindex $origin 0]]
    set y [ord::dbu_to_microns [lindex $origin 1]]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name window_hold -net_name window_hold_net
    # insert_buffer numbers the names that it is given, so the new cell is
    # found as the driver of the load's net and named again
    set buffer window_hold_[llength $added]
    set net [$load getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] rename $buffer
      }
    }
    $net rename ${buffer}_net
    lappend added $buffer
    puts $report [format "%d  %s  %.1f  %.1f  %s %s" $round $name $slack $setup $buffer $cell]
  }
}
close $report
puts "Window ECO: [llength $added] delay cells"

# Placement
# Every cell of the start keeps its place: they are locked while the new
# cells are legalized into free sites beside them, then given back their
# status
dict for {name status} $start_insts {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $start_insts {
  [$block findInst $name] setPlacementStatus $status
}
source $flow_dir/filler.tcl

# Routing
# The nets of the new cells lose their wires, the global router gives them
# guides, and the detailed router routes them alone (flow/eco_route.tcl)
set changed {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend changed [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Window ECO: [llength [lsort -unique $changed]] nets lose their wires"
global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
source $flow_dir/eco_route.tcl
check_antennas -report_file $build/reports/${stage}_antenna.rpt
global_connect
write_db $build/$stage.odb
