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

# Output buffers at their pins
# The hand-off timing views take each output's load from its port buffer, so
# the wire after that buffer must be short. Placement pulls the buffers of
# outputs whose register sits far inside towards it (pass_out's east stage,
# up to 135 um from its pins), so every output buffer is moved beside its pin
# and the long wire is left on its input, where repair buffers it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || ![string match "BUF*" [$master getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "Output buffers moved to their pins: $moved"

global_connect
write_db $build/global_place.odb
