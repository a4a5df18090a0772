# Clock tree stage: scan.odb to cts.odb

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
set corners {SS TT FF}
read_libraries $corners
read_db $build/scan.odb
apply_dont_use
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source [file join [file dirname [info script]] clock_procs.tcl]

# Clock tree settings
set functional_clocks {mc_clk cfg_clk phy_tx_clk phy_rx_clk noc_clk}
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
# The clock gates are the tree builder's macro sinks. Its default groups them
# by four over up to 168 um, which left 43 ps of wire ahead of the frame
# gate at SS in release 1.2.
set gate_cluster_size 4
set gate_cluster_diameter 60
# The insertion targets are means of early and late arrival at SS on the
# placement estimate. In release 1.0 the estimate of the repaired tree read
# mc_clk's mean 9 ps above the extraction of the routed tree (392.8 against
# 383.6), so the estimate aims that much above the scheduler's 350 ps.
set insertion_target_ps 350
set insertion_estimate_excess_ps 9.0
set insertion_estimate_target_ps [expr {$insertion_target_ps + $insertion_estimate_excess_ps}]
set insertion_buffer BUFx4_ASAP7_75t_SL
set insertion_driver BUFx12f_ASAP7_75t_SL
# Long padding takes slow delay cells in the tree's Vt: cfg_clk needs about
# 330 ps at SS, which took 13 BUFx4 LVT in series. HB4xp67 SLVT gives 53.7 ps
# a stage at SS and scales to FF by 1.65, near the tree's SLVT buffers (1.54).
set insertion_delay_cell HB4xp67_ASAP7_75t_SL
set insertion_delay_cell_ps 50.0

# Leaf nets longer than this (um, driver included) are split
# 60 um left a leaf of 59.6 um (driver at x = 78.6 um, ten registers at 35
# to 42 um) at 131.4 ps of clock slew at TT on extracted wires in the release
# run, against sign-off's 60 ps: the leaves route on the lower layers, not at
# the M5 resistance that the estimate assumes
set leaf_max_span 40.0
set clock_split_count 0

# Clock gates more than this below their domain's ungated registers (ps) get
# delay buffers ahead of them, at most gate_max_steps each
set gate_tolerance_ps 10.0
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_max_steps 4
# Branches whose registers arrive more than this after their domain's mean (ps)
# move one level up the tree
set branch_tolerance_ps 20.0
set branch_rounds 1

# Macro clock leads (ps)
# The SRAMs need 50 ps of hold on every input, 55 with the derate. Their
# clocks arrive about 40 ps ahead of the registers around them, except the
# receive FIFO's write clock, whose inputs get delay cells instead because the
# phy_rx_clk tree is short.
set macro_clock_lead [dict create \
  mc_clk {clk 40 wclk 40 rclk 40} \
  phy_tx_clk {rclk 40} \
  phy_rx_clk {wclk 0}]
set tap_radius 25.0
set tap_search 40.0
set tap_tolerance 20.0
set tap_buffer_delay 20.0
set tap_buffer BUFx4_ASAP7_75t_SL
set tap_far_buffer BUFx8_ASAP7_75t_SL
set tap_passes 3

# Clock wires
# The platform estimates clock wires at the M2 to M3 average. The trunks are
# routed on M5 and above, which has a third of that resistance.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock roots and gates
# Each domain's root mux sits beside its clock port, and the tree's root buffer
# then drives the long wire. Each clock gate sits at the centre of the registers
# that it gates. The placer puts them wherever their few signal pins pull them.
foreach domain $functional_clocks {
  set mux [$block findInst u_[string map {_clk ""} $domain]_clock_mux.u_mux]
  move_to_port $mux $domain
}
set gate_max_sinks 24
set gate_master ICGx2_ASAP7_75t_SL
clone_wide_gates $gate_max_sinks $gate_master
set local_enables 0
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    move_to_centre $gate [net_points [[$gate findITerm GCLK] getNet]]
    incr local_enables [local_scan_enable $gate]
  }
}
puts "Clock gates: $local_enables take their scan enable from a register beside them"
detailed_placement
# Legalized beside their ports, the root muxes are then held there: the tree
# stage otherwise moves them back to the middle of their domains
foreach domain $functional_clocks {
  [$block findInst u_[string map {_clk ""} $domain]_clock_mux.u_mux] setPlacementStatus FIRM
}

