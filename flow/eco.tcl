# Routed timing ECO in three steps: ECO_INPUT to ECO_OUTPUT
#
# Each step runs on extracted parasitics with its own constraints:
#   shift  hold in shift mode (shift.sdc), at SS, TT and FF: the scan_in pins
#          into chains that start in the mc_clk tree, which the functional
#          constraints leave unchecked
#   setup  setup in func mode at SS alone: with three corners loaded, the
#          repair had not finished ten moves in ten minutes
#   hold   hold in func mode at SS, TT and FF, then the routing
# The first two take the wires off the nets that they change and leave them
# to the last, so that the detailed router runs once: on a routed database
# its first pass visits every region.

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set step $::env(ECO_MODE)
set mode [expr {$step eq "shift" ? "shift" : "func"}]
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
set corners [expr {$step eq "setup" ? {SS} : {SS TT FF}}]
read_libraries $corners
read_db $build/$::env(ECO_INPUT).odb
apply_dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set eco_hold_margin 5
set eco_setup_margin 5
set stage eco_$step

# Parasitics of the routed wires. The extractor annotates one timing corner
# only, so they are written out and read back for each corner.
proc extract_routed {file} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}
define_process_corner -ext_model_index 0 X
extract_routed $build/${stage}_before.spef

# The SDC after the parasitics, because its port budgets take the register
# nearest each clock's mean arrival as their reference, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
report_worst_slack -max > $build/reports/${stage}_before.txt
report_worst_slack -min >> $build/reports/${stage}_before.txt
report_tns >> $build/reports/${stage}_before.txt

# Each net's pins (supplies aside), with their cells' masters and places: a net whose
# signature changes in the repair loses its detailed wires and is routed again
proc net_signatures {} {
  set sigs [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set sigs [$net getName] [lsort $pins]
  }
  return $sigs
}

# Repair with the filler out. Repair inside global_route -start_incremental
# reroutes after every move and stalled at the routing stage, so the
# resizer estimates the nets that it changes from their placement, and the
# routing is redone after it: the nets whose pins changed or moved lose their
# detailed wires, a full global route gives every net its guide, and the
# detailed router routes the nets without wires.
remove_fillers
set sigs_before [net_signatures]
if {$step eq "setup"} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
} else {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $eco_hold_margin
  apply_dont_use
}
detailed_placement
set sigs_after [net_signatures]
set rerouted 0
foreach name [dict keys $sigs_after] {
  if {[dict exists $sigs_before $name] && [dict get $sigs_before $name] eq [dict get $sigs_after $name]} { continue }
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [expr {[dict size $sigs_after] - [dict size $sigs_before]}] more nets, detailed wires removed from $rerouted changed nets"
if {$step ne "hold"} {
  write_db $build/$::env(ECO_OUTPUT).odb
  exit
}
# The routing stage's layer adjustments
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose
detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1
check_antennas -report_file $build/reports/${stage}_antenna.rpt
global_connect

source [file join [file dirname [info script]] filler.tcl]
write_db $build/$::env(ECO_OUTPUT).odb

extract_routed $build/${stage}_after.spef
report_worst_slack -max > $build/reports/${stage}_after.txt
report_worst_slack -min >> $build/reports/${stage}_after.txt
report_tns >> $build/reports/${stage}_after.txt
