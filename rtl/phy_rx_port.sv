// Receive PHY port, rx_* capture and receive FIFO writes
module phy_rx_port (
  input  logic         clock,
  input  logic         reset,
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic         rx_trained,
  output logic         fifo_valid,
  output logic [255:0] fifo_data,
  output logic         fifo_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         fifo_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         trained
);

  // The PHY cannot be stalled, so a beat that meets a clearing or full FIFO is dropped there
  always_ff @(posedge clock) begin
    if (reset) begin
      fifo_valid <= 1'b0;
      fifo_start <= 1'b0;
      trained <= 1'b0;
    end else begin
      fifo_valid <= rx_valid && rx_trained;
      fifo_start <= rx_start;
      trained <= rx_trained;
    end
  end

  always_ff @(posedge clock) begin
    fifo_data <= rx_data;
  end

endmodule
