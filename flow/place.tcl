# Placement stage: global_place.odb to place.odb, with setup repair at SS

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
read_libraries {SS TT FF}
read_db $build/global_place.odb
apply_dont_use
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The capture registers have a place only now
source [file join [file dirname [info script]] spares.tcl]
insert_capture_spares

source [file join [file dirname [info script]] scan_ties.tcl]
global_connect
detailed_placement
estimate_parasitics -placement

report_worst_slack -max > $build/reports/place_before_repair.txt
report_tns -max >> $build/reports/place_before_repair.txt

# Electrical repair, then setup
# Hold waits for the clock tree. repair_design skips nets held by case
# analysis, so the scan enable gets its buffer tree with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_last_gasp

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/place.odb
write_def $build/place.def
source [file join [file dirname [info script]] report_place.tcl]
