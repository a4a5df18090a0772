# Bise-ERU scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Every clock mux passes scan_clk, so all domains shift on one clock.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# They have a typical view only, so their delays and their setup and hold
# requirements carry 10% at every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# Port budgets
source /opt/signoff/sdc.tcl
set scan_boundary [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_boundary -max 2500 [get_ports scan_in*]
set_input_delay {*}$scan_boundary -min 100 [get_ports scan_in*]
set_output_delay {*}$scan_boundary -max 2500 [get_ports scan_out*]
set_output_delay {*}$scan_boundary -min 100 [get_ports scan_out*]

# Functional ports
# Nothing samples them while the chains shift, and with scan_en high no register
# takes D. Half a shift period each way keeps every port timed without asking
# for hold buffers that only this mode would need.
set functional_inputs [get_ports -filter "direction == input" {sch_* rx_* axi_* pass_in*}]
set functional_outputs [get_ports -filter "direction == output" {sch_* tx_* axi_* cfg_irq pass_out*}]
set_input_delay {*}$scan_boundary -max 5000 $functional_inputs
set_input_delay {*}$scan_boundary -min 5000 $functional_inputs
set_output_delay {*}$scan_boundary -max 5000 $functional_outputs
set_output_delay {*}$scan_boundary -min 5000 $functional_outputs

# Resets
# Each reset is asynchronous to its domain and enters a two-flop
# synchronizer, so it gets a bound instead of an input delay and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]

# Functional paths between domains
# Each domain's registers are those below its root clock mux. While shifting,
# scan_en holds SE high at every scan flop, whose Liberty function then selects
# SI, so no D input is captured in this mode (the scan shift simulation runs
# with exactly these case values). A D path between two domains meets, here,
# the gap between two domain trees on one clock, because scan_clk reaches each
# root mux over its own wire and each tree has its own insertion delay, and
# would get hold buffers that only this mode asks for. Hold is removed from
# those paths alone. The scan paths between domains end on SI through a
# lock-up latch and keep their checks, and D paths inside a domain keep theirs.
# scripts/check_scan_enable.tcl proves that every SE pin follows scan_en through buffers.
proc domain_flops {root} {
  set sinks [get_fanout -from [get_pins u_${root}_clock_mux.u_mux/Y] -flat -only_cells -endpoints_only]
  return [get_cells -filter "ref_name =~ SDF*" $sinks]
}
set domain_roots {mc cfg phy_tx phy_rx noc}
foreach root $domain_roots {
  set flops($root) [domain_flops $root]
  set data_pins($root) [get_pins -of_objects $flops($root) -filter "name == D"]
}
foreach launch $domain_roots {
  foreach capture $domain_roots {
    if {$launch eq $capture} {
      continue
    }
    # D inputs are not captured while shifting
    set_false_path -hold -from $flops($launch) -to $data_pins($capture)
  }
}
