# Bise-ERU flow settings, by stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Cell libraries
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

# Liberty files of one Vt flavour (LVT, RVT, SLVT) at one corner (SS, TT, FF)
proc cell_libs {vt corner} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

# Synthesis
# SLVT is kept out of synthesis and left to timing repair, which is how the
# SLVT share of cells is held under its limit. LVT comes first, so flops are LVT.
set synth_vts {LVT RVT}
set synth_corner SS
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* ASYNC_DFF*
  DHL* DLL*
}
set tie_hi {TIEHIx1_ASAP7_75t_R H}
set tie_lo {TIELOx1_ASAP7_75t_R L}
set pass_buffer {BUFx2_ASAP7_75t_R A Y}

# Floorplan
# The outline is fixed from the first synthesis of the full design (see
# flow/floorplan_size.tcl for the derivation). It is not recomputed per run.
source [file join [file dirname [info script]] floorplan_size.tcl]
set core_margin 2.16
set site asap7sc7p5t
set start_utilization 0.52

# Macro halos and channels (um)
set macro_halo 2.0
set sram_channel 10.0
set fifo_channel 8.0
set north_strip 12.96
set west_strip 14.04
set fifo_south_gap 4.32

# Pins
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}
set pin_top_layer M7

# Scan
set scan_flop SDFHx1_ASAP7_75t_R

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.58
set repair_setup_margin 0.0