# Slew and fanout after stitching
# The scan_in wires and a few long chain steps break the slew limit. The scan
# enable's case analysis is lifted so that its tree is repaired too, and
# scan_mode's: held constant, its net was left out of the repair, and it runs
# from its port to the five root muxes at their own ports (select pin B2;
# sign-off read 0.525 ns of slew there at SS against 0.32 ns,
# runs/flow_second_route.rst). The scan_clk net to the muxes' B1 pins is
# repaired with it. A trial on the stitched database of the second routing:
# 20 nets over the limit at placement before, none after, 43 buffers. The
# repair needs the placement estimate: without it (EST-0027, wire load
# models) this stage repaired nothing, in every run up to 3e5cb4e.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# SRAM clock pins
# The macros come off the tree while it is built and are tapped in after it,
# ahead of the registers around them, to give their inputs hold margin.
set macro_clocks [detach_macro_clocks]
puts "Clock tree: [llength $macro_clocks] macro clock pins detached"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter -repair_clock_nets
repair_clock_nets
detailed_placement
foreach domain $functional_clocks {
  set mux [$block findInst u_[string map {_clk ""} $domain]_clock_mux.u_mux]
  puts "Clock tree: $domain root mux at [$mux getLocation] ([$mux getPlacementStatus])"
}

# Long leaf nets behind the wide clock gates get buffers near their registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
split_long_leaves $leaf_max_span
detailed_placement
estimate_parasitics -placement

# Delay buffers of the tree builder taken out where they make registers late:
# first ahead of late gated branches, then on the register tree's chain down
# to the insertion target
set late_delay_tolerance_ps 20.0
set delay_buffer_ps 16.0
trim_late_delays mc_clk $late_delay_tolerance_ps $delay_buffer_ps 4
detailed_placement
estimate_parasitics -placement
foreach domain {mc_clk cfg_clk} {
  trim_delay_chain $domain $insertion_estimate_target_ps
}
detailed_placement
estimate_parasitics -placement

# Late branches moved up the tree, then gated branches brought up to the
# ungated registers of their domain
foreach domain $functional_clocks {
  for {set round 0} {$round < $branch_rounds} {incr round} {
    if {![advance_late_branches $domain $branch_tolerance_ps]} {
      break
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach domain $functional_clocks {
  balance_gates $domain $gate_delay_buffer $gate_tolerance_ps $gate_max_steps
}
detailed_placement
estimate_parasitics -placement

# Early taps for the macros
# A macro's lead is measured against the mean clock arrival of the registers
# within tap_radius of its clock pin, at SS.
tap_macro_clocks $macro_clocks $macro_clock_lead
detailed_placement
estimate_parasitics -placement
report_macro_leads $macro_clocks $build/reports/cts_macro_leads.txt

# Insertion delay of mc_clk and cfg_clk
# mc_clk is brought up to the scheduler's insertion delay and the short
# cfg_clk tree to mc_clk's mean, by buffers between the root mux's output and
# the tree, so scan_clk passes them too.
pad_insertion mc_clk $insertion_estimate_target_ps
pad_insertion cfg_clk [mean_latency [domain_sinks mc_clk] SS]
detailed_placement
estimate_parasitics -placement
report_insertion $build/reports/cts_insertion.txt

# Double spacing on every clock net above the leaves
source [file join [file dirname [info script]] clock_rule.tcl]

global_connect
write_db $build/cts.odb
