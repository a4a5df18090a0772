# Floorplan stage: netlist to floorplan.odb

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
read_libraries {SS}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_verilog $build/synth.v
link_design bise_eru
apply_dont_use

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Synthesis buffers go, so repair can buffer with placement in view
remove_buffers

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spare clusters, fixed ahead of global placement
source [file join [file dirname [info script]] spares.tcl]
insert_general_spares
insert_channel_spares

report_design_area
write_db $build/floorplan.odb
