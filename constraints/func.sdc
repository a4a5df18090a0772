# Bise-ERU functional mode (ps, fF)

# mc_clk
create_clock -name mc_clk -period 1250 [get_ports mc_clk]
set_clock_uncertainty -setup 37.5 [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks mc_clk]

# cfg_clk
# The core PLL divides mc_clk by two for cfg_clk, so the two are timed
# together and registers cross between them directly.
create_generated_clock -name cfg_clk -source [get_ports mc_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# cfg_clk may reach its pin up to 20 ps before or after mc_clk reaches its own.
# The window is added to each clock's own uncertainty on the paths between the
# two, in both directions and for both checks: a late cfg_clk shortens
# cfg_clk to mc_clk setup and mc_clk to cfg_clk hold, an early one the other
# two. An inter-clock uncertainty replaces the clock's own on those paths
# alone, so paths inside cfg_clk keep theirs.
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks mc_clk] -setup 57.5
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks mc_clk] -hold 28
set_clock_uncertainty -from [get_clocks mc_clk] -to [get_clocks cfg_clk] -setup 95
set_clock_uncertainty -from [get_clocks mc_clk] -to [get_clocks cfg_clk] -hold 28

# phy_tx_clk
create_clock -name phy_tx_clk -period 1280 [get_ports phy_tx_clk]
set_clock_uncertainty -setup 38.4 [get_clocks phy_tx_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_tx_clk]

# phy_rx_clk
# 781.25 MHz plus 300 ppm. Its 3% setup uncertainty (38.388 ps) is rounded up.
create_clock -name phy_rx_clk -period 1279.6 [get_ports phy_rx_clk]
set_clock_uncertainty -setup 38.4 [get_clocks phy_rx_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_rx_clk]

# noc_clk
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# Propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Every clock mux passes its functional clock, and scan_clk is not created in this mode.
set_case_analysis 0 [get_ports scan_mode]
# Clock gates follow their functional enables. SI stays timed, because the scan flops check it with no condition.
set_case_analysis 0 [get_ports scan_en]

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

# North, scheduler
set scheduler_inputs [get_ports -filter "direction == input" sch_*]
set scheduler_outputs [get_ports -filter "direction == output" sch_*]
set mc_boundary [at_mean_arrival mc_clk]
set_input_delay {*}$mc_boundary -max 560 $scheduler_inputs
set_input_delay {*}$mc_boundary -min 80 $scheduler_inputs
set_output_delay {*}$mc_boundary -max 560 $scheduler_outputs
set_output_delay {*}$mc_boundary -min 80 $scheduler_outputs

# South, PHY receive, at the clock pin
set_input_delay -clock phy_rx_clk -max 450 [get_ports rx_*]
set_input_delay -clock phy_rx_clk -min 60 [get_ports rx_*]

# South, PHY transmit, at the clock pin
# The negative minimum asks for tx_* to be held 50 ps past the PHY's edge.
set_output_delay -clock phy_tx_clk -max 450 [get_ports tx_*]
set_output_delay -clock phy_tx_clk -min -50 [get_ports tx_*]

# West, AXI4-Lite and interrupt
set control_inputs [get_ports -filter "direction == input" axi_*]
set control_outputs [get_ports -filter "direction == output" {axi_* cfg_irq}]
set cfg_boundary [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_boundary -max 1375 $control_inputs
set_input_delay {*}$cfg_boundary -min 100 $control_inputs
set_output_delay {*}$cfg_boundary -max 1375 $control_outputs
set_output_delay {*}$cfg_boundary -min 100 $control_outputs

# West to east, pass-through
set noc_boundary [at_mean_arrival noc_clk]
set_input_delay {*}$noc_boundary -max 500 [get_ports pass_in*]
set_input_delay {*}$noc_boundary -min 60 [get_ports pass_in*]
set_output_delay {*}$noc_boundary -max 500 [get_ports pass_out*]
set_output_delay {*}$noc_boundary -min 60 [get_ports pass_out*]

# Resets
# Each reset is asynchronous to its domain and enters a two-flop
# synchronizer, so it gets a bound instead of an input delay and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]

# Asynchronous crossings
# Between unrelated clocks, data crosses only through a link FIFO's Gray
# pointers, a two-flop synchronizer or a request and acknowledge pair. Each
# direction is bounded to the shorter period without clock latency, and hold is
# left out because the synchronizers resolve it.

# mc_clk and cfg_clk with phy_tx_clk
# Transmit FIFO write pointer, start-of-frame bits, clear request and retrain request
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {mc_clk cfg_clk}] -to [get_clocks phy_tx_clk]
set_false_path -hold -from [get_clocks {mc_clk cfg_clk}] -to [get_clocks phy_tx_clk]
# Transmit FIFO read pointer and clear acknowledge
set_max_delay 1250 -ignore_clock_latency -from [get_clocks phy_tx_clk] -to [get_clocks {mc_clk cfg_clk}]
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks {mc_clk cfg_clk}]

