# Bise-ERU: what every release of the block shares
include = "signoff/bise_eru.limits.toml"
patience = 4

# Macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# Lock-up latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lock-up latches where a scan chain changes clock domain, transparent while the clock of the domain that it leaves is low"

# AXI4-Lite ports that the register map leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp[*]", "axi_rresp[*]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[30]"]
reason = "every write and read is answered OKAY, and read data bits 31 to 24 come from the ID register alone, whose bits 30, 27, 26 and 25 are 0 (interface specification, register map)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are 32-bit words at word addresses, and none has more than 16 writable bits, so address bits 1 and 0, write data bits 31 to 16 and their strobes 3 and 2 reach no register (interface specification, register map)"

[[allow]]
what = "unread_input"
names = ["sch_cmd[62]", "sch_cmd[63]"]
reason = "the two reserved bits at the top of the scheduler's command word, which the block does not read (interface specification, command word)"

# Boundary cells
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode: chains at a quarter of the scan_clk period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.1, 2.5]
output_ns = [0.1, 2.5]

# Shift mode: functional ports are not sampled while shifting
[[timing.port]]
name = ["sch_*", "rx_*", "tx_*", "axi_*", "cfg_irq", "pass_*"]
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray[*]_reg", "u_tx_fifo.read_gray[*]_reg", "u_rx_fifo.write_gray[*]_reg", "u_rx_fifo.read_gray[*]_reg"]
reason = "Gray-coded link FIFO pointers through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.u_write_clear.*_reg", "u_tx_fifo.u_read_clear.*_reg", "u_rx_fifo.u_write_clear.*_reg", "u_rx_fifo.u_read_clear.*_reg"]
reason = "request, cause and acknowledge levels of the FIFO clear handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy_rx_port.trained_reg", "u_recovery_sequencer.retrain_request_reg"]
reason = "rx_trained and the retrain request are levels that last many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.start_bits[*]_reg", "u_rx_fifo.start_bits[*]_reg"]
reason = "an entry's start bit is written before the write pointer that lets the read side use it"

[[crossing]]
scheme = "reset"
from = ["rst_mc_n", "rst_cfg_n", "rst_phy_tx_n", "rst_phy_rx_n", "rst_noc_n"]
reason = "each reset enters its own two-flop synchronizer"
