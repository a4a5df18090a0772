# Timing repair after the clock tree: cts.odb to cts_repair.odb

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
set corners {SS TT FF}
read_libraries $corners
read_db $build/cts.odb
apply_dont_use

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc [file join [file dirname [info script]] sram_hold.sdc]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set repair_hold_margin 15

report_worst_slack -max > $build/reports/cts_repair_before_repair.txt
report_worst_slack -min >> $build/reports/cts_repair_before_repair.txt
report_tns >> $build/reports/cts_repair_before_repair.txt

# Setup, then hold at every corner
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
# The hold buffers (HB*) are kept from synthesis and setup repair, and freed here
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $repair_hold_margin
apply_dont_use
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/cts_repair.odb
set stage cts_repair
source [file join [file dirname [info script]] report_stage.tcl]
