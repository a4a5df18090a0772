# Bise-ERU limits from the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power per instance
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8, fakeregfile_64x64 = 1.2 }

# Longest bound on an asynchronous crossing, one mc_clk period
[timing]
max_delay_ns = 1.25

# Clocks, functional mode
[[timing.clock]]
name = ["mc_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["phy_tx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# 781.25 MHz plus 300 ppm
[[timing.clock]]
name = ["phy_rx_clk"]
modes = ["func"]
period_ns = 1.2796
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["noc_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# Scan shift, every domain on scan_clk
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# North, scheduler
[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.08, 0.56]
output_ns = [0.08, 0.56]

# South, PHY receive, against the PHY's clock edge
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.06, 0.45]
against = "pin"

# South, PHY transmit, required 450 ps before and held 50 ps after the PHY's edge
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [-0.05, 0.45]
against = "pin"

# West, AXI4-Lite
[[timing.port]]
name = ["axi_*", "cfg_irq"]
modes = ["func"]
input_ns = [0.1, 1.375]
output_ns = [0.1, 1.375]

# West to east, pass-through
[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.06, 0.5]
output_ns = [0.06, 0.5]

# Throughput, one frame per three PHY cycles each way
[[goal]]
figure = "tx_cycles_per_frame"
value = "bench_tx_cycles / bench_tx_frames"
max = 3.0

[[goal]]
figure = "rx_cycles_per_frame"
value = "bench_rx_cycles / bench_rx_frames"
max = 3.0

# Full log replayed within 1,300 PHY cycles of retrain, at the stated and at
# the longest DIMM round trip
[[goal]]
figure = "bench_replay_cycles"
max = 1300

[[goal]]
figure = "bench_replay_cycles_long"
max = 1300

# Outline at 52% starting utilization and 1.5:1, set at RTL freeze: a core of
# 226.8 x 151.2 um (51.7% at the floorplan of the frozen RTL) in a die of
# 231.12 x 155.52 um (35,943.8 um2)
[[goal]]
figure = "die_area_um2"
max = 36000
