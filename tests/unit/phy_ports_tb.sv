// Testbench for phy_tx_port and phy_rx_port behind a link_fifo each
`timescale 1ps / 1ps

module phy_ports_tb;

  logic mc_clock = 1'b0;
  logic phy_clock = 1'b0;
  logic mc_reset = 1'b1;
  logic phy_reset = 1'b1;

  initial begin
    #300;
    forever #625 mc_clock = !mc_clock;
  end

  initial begin
    #100;
    forever #640 phy_clock = !phy_clock;
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  function automatic logic [255:0] beat_of(input int unsigned number);
    return {8{number ^ 32'h5A5A0000}} ^ 256'(number);
  endfunction

  // Transmit path: mc_clk writer, FIFO, phy_tx_port
  logic         tx_fifo_valid;
  logic         tx_fifo_ready;
  logic [255:0] tx_fifo_data;
  logic         tx_fifo_start;
  logic [6:0]   tx_fifo_count;
  logic         tx_fifo_clear;
  logic         tx_read_valid;
  logic         tx_read_ready;
  logic [255:0] tx_read_data;
  logic         tx_read_start;
  logic         tx_write_clear;
  logic [6:0]   tx_write_free;
  logic [6:0]   tx_write_position;
  logic [6:0]   tx_write_read_position;
  logic         retrain_request = 1'b0;
  logic [255:0] tx_data;
  logic         tx_valid;
  logic         tx_start;
  logic         tx_retrain;
  logic         unused_peer_resets [4];
  logic         rx_write_clear;
  logic [6:0]   rx_write_free;

  bit           frames_on = 1'b0;
  int unsigned  beat_number = 0;
  int unsigned  beats_written = 0;

  // Frames are written only when all three beats fit, one beat per cycle
  logic [1:0]   beat_in_frame = 2'd0;

  always @(posedge mc_clock) begin
    if (tx_fifo_valid && tx_fifo_ready) begin
      beat_number++;
      beats_written++;
      beat_in_frame = (beat_in_frame == 2'd2) ? 2'd0 : beat_in_frame + 2'd1;
    end
    if (beat_in_frame != 2'd0) begin
      tx_fifo_valid <= 1'b1;
    end else begin
      tx_fifo_valid <= frames_on && !mc_reset && tx_write_free >= 7'd3 + 7'(tx_fifo_valid && tx_fifo_ready);
    end
    tx_fifo_data <= beat_of(beat_number);
    tx_fifo_start <= beat_in_frame == 2'd0;
  end

  link_fifo u_tx_fifo (
    .write_clock         (mc_clock),
    .write_reset         (mc_reset),
    .write_flush         (1'b0),
    .write_clear         (tx_write_clear),
    .write_peer_reset    (unused_peer_resets[0]),
    .write_valid         (tx_fifo_valid),
    .write_ready         (tx_fifo_ready),
    .write_data          (tx_fifo_data),
    .write_start         (tx_fifo_start),
    .write_free          (tx_write_free),
    .write_position      (tx_write_position),
    .write_read_position (tx_write_read_position),
    .read_clock          (phy_clock),
    .read_reset          (phy_reset),
    .read_flush          (1'b0),
    .read_clear          (tx_fifo_clear),
    .read_peer_reset     (unused_peer_resets[1]),
    .read_valid          (tx_read_valid),
    .read_ready          (tx_read_ready),
    .read_data           (tx_read_data),
    .read_start          (tx_read_start),
    .read_count          (tx_fifo_count),
    .scan_en             (1'b0)
  );

  phy_tx_port u_phy_tx_port (
    .clock           (phy_clock),
    .reset           (phy_reset),
    .fifo_valid      (tx_read_valid),
    .fifo_ready      (tx_read_ready),
    .fifo_data       (tx_read_data),
    .fifo_start      (tx_read_start),
    .fifo_count      (tx_fifo_count),
    .fifo_clear      (tx_fifo_clear),
    .retrain_request (retrain_request),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_start        (tx_start),
    .tx_retrain      (tx_retrain)
  );

  // Transmit checks: whole frames in order, back to back while frames wait
  int unsigned tx_expected = 0;
  int unsigned tx_position = 0;
  int unsigned tx_beats = 0;
  int unsigned tx_idle_inside = 0;

  always @(posedge phy_clock) begin
    if (tx_valid) begin
      tx_beats++;
      if (tx_data != beat_of(tx_expected)) begin
        fail($sformatf("tx beat %0d wrong", tx_expected));
      end
      if (tx_start != (tx_position == 0)) begin
        fail($sformatf("tx_start %0b at beat %0d of a frame", tx_start, tx_position));
      end
      tx_expected++;
      tx_position = (tx_position == 2) ? 0 : tx_position + 1;
    end else if (tx_position != 0) begin
      tx_idle_inside++;
      fail("idle cycle inside a transmitted frame");
    end
  end

  // Receive path: PHY beats, phy_rx_port, FIFO, mc_clk reader
  logic [255:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_start = 1'b0;
  logic         rx_trained = 1'b0;
  logic         rx_fifo_valid;
  logic [255:0] rx_fifo_data;
  logic         rx_fifo_start;
  logic         rx_fifo_ready;
  logic         trained;
  logic         rx_read_valid;
  logic [255:0] rx_read_data;
  logic         rx_read_start;
  logic         rx_read_clear;
  logic [6:0]   rx_read_count;
  int unsigned  rx_sent = 0;
  bit           rx_on = 1'b0;
  bit           rx_train_wanted = 1'b0;

  // Beats count from the first one sent with rx_trained high
  always @(posedge phy_clock) begin
    rx_trained <= rx_train_wanted;
    if (rx_on) begin
      rx_valid <= 1'b1;
      rx_data <= beat_of(rx_sent);
      rx_start <= rx_sent % 3 == 0;
      if (rx_train_wanted) begin
        rx_sent++;
      end
    end else begin
      rx_valid <= 1'b0;
    end
  end

  phy_rx_port u_phy_rx_port (
    .clock      (phy_clock),
    .reset      (phy_reset),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_start   (rx_start),
    .rx_trained (rx_trained),
    .fifo_valid (rx_fifo_valid),
    .fifo_data  (rx_fifo_data),
    .fifo_start (rx_fifo_start),
    .fifo_ready (rx_fifo_ready),
    .trained    (trained)
  );

  link_fifo u_rx_fifo (
    .write_clock         (phy_clock),
    .write_reset         (phy_reset),
    .write_flush         (1'b0),
    .write_clear         (rx_write_clear),
    .write_peer_reset    (unused_peer_resets[2]),
    .write_valid         (rx_fifo_valid),
    .write_ready         (rx_fifo_ready),
    .write_data          (rx_fifo_data),
    .write_start         (rx_fifo_start),
    .write_free          (rx_write_free),
    .write_position      (),
    .write_read_position (),
    .read_clock          (mc_clock),
    .read_reset          (mc_reset),
    .read_flush          (1'b0),
    .read_clear          (rx_read_clear),
    .read_peer_reset     (unused_peer_resets[3]),
    .read_valid          (rx_read_valid),
    .read_ready          (1'b1),
    .read_data           (rx_read_data),
    .read_start          (rx_read_start),
    .read_count          (rx_read_count),
    .scan_en             (1'b0)
  );

  int unsigned rx_expected = 0;
  int unsigned rx_received = 0;

  always @(posedge mc_clock) begin
    if (rx_read_valid) begin
      rx_received++;
      if (rx_read_data != beat_of(rx_expected) || rx_read_start != (rx_expected % 3 == 0)) begin
        fail($sformatf("rx beat %0d wrong", rx_expected));
      end
      rx_expected++;
    end
  end

  initial begin
    int unsigned beats_before;
    realtime     time_before;
    real         cycles_per_frame;

    repeat (6) @(posedge mc_clock);
    mc_reset = 1'b0;
    phy_reset = 1'b0;
    repeat (40) @(posedge mc_clock);

    // Sustained transmit
    frames_on = 1'b1;
    repeat (200) @(posedge phy_clock);
    beats_before = tx_beats;
    time_before = $realtime;
    repeat (3000) @(posedge phy_clock);
    cycles_per_frame = 3.0 * ($realtime - time_before) / 1280.0 / real'(tx_beats - beats_before);
    $display("transmit: %0.3f phy_tx_clk cycles per frame", cycles_per_frame);
    if (cycles_per_frame > 3.01) begin
      fail("transmit slower than one frame per three cycles");
    end
    frames_on = 1'b0;
    repeat (100) @(posedge phy_clock);
    if (tx_expected != beats_written) begin
      fail($sformatf("transmitted %0d of %0d beats", tx_expected, beats_written));
    end
    if (tx_write_position != 7'(beats_written) || tx_write_read_position != tx_write_position) begin
      fail($sformatf("transmit FIFO positions %0d and %0d after %0d beats", tx_write_position, tx_write_read_position, beats_written));
    end

    // Retrain request crosses as a level
    retrain_request = 1'b1;
    repeat (5) @(posedge phy_clock);
    if (!tx_retrain) fail("tx_retrain did not rise");
    retrain_request = 1'b0;
    repeat (5) @(posedge phy_clock);
    if (tx_retrain) fail("tx_retrain did not fall");

    // Receive at full PHY rate, beats ignored until trained
    rx_on = 1'b1;
    repeat (50) @(posedge phy_clock);
    if (rx_received != 0) fail("beats taken while rx_trained is low");
    rx_train_wanted = 1'b1;
    repeat (3000) @(posedge phy_clock);
    rx_on = 1'b0;
    repeat (100) @(posedge phy_clock);
    if (!trained) fail("trained did not follow rx_trained");
    if (rx_received != rx_sent) begin
      fail($sformatf("received %0d of %0d beats", rx_received, rx_sent));
    end
    $display("receive: %0d of %0d beats", rx_received, rx_sent);

    if (errors != 0) begin
      $display("FAIL phy_ports_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS phy_ports_tb");
    $finish;
  end

endmodule
