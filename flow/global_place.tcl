# Global placement stage: pdn.odb to global_place.odb

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
read_libraries {SS}
read_db $build/pdn.odb
apply_dont_use
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Port buffers
# scan_en and scan_mode are held by case analysis, which buffer_ports skips,
# so they get their own. Without it the 10,000-pin scan_en net hangs on the
# port and is recomputed at every repair step.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_buffered
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

global_placement -timing_driven -density $place_density

global_connect
write_db $build/global_place.odb
