// Smoke test of the core: link bring-up, a few writes and reads, and a loopback DIMM
module core_smoke_tb;

  // Clocks
  logic mc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic phy_tx_clk = 1'b0;
  logic phy_rx_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.625 mc_clk = !mc_clk;
  always #0.64 phy_tx_clk = !phy_tx_clk;
  always #0.6398 phy_rx_clk = !phy_rx_clk;
  always #0.5 noc_clk = !noc_clk;
  always #5 scan_clk = !scan_clk;

  // cfg_clk rises with every other mc_clk rising edge
  initial begin
    #0.625;
    forever begin
      cfg_clk = !cfg_clk;
      #1.25;
    end
  end

  // Resets
  logic rst_n = 1'b0;

  initial begin
    #40;
    rst_n = 1'b1;
  end

  // Device
  logic          sch_cmd_valid = 1'b0;
  logic          sch_cmd_ready;
  logic [63:0]   sch_cmd = '0;
  logic          sch_wr_valid = 1'b0;
  logic          sch_wr_ready;
  logic [511:0]  sch_wr_data = '0;
  logic [63:0]   sch_wr_mask = '0;
  logic          sch_rd_valid;
  logic [7:0]    sch_rd_tag;
  logic [511:0]  sch_rd_data;
  logic          sch_rd_error;
  logic          sch_wr_done_valid;
  logic [7:0]    sch_wr_done_tag;
  logic [255:0]  tx_data;
  logic          tx_valid;
  logic          tx_start;
  logic          tx_retrain;
  logic [255:0]  rx_data = '0;
  logic          rx_valid = 1'b0;
  logic          rx_start = 1'b0;
  logic          rx_trained = 1'b1;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          cfg_irq;
  logic [575:0]  pass_out;
  logic [15:0]   scan_out;

  bise_eru dut (
    .mc_clk            (mc_clk),
    .cfg_clk           (cfg_clk),
    .phy_tx_clk        (phy_tx_clk),
    .phy_rx_clk        (phy_rx_clk),
    .noc_clk           (noc_clk),
    .scan_clk          (scan_clk),
    .rst_mc_n          (rst_n),
    .rst_cfg_n         (rst_n),
    .rst_phy_tx_n      (rst_n),
    .rst_phy_rx_n      (rst_n),
    .rst_noc_n         (rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .sch_cmd_valid     (sch_cmd_valid),
    .sch_cmd_ready     (sch_cmd_ready),
    .sch_cmd           (sch_cmd),
    .sch_wr_valid      (sch_wr_valid),
    .sch_wr_ready      (sch_wr_ready),
    .sch_wr_data       (sch_wr_data),
    .sch_wr_mask       (sch_wr_mask),
    .sch_rd_valid      (sch_rd_valid),
    .sch_rd_tag        (sch_rd_tag),
    .sch_rd_data       (sch_rd_data),
    .sch_rd_error      (sch_rd_error),
    .sch_wr_done_valid (sch_wr_done_valid),
    .sch_wr_done_tag   (sch_wr_done_tag),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_start          (tx_start),
    .tx_retrain        (tx_retrain),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_start          (rx_start),
    .rx_trained        (rx_trained),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_awaddr        (8'h00),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_wdata         (32'h0),
    .axi_wstrb         (4'h0),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b1),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_araddr        (8'h00),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b1),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_irq           (cfg_irq),
    .pass_in           ('0),
    .pass_out          (pass_out)
  );

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // Frames, with the CRC worked out one bit at a time
  function automatic logic [31:0] serial_crc(input logic [767:0] frame);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 736; i++) begin
      feedback = crc[31] ^ frame[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [767:0] make_frame(input logic [3:0] kind, input logic [7:0] sequence_number, input logic [7:0] commands, input logic [7:0] writes, input logic [63:0] slot0, input logic [63:0] slot1, input logic [63:0] slot2, input logic [511:0] data);
    logic [767:0] frame;
    frame = '0;
    frame[30:0] = {3'b000, writes, commands, sequence_number, kind};
    frame[31] = ^frame[30:0];
    frame[95:32] = slot0;
    frame[159:96] = slot1;
    frame[223:160] = slot2;
    frame[735:224] = data;
    frame[767:736] = serial_crc(frame);
    return frame;
  endfunction

  function automatic logic [511:0] line_pattern(input logic [45:0] address);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = {address[23:0], 8'(i)};
    end
    return data;
  endfunction

  // PHY: rx_trained drops while tx_retrain is high and returns 32 cycles after it falls
  int retrain_low_cycles = 0;

  always @(negedge phy_tx_clk) begin
    if (tx_retrain) begin
      rx_trained = 1'b0;
      retrain_low_cycles = 0;
    end else if (!rx_trained) begin
      retrain_low_cycles++;
      if (retrain_low_cycles == 32) begin
        rx_trained = 1'b1;
      end
    end
  end

  // DIMM: executes each frame as it arrives and queues its responses
  logic [511:0] memory [logic [45:0]];
  logic [767:0] upstream [$];
  logic [767:0] received;
  int           beat_count = 0;
  int           frames_seen = 0;
  int           crc_errors = 0;
  int           sequence_errors = 0;
  int           syncs_seen = 0;
  bit           corrupt_next = 1'b0;
  logic [7:0]   down_sequence = 8'd0;
  logic [7:0]   up_sequence = 8'd0;

  function automatic logic [511:0] read_line(input logic [45:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return line_pattern(address);
  endfunction

  task automatic respond_read(input logic [63:0] command);
    logic [63:0] slot;
    slot = {48'h0, command[15:8], 4'h0, 4'h1};
    upstream.push_back(make_frame(4'd8, up_sequence, 8'd1, 8'd0, slot, 64'h0, 64'h0, read_line(command[61:16])));
    up_sequence = up_sequence + 8'd1;
  endtask

  task automatic execute(input logic [767:0] frame);
    logic [63:0]  command;
    logic [63:0]  mask;
    logic [511:0] line;
    frames_seen++;
    if (serial_crc(frame) != frame[767:736]) begin
      crc_errors++;
    end
    if (frame[3:0] == 4'd3) begin
      check(frame[95:32] == 64'(syncs_seen), $sformatf("SYNC number %0d", frame[39:32]));
    end else if (frame[11:4] != down_sequence) begin
      sequence_errors++;
    end
    down_sequence = frame[11:4] + 8'd1;
    case (frame[3:0])
      4'd3: begin
        syncs_seen++;
        upstream.delete();
        upstream.push_back(make_frame(4'd9, 8'd0, 8'd255, 8'd128, frame[95:32], 64'h0, 64'h0, 512'h0));
        up_sequence = 8'd1;
      end
      4'd1: begin
        for (int s = 0; s < 3; s++) begin
          command = frame[32 + 64*s +: 64];
          if (command[3:0] == 4'd1) begin
            respond_read(command);
          end
        end
      end
      4'd2: begin
        command = frame[95:32];
        mask = frame[159:96];
        line = read_line(command[61:16]);
        for (int i = 0; i < 64; i++) begin
          if (mask[i]) begin
            line[8*i +: 8] = frame[224 + 8*i +: 8];
          end
        end
        memory[command[61:16]] = line;
        upstream.push_back(make_frame(4'd8, up_sequence, 8'd1, 8'd1, 64'h0, {48'h0, command[15:8], 4'h0, 4'h2}, 64'h0, 512'h0));
        up_sequence = up_sequence + 8'd1;
        command = frame[223:160];
        if (command[3:0] == 4'd1) begin
          respond_read(command);
        end
      end
      default: begin
        failures++;
        $display("FAIL frame type %0d sent", frame[3:0]);
      end
    endcase
  endtask

  // Outputs are sampled and inputs driven on falling edges, away from the
  // design's rising edges
  always @(negedge phy_tx_clk) begin
    if (tx_valid) begin
      if (tx_start != (beat_count == 0)) begin
        failures++;
        $display("FAIL tx_start on beat %0d", beat_count);
      end
      received[256*beat_count +: 256] = tx_data;
      if (beat_count == 2) begin
        beat_count = 0;
        execute(received);
      end else begin
        beat_count++;
      end
    end
  end

  // Upstream frames go out back to back on the receive port
  logic [767:0] sending;
  int           sending_beat = 3;

  always @(negedge phy_rx_clk) begin
    if (sending_beat == 3 && upstream.size() > 0 && rx_trained) begin
      sending = upstream.pop_front();
      sending_beat = 0;
      if (corrupt_next && sending[3:0] == 4'd8) begin
        sending[300] = !sending[300];
        corrupt_next = 1'b0;
      end
    end
    if (sending_beat < 3) begin
      rx_valid = 1'b1;
      rx_start = sending_beat == 0;
      rx_data = sending[256*sending_beat +: 256];
      sending_beat++;
    end else begin
      rx_valid = 1'b0;
      rx_start = 1'b0;
    end
  end

  // Scheduler
  logic [511:0] expected_read [256];
  int           reads_returned = 0;
  int           writes_done = 0;

  task automatic issue(input logic [63:0] command);
    @(negedge mc_clk);
    sch_cmd = command;
    sch_cmd_valid = 1'b1;
    while (!sch_cmd_ready) begin
      @(negedge mc_clk);
    end
    @(negedge mc_clk);
    sch_cmd_valid = 1'b0;
  endtask

  task automatic issue_write(input logic [7:0] tag, input logic [45:0] address, input logic [511:0] data, input logic [63:0] mask);
    issue({2'b00, address, tag, 8'h02});
    sch_wr_data = data;
    sch_wr_mask = mask;
    sch_wr_valid = 1'b1;
    while (!sch_wr_ready) begin
      @(negedge mc_clk);
    end
    @(negedge mc_clk);
    sch_wr_valid = 1'b0;
  endtask

  task automatic issue_read(input logic [7:0] tag, input logic [45:0] address, input logic [511:0] expected);
    expected_read[tag] = expected;
    issue({2'b00, address, tag, 8'h01});
  endtask

  int returns [256];

  always @(negedge mc_clk) begin
    if (sch_rd_valid) begin
      returns[sch_rd_tag]++;
      check(returns[sch_rd_tag] == 1, $sformatf("read %0d returned twice", sch_rd_tag));
      reads_returned++;
      check(!sch_rd_error, $sformatf("read %0d returned an error", sch_rd_tag));
      check(sch_rd_data == expected_read[sch_rd_tag], $sformatf("read %0d data", sch_rd_tag));
    end
    if (sch_wr_done_valid) begin
      writes_done++;
    end
  end

  logic [511:0] written;
  logic [511:0] merged;

  initial begin
    wait (rst_n);
    written = {16{32'hC0DE0000}} ^ line_pattern(46'h100);
    merged = line_pattern(46'h300);
    merged[63:0] = written[63:0];

    // A write, a read of another line, then reads of the written line
    issue_write(8'd0, 46'h100, written, '1);
    issue_read(8'd0, 46'h200, line_pattern(46'h200));
    issue_read(8'd1, 46'h100, written);
    issue_read(8'd2, 46'h201, line_pattern(46'h201));
    issue_read(8'd3, 46'h202, line_pattern(46'h202));
    issue_write(8'd1, 46'h300, written, 64'h0000_0000_0000_00FF);
    issue_read(8'd4, 46'h300, merged);
    for (int i = 5; i < 20; i++) begin
      issue_read(8'(i), 46'(i + 'h400), line_pattern(46'(i + 'h400)));
    end

    // A response fails its CRC, so the unit recovers and replays what is outstanding
    corrupt_next = 1'b1;
    for (int i = 20; i < 40; i++) begin
      issue_read(8'(i), 46'(i + 'h400), line_pattern(46'(i + 'h400)));
    end

    repeat (1000) @(posedge mc_clk);
    check(syncs_seen == 2, $sformatf("%0d SYNC frames", syncs_seen));
    check(reads_returned == 40, $sformatf("%0d reads returned", reads_returned));
    check(writes_done == 2, $sformatf("%0d writes done", writes_done));
    check(crc_errors == 0, $sformatf("%0d frames with a bad CRC", crc_errors));
    check(sequence_errors == 0, $sformatf("%0d frames out of sequence", sequence_errors));
    check(frames_seen > 10, $sformatf("%0d frames seen", frames_seen));
    $display("frames %0d, SYNC frames %0d, reads %0d, writes %0d", frames_seen, syncs_seen, reads_returned, writes_done);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
