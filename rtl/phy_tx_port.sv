// Transmit PHY port, whole frames from the transmit FIFO onto tx_*
module phy_tx_port (
  input  logic         clock,
  input  logic         reset,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [255:0] fifo_data,
  input  logic         fifo_start,
  input  logic [6:0]   fifo_count,
  input  logic         fifo_clear,
  input  logic         retrain_request,
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_start,
  output logic         tx_retrain
);

  logic [1:0] beats_left;
  logic       take;
  logic       start_frame;
  logic       retrain_synced;

  // Frame pacing
  // A frame starts only with all three beats counted in the FIFO, and the next
  // one is decided while the last beat is taken, so frames follow without a gap.
  assign fifo_ready = beats_left != 2'd0;
  assign take = fifo_ready && fifo_valid;
  assign start_frame = (beats_left == 2'd0 && fifo_count >= 7'd3) || (beats_left == 2'd1 && take && fifo_count >= 7'd4);

  always_ff @(posedge clock) begin
    if (reset || fifo_clear) begin
      beats_left <= 2'd0;
    end else if (start_frame) begin
      beats_left <= 2'd3;
    end else begin
      beats_left <= beats_left - 2'(take);
    end
  end

  // Output registers
  always_ff @(posedge clock) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      tx_valid <= take;
      tx_start <= take && fifo_start;
    end
  end

  always_ff @(posedge clock) begin
    tx_data <= fifo_data;
  end

  // Retrain request from mc_clk
  sync_bit u_retrain_sync (
    .clock    (clock),
    .data_in  (retrain_request),
    .data_out (retrain_synced)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      tx_retrain <= 1'b0;
    end else begin
      tx_retrain <= retrain_synced;
    end
  end

endmodule