# mc_clk and cfg_clk with phy_rx_clk
# Receive FIFO read pointer and clear acknowledge
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {mc_clk cfg_clk}] -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks {mc_clk cfg_clk}] -to [get_clocks phy_rx_clk]
# Receive FIFO write pointer, start-of-frame bits, clear request and trained level
set_max_delay 1250 -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks {mc_clk cfg_clk}]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks {mc_clk cfg_clk}]

# Scan paths
# The chains are stitched after placement, with a lock-up latch at each change
# of domain, clocked by the domain that it leaves. The scan flops check SI with
# scan_en low too, so a latch's path into an unrelated domain is timed here
# although it carries no data. These paths get the crossings' bound, set only
# once the latches exist, because the synthesized netlist has none and an
# exception must match a path.
proc clocked_by {cell clocks} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $clocks} {
        return 1
      }
    }
  }
  return 0
}
# Latches clocked from one set of clocks whose chain goes on into the other
proc lockup_latches {from_clocks to_clocks} {
  set latches {}
  foreach latch [get_cells -quiet -filter "ref_name =~ DLL*" *] {
    if {![clocked_by $latch $from_clocks]} {
      continue
    }
    set output [get_pins -of_objects $latch -filter "direction == output"]
    foreach next [get_fanout -from $output -flat -only_cells -endpoints_only] {
      if {[clocked_by $next $to_clocks]} {
        lappend latches $latch
        break
      }
    }
  }
  return $latches
}

# Into phy_tx_clk
set latches [lockup_latches {mc_clk cfg_clk phy_rx_clk noc_clk} {phy_tx_clk}]
if {[llength $latches]} {
  # Lock-up latches from unrelated clocks, idle in this mode
  set_max_delay 1250 -ignore_clock_latency -from $latches -to [get_clocks phy_tx_clk]
  set_false_path -hold -from $latches -to [get_clocks phy_tx_clk]
}

# Into phy_rx_clk
set latches [lockup_latches {mc_clk cfg_clk phy_tx_clk noc_clk} {phy_rx_clk}]
if {[llength $latches]} {
  # Lock-up latches from unrelated clocks, idle in this mode
  set_max_delay 1250 -ignore_clock_latency -from $latches -to [get_clocks phy_rx_clk]
  set_false_path -hold -from $latches -to [get_clocks phy_rx_clk]
}

# Into noc_clk
set latches [lockup_latches {mc_clk cfg_clk phy_tx_clk phy_rx_clk} {noc_clk}]
if {[llength $latches]} {
  # Lock-up latches from unrelated clocks, idle in this mode
  set_max_delay 1250 -ignore_clock_latency -from $latches -to [get_clocks noc_clk]
  set_false_path -hold -from $latches -to [get_clocks noc_clk]
}

# Into mc_clk and cfg_clk
set latches [lockup_latches {phy_tx_clk phy_rx_clk noc_clk} {mc_clk cfg_clk}]
if {[llength $latches]} {
  # Lock-up latches from unrelated clocks, idle in this mode
  set_max_delay 1250 -ignore_clock_latency -from $latches -to [get_clocks {mc_clk cfg_clk}]
  set_false_path -hold -from $latches -to [get_clocks {mc_clk cfg_clk}]
}

# Scan ports
# Once the chains reach them, scan_in and scan_out are bounded like
# asynchronous ports and not held.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
  # Scan data in, idle in this mode
  set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  # Scan data out, idle in this mode
  set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
