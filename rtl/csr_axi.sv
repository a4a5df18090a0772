// AXI4-Lite control and status registers.
//
// Write address and write data are held in their own registers and the write
// is done once both are present and the previous response has been taken.
// A read is answered on the edge after its address handshake, from the
// register values before any write on that edge, so a read and a write in the
// same cycle are served read first. The mc_clk status inputs are sampled
// directly, because cfg_clk is mc_clk divided by two.
module csr_axi #(
  parameter int MATCH_WINDOW_DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        mc_reset,

  // Address bits 1:0 and the upper half of write data reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        cfg_irq,

  output logic        retrain_pulse,
  output logic        inject_tx_toggle,
  output logic        inject_rx_toggle,
  output logic        inject_reset,
  output logic [15:0] timeout_period,

  input  logic [2:0]  link_state,
  input  logic        reads_held,
  input  logic        inject_tx_pending,
  input  logic        inject_rx_pending,
  input  logic [12:0] error_events,
  input  logic        recovery_event,
  input  logic        write_failed_event,
  input  logic [7:0]  write_failed_tag,
  input  logic [7:0]  command_credits,
  input  logic [7:0]  write_credits,
  input  logic [7:0]  replay_writes_in_flight
);

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONFIG = 6'h01;
  localparam logic [5:0] CONTROL = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] ERROR = 6'h04;
  localparam logic [5:0] IRQ_ENABLE = 6'h05;
  localparam logic [5:0] RECOVERIES = 6'h06;
  localparam logic [5:0] TIMEOUT = 6'h07;
  localparam logic [5:0] FAILED_WRITE = 6'h08;
  localparam logic [5:0] CREDITS = 6'h09;

  localparam logic [31:0] ID_VALUE = 32'hB15E0102;
  localparam logic [12:0] IRQ_ENABLE_RESET = 13'h0600;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0800;

  logic [12:0] error_bits;
  logic [12:0] irq_enable;
  logic [15:0] recoveries;
  logic [7:0]  failed_tag;
  logic [7:0]  failed_writes;

  // Write channel
  logic        address_held;
  logic [5:0]  write_address;
  logic        data_held;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic [15:0] write_mask;

  logic        address_free;
  logic        data_free;
  logic        mc_reset_seen;

  // The readies drop in the first cycle of reset, so nothing is taken while the registers clear
  assign axi_awready = address_free && !reset;
  assign axi_wready = data_free && !reset;
  assign write_now = address_held && data_held && !axi_bvalid;
  assign address_held_next = (address_held && !write_now) || (axi_awvalid && axi_awready);
  assign data_held_next = (data_held && !write_now) || (axi_wvalid && axi_wready);
  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign axi_bresp = 2'b00;

  always_ff @(posedge clock) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      address_free <= 1'b0;
      data_free <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_bvalid <= write_now || (axi_bvalid && !axi_bready);

      // Writes are held off from the first edge that sees the mc_clk reset
      // until a cycle after it ends, because an INJECT write carried out then
      // would be lost
      address_free <= !address_held_next && !mc_reset && !mc_reset_seen;
      data_free <= !data_held_next && !mc_reset && !mc_reset_seen;
    end
  end

  // mc_clk reset status
  always_ff @(posedge clock) begin
    if (reset) begin
      mc_reset_seen <= 1'b1;
    end else begin
      mc_reset_seen <= mc_reset;
    end
  end

  always_ff @(posedge clock) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr[7:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata[15:0];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  // Read channel
  logic [31:0] read_value;
  logic        read_now;
  logic        read_valid_next;

  logic        read_free;

  assign axi_arready = read_free && !reset;
  assign read_now = axi_arvalid && axi_arready;
  assign read_valid_next = read_now || (axi_rvalid && !axi_rready);
  assign axi_rresp = 2'b00;

  always_comb begin
    read_value = '0;
    case (axi_araddr[7:2])
      ID:           read_value = ID_VALUE;
      CONFIG:       read_value[7:0] = 8'(MATCH_WINDOW_DEPTH);
      STATUS:       read_value[5:0] = {inject_rx_pending, inject_tx_pending, reads_held, link_state};
      ERROR:        read_value[12:0] = error_bits;
      IRQ_ENABLE:   read_value[12:0] = irq_enable;
      RECOVERIES:   read_value[15:0] = recoveries;
      TIMEOUT:      read_value[15:0] = timeout_period;
      FAILED_WRITE: read_value[15:0] = {failed_writes, failed_tag};
      CREDITS:      read_value[23:0] = {replay_writes_in_flight, write_credits, command_credits};
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_free <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      read_free <= !read_valid_next;
      axi_rvalid <= read_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (read_now) begin
      axi_rdata <= read_value;
    end
  end

  // Registers
  logic write_control;
  logic write_error;
  logic write_irq_enable;
  logic write_timeout;

  assign write_control = write_now && write_address == CONTROL;
  assign write_error = write_now && write_address == ERROR;
  assign write_irq_enable = write_now && write_address == IRQ_ENABLE;
  assign write_timeout = write_now && write_address == TIMEOUT;

  always_ff @(posedge clock) begin
    if (reset) begin
      error_bits <= '0;
      irq_enable <= IRQ_ENABLE_RESET;
      timeout_period <= TIMEOUT_RESET;
      recoveries <= '0;
      failed_tag <= '0;
      failed_writes <= '0;
      retrain_pulse <= 1'b0;
      inject_tx_toggle <= 1'b0;
      inject_rx_toggle <= 1'b0;
      cfg_irq <= 1'b0;
    end else begin
      retrain_pulse <= write_control && write_strobe[0] && write_data[0];

      // Each INJECT write flips its toggle, and mc_clk arms on every change
      if (write_control && write_strobe[0] && write_data[1]) begin
        inject_tx_toggle <= !inject_tx_toggle;
      end
      if (write_control && write_strobe[0] && write_data[2]) begin
        inject_rx_toggle <= !inject_rx_toggle;
      end

      // A cause in the cycle of its clear keeps the bit set
      if (write_error) begin
        error_bits <= (error_bits & ~(write_data[12:0] & write_mask[12:0])) | error_events;
      end else begin
        error_bits <= error_bits | error_events;
      end

      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~write_mask[12:0]) | (write_data[12:0] & write_mask[12:0]);
      end
      if (write_timeout) begin
        timeout_period <= (timeout_period & ~write_mask) | (write_data & write_mask);
      end

      if (recovery_event && recoveries != 16'hFFFF) begin
        recoveries <= recoveries + 16'd1;
      end
      if (write_failed_event) begin
        failed_tag <= write_failed_tag;
        if (failed_writes != 8'hFF) begin
          failed_writes <= failed_writes + 8'd1;
        end
      end

      cfg_irq <= (error_bits & irq_enable) != '0;
    end
  end

  // The reset returns the toggles to 0, and mc_clk ignores their changes
  // while this is high. It is a cycle late, so that a write carried out at
  // the edge where the reset rises still arms its injection.
  always_ff @(posedge clock) begin
    inject_reset <= reset;
  end

endmodule
