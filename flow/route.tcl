# Routing stage: cts.odb to route.odb, with repair after global routing

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
set corners {SS TT FF}
read_libraries $corners
read_db $build/cts_repair.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# Rule nets on the clock layers
# The clock ports' nets and the scan_clk branches into the root muxes carry
# the clock rule (flow/clock_rule.tcl) but are signals to the tree builder,
# so global routing took them on M2 and M3, below the rule's layers, where
# the rule keeps nothing away: in the first complete routing of release 2.0
# the branch into the mc_clk root mux ran 116 um on M3 and the scan_clk
# branches 481 um on M2 and M3. As clock nets they take the clock layers,
# as every other net on the rule does, and keep M2 and M3 for pin access.
set rule_signals 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double_spacing" && [$net getSigType] eq "SIGNAL"} {
    $net setSigType CLOCK
    incr rule_signals
  }
}
puts "Route: $rule_signals signal nets on the clock rule routed as clock nets, on $min_clock_layer to $max_routing_layer"
if {!$rule_signals} {
  error "Route: no signal net on the clock rule; the scan_clk branches should carry it"
}

# Routing settings
# M2 and M3 carry the cells' pin access, so they keep more room back.
set layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set repair_hold_margin 10
set route_setup_margin 60
set antenna_margin 15

# Global routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/route.guide -congestion_iterations 100 \
  -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/route_before_repair.txt
report_worst_slack -min >> $build/reports/route_before_repair.txt

# Repair before routing again
# Repair inside an incremental global route reroutes after every move and had
# not finished its first pass after 20 minutes. The repairs are made on the
# placement estimate instead, with a setup margin for most of the 74 ps that
# the global route read worse in the first routing, and the design is then
# routed again. The routed ECO takes the rest.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $repair_hold_margin
apply_dont_use
detailed_placement
global_route -guide_file $build/route.guide -congestion_iterations 100 \
  -congestion_report_file $build/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/route_after_repair.txt
report_worst_slack -min >> $build/reports/route_after_repair.txt

# Antennas
repair_antennas -ratio_margin $antenna_margin -iterations 5
check_placement -verbose

source [file join [file dirname [info script]] filler.tcl]

write_db $build/global_route.odb

# Detailed routing
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log -verbose 1
check_antennas -report_file $build/reports/route_antenna.rpt

global_connect
write_db $build/route.odb
