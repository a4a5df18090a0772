# Routed timing ECO in one mode: ECO_INPUT to ECO_OUTPUT
#
# Runs once in shift mode and once in func mode, each with its own SDC, on
# extracted parasitics. The shift run mends hold from the scan_in pins into
# chains that start in the mc_clk tree, which the functional constraints
# leave unchecked.

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set mode $::env(ECO_MODE)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
set corners {SS TT FF}
read_libraries $corners
read_db $build/$::env(ECO_INPUT).odb
apply_dont_use
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set eco_hold_margin 5
set eco_setup_margin 0
set stage eco_$mode

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > $build/reports/${stage}_before.txt
report_worst_slack -min >> $build/reports/${stage}_before.txt
report_tns >> $build/reports/${stage}_before.txt

# Repair with the filler out and the routing open
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin
apply_dont_use
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1

source [file join [file dirname [info script]] filler.tcl]
write_db $build/$::env(ECO_OUTPUT).odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > $build/reports/${stage}_after.txt
report_worst_slack -min >> $build/reports/${stage}_after.txt
report_tns >> $build/reports/${stage}_after.txt
