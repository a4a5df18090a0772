// Self-checking testbench for csr_axi
`timescale 1ps / 1ps

module csr_axi_tb;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #1250 clock = !clock;

  // AXI master side
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        cfg_irq;
  logic        retrain_pulse;
  logic        inject_tx_toggle;
  logic        inject_rx_toggle;
  logic        inject_reset;
  logic [15:0] timeout_period;

  // mc_clk side, driven once per cfg_clk cycle here
  logic        mc_reset = 1'b0;
  logic [2:0]  link_state = '0;
  logic        reads_held = 1'b0;
  logic        inject_tx_pending = 1'b0;
  logic        inject_rx_pending = 1'b0;
  logic [12:0] error_events = '0;
  logic        recovery_event = 1'b0;
  logic        write_failed_event = 1'b0;
  logic [7:0]  write_failed_tag = '0;
  logic [7:0]  command_credits = '0;
  logic [7:0]  write_credits = '0;
  logic [7:0]  replay_writes_in_flight = '0;

  csr_axi #(.MATCH_WINDOW_DEPTH(32)) u_dut (.*);

  int errors = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Handshake monitor
  int unsigned aw_count = 0;
  int unsigned w_count = 0;
  int unsigned b_count = 0;
  int unsigned ar_count = 0;
  int unsigned r_count = 0;
  int unsigned retrain_count = 0;
  logic [31:0] last_rdata;

  // Injection toggles and resets, as sampled at the previous edge
  int unsigned tx_flips = 0;
  int unsigned rx_flips = 0;
  bit          edge_seen = 1'b0;
  logic        reset_before = 1'b1;
  logic [1:0]  mc_reset_before = 2'b00;
  logic [1:0]  toggles_before = 2'b00;
  logic        bvalid_before = 1'b0;

  always @(posedge clock) begin
    if (reset && (axi_awready || axi_wready || axi_arready)) begin
      errors++;
      $display("ERROR %0t: ready high during reset", $time);
    end

    // The write channel waits from the first edge that sees the mc_clk reset
    // until one cycle after the first edge that sees it released
    if (mc_reset_before != 2'b00 && (axi_awready || axi_wready)) begin
      errors++;
      $display("ERROR %0t: write channel ready during or just after the mc_clk reset", $time);
    end
    mc_reset_before = {mc_reset_before[0], mc_reset};

    // A toggle changes only where a write response rises, or returns to 0 in
    // reset while inject_reset already hides the change from mc_clk
    if (edge_seen && inject_reset != reset_before) begin
      errors++;
      $display("ERROR %0t: inject_reset %0b a cycle after reset %0b", $time, inject_reset, reset_before);
    end
    if (edge_seen && {inject_rx_toggle, inject_tx_toggle} != toggles_before) begin
      if (!(axi_bvalid && !bvalid_before) && !(inject_reset && {inject_rx_toggle, inject_tx_toggle} == 2'b00)) begin
        errors++;
        $display("ERROR %0t: injection toggles %02b to %02b without a write response", $time, toggles_before,
                 {inject_rx_toggle, inject_tx_toggle});
      end
      if (axi_bvalid && !bvalid_before) begin
        tx_flips += int'(inject_tx_toggle != toggles_before[0]);
        rx_flips += int'(inject_rx_toggle != toggles_before[1]);
      end
    end
    edge_seen = 1'b1;
    reset_before = reset;
    toggles_before = {inject_rx_toggle, inject_tx_toggle};
    bvalid_before = axi_bvalid;

    if (axi_awvalid && axi_awready) aw_count++;
    if (axi_wvalid && axi_wready) w_count++;
    if (axi_bvalid && axi_bready) begin
      b_count++;
      if (axi_bresp != 2'b00) begin
        errors++;
        $display("ERROR %0t: bresp %0d", $time, axi_bresp);
      end
    end
    if (axi_arvalid && axi_arready) ar_count++;
    if (axi_rvalid && axi_rready) begin
      r_count++;
      last_rdata = axi_rdata;
      if (axi_rresp != 2'b00) begin
        errors++;
        $display("ERROR %0t: rresp %0d", $time, axi_rresp);
      end
    end
    if (retrain_pulse) retrain_count++;
  end

  // Inputs change on the falling edge
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int unsigned aw_seen;
    int unsigned w_seen;
    int unsigned b_seen;
    aw_seen = aw_count;
    w_seen = w_count;
    b_seen = b_count;
    @(negedge clock);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while (aw_count == aw_seen || w_count == w_seen || b_count == b_seen) begin
      @(negedge clock);
      if (aw_count != aw_seen) axi_awvalid = 1'b0;
      if (w_count != w_seen) axi_wvalid = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int unsigned ar_seen;
    int unsigned r_seen;
    ar_seen = ar_count;
    r_seen = r_count;
    @(negedge clock);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (ar_count == ar_seen || r_count == r_seen) begin
      @(negedge clock);
      if (ar_count != ar_seen) axi_arvalid = 1'b0;
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    data = last_rdata;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axi_read(address, value);
    check(value == expected, $sformatf("%s read 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic pulse_events(input logic [12:0] events);
    @(negedge clock);
    error_events = events;
    @(negedge clock);
    error_events = '0;
  endtask

  // A handshake that never completes stops the run instead of hanging it
  initial begin
    #1000000000;
    $display("ERROR %0t: bench did not finish", $time);
    $fatal(1);
  end

  initial begin
    logic [31:0] value;

    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (2) @(negedge clock);

    // Reset values
    expect_read(8'h00, 32'hB15E0102, "ID");
    expect_read(8'h04, 32'h00000020, "CONFIG");
    expect_read(8'h08, 32'h00000000, "CONTROL");
    expect_read(8'h0C, 32'h00000000, "STATUS");
    expect_read(8'h10, 32'h00000000, "ERROR");
    expect_read(8'h14, 32'h00000600, "IRQ_ENABLE");
    expect_read(8'h18, 32'h00000000, "RECOVERIES");
    expect_read(8'h1C, 32'h00000800, "TIMEOUT");
    expect_read(8'h20, 32'h00000000, "FAILED_WRITE");
    expect_read(8'h24, 32'h00000000, "CREDITS");
    expect_read(8'h28, 32'h00000000, "undefined");
    expect_read(8'hFC, 32'h00000000, "undefined");
    expect_read(8'h03, 32'hB15E0102, "ID with low address bits");
    check(timeout_period == 16'h0800, "timeout_period reset value");
    check(!cfg_irq, "cfg_irq after reset");

    // Read-write registers and byte strobes
    axi_write(8'h1C, 32'hFFFF1234, 4'b1111);
    expect_read(8'h1C, 32'h00001234, "TIMEOUT");
    check(timeout_period == 16'h1234, "timeout_period follows TIMEOUT");
    axi_write(8'h1C, 32'h0000AB00, 4'b0010);
    expect_read(8'h1C, 32'h0000AB34, "TIMEOUT upper byte");
    axi_write(8'h1C, 32'h000000CD, 4'b1101);
    expect_read(8'h1C, 32'h0000ABCD, "TIMEOUT lower byte");
    axi_write(8'h14, 32'hFFFFFFFF, 4'b1111);
    expect_read(8'h14, 32'h00001FFF, "IRQ_ENABLE");
    axi_write(8'h14, 32'h00000000, 4'b0001);
    expect_read(8'h14, 32'h00001F00, "IRQ_ENABLE lower byte");

    // Read-only and undefined addresses ignore writes
    axi_write(8'h00, 32'h12345678, 4'b1111);
    axi_write(8'h04, 32'h12345678, 4'b1111);
    axi_write(8'h30, 32'h12345678, 4'b1111);
    expect_read(8'h00, 32'hB15E0102, "ID after write");
    expect_read(8'h04, 32'h00000020, "CONFIG after write");
    expect_read(8'h30, 32'h00000000, "undefined after write");

    // CONTROL.RETRAIN
    axi_write(8'h08, 32'h00000001, 4'b1111);
    repeat (2) @(negedge clock);
    check(retrain_count == 1, $sformatf("retrain_pulse %0d cycles for one write", retrain_count));
    axi_write(8'h08, 32'h00000000, 4'b1111);
    axi_write(8'h08, 32'h00000001, 4'b1110);
    repeat (2) @(negedge clock);
    check(retrain_count == 1, "retrain_pulse without bit 0 written");
    expect_read(8'h08, 32'h00000000, "CONTROL after write");

    // CONTROL.INJECT_TX and INJECT_RX
    check({inject_rx_toggle, inject_tx_toggle} == 2'b00, "injection toggles after reset");
    axi_write(8'h08, 32'h00000002, 4'b0001);
    check(tx_flips == 1 && rx_flips == 0, $sformatf("INJECT_TX flipped TX %0d and RX %0d times", tx_flips, rx_flips));
    axi_write(8'h08, 32'h00000004, 4'b1111);
    check(tx_flips == 1 && rx_flips == 1, $sformatf("INJECT_RX flipped TX %0d and RX %0d times", tx_flips, rx_flips));
    axi_write(8'h08, 32'h00000006, 4'b1111);
    check(tx_flips == 2 && rx_flips == 2, $sformatf("0x6 flipped TX %0d and RX %0d times", tx_flips, rx_flips));
    axi_write(8'h08, 32'h00000002, 4'b0001);
    axi_write(8'h08, 32'h00000002, 4'b0001);
    check(tx_flips == 4, $sformatf("two INJECT_TX writes flipped TX %0d times in all", tx_flips));
    axi_write(8'h08, 32'h00000006, 4'b1110);
    axi_write(8'h08, 32'hFFFFFFF8, 4'b1111);
    check(tx_flips == 4 && rx_flips == 2, "toggle flipped without bit 1 or 2 written");
    check(retrain_count == 1, "retrain_pulse for an injection write");
    axi_write(8'h08, 32'h00000003, 4'b0001);
    repeat (2) @(negedge clock);
    check(retrain_count == 2 && tx_flips == 5 && rx_flips == 2, "CONTROL = 0x3 did not give one retrain and one TX injection");
    expect_read(8'h08, 32'h00000000, "CONTROL after injection writes");

    // Status inputs
    link_state = 3'd5;
    reads_held = 1'b1;
    command_credits = 8'd255;
    write_credits = 8'd128;
    replay_writes_in_flight = 8'd7;
    expect_read(8'h0C, 32'h0000000D, "STATUS");
    inject_tx_pending = 1'b1;
    expect_read(8'h0C, 32'h0000001D, "STATUS with TX injection pending");
    inject_rx_pending = 1'b1;
    expect_read(8'h0C, 32'h0000003D, "STATUS with both injections pending");
    inject_tx_pending = 1'b0;
    expect_read(8'h0C, 32'h0000002D, "STATUS with RX injection pending");
    inject_rx_pending = 1'b0;
    expect_read(8'h24, 32'h00078000 | 32'hFF, "CREDITS");

    // Sticky errors, interrupt and write-one-to-clear
    axi_write(8'h14, 32'h00000600, 4'b1111);
    pulse_events(13'h0003);
    expect_read(8'h10, 32'h00000003, "ERROR");
    check(!cfg_irq, "cfg_irq with disabled causes");
    pulse_events(13'h0400);
    repeat (2) @(negedge clock);
    check(cfg_irq, "cfg_irq for WRITE_FAILED");
    axi_write(8'h10, 32'h00000401, 4'b1111);
    expect_read(8'h10, 32'h00000002, "ERROR after clear");
    repeat (2) @(negedge clock);
    check(!cfg_irq, "cfg_irq after clear");
    axi_write(8'h10, 32'h00000002, 4'b0000);
    expect_read(8'h10, 32'h00000002, "ERROR clear without strobe");

    // A cause in the cycle of its clear keeps the bit set
    fork
      axi_write(8'h10, 32'h00000002, 4'b1111);
      begin
        while (!(u_dut.write_now)) @(negedge clock);
        error_events = 13'h0002;
        @(negedge clock);
        error_events = '0;
      end
    join
    expect_read(8'h10, 32'h00000002, "ERROR set and cleared in one cycle");

    // Counters
    repeat (3) begin
      @(negedge clock);
      recovery_event = 1'b1;
      @(negedge clock);
      recovery_event = 1'b0;
    end
    expect_read(8'h18, 32'h00000003, "RECOVERIES");
    @(negedge clock);
    write_failed_event = 1'b1;
    write_failed_tag = 8'h5A;
    @(negedge clock);
    write_failed_tag = 8'hA7;
    @(negedge clock);
    write_failed_event = 1'b0;
    expect_read(8'h20, 32'h000002A7, "FAILED_WRITE");
    @(negedge clock);
    recovery_event = 1'b1;
    repeat (70000) @(negedge clock);
    recovery_event = 1'b0;
    expect_read(8'h18, 32'h0000FFFF, "RECOVERIES saturated");

    // Read and write in the same cycle are served read first
    axi_write(8'h1C, 32'h00001111, 4'b1111);
    fork
      axi_write(8'h1C, 32'h00002222, 4'b1111);
      begin
        while (!(u_dut.address_held && u_dut.data_held)) @(negedge clock);
        axi_arvalid = 1'b1;
        axi_araddr = 8'h1C;
        axi_rready = 1'b1;
        @(negedge clock);
        check(u_dut.axi_rvalid && axi_rdata == 32'h00001111, $sformatf("read beside a write returned 0x%08h", axi_rdata));
        axi_arvalid = 1'b0;
        @(negedge clock);
        axi_rready = 1'b0;
      end
    join
    expect_read(8'h1C, 32'h00002222, "TIMEOUT after the write");

    // Back pressure on the responses
    @(negedge clock);
    axi_arvalid = 1'b1;
    axi_araddr = 8'h00;
    repeat (5) @(negedge clock);
    check(axi_rvalid && axi_rdata == 32'hB15E0102, "read data held under back pressure");
    check(!axi_arready, "arready low while a response waits");
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    @(negedge clock);
    axi_rready = 1'b0;
    @(negedge clock);
    check(!axi_rvalid, "rvalid after the response was taken");

    // mc_clk reset holds a write back until it has ended, reads go on
    @(negedge clock);
    mc_reset = 1'b1;
    @(negedge clock);
    check(!axi_awready && !axi_wready, "write channel ready at the first edge of the mc_clk reset");
    expect_read(8'h00, 32'hB15E0102, "ID during the mc_clk reset");
    begin
      int unsigned aw_start;
      int unsigned w_start;
      aw_start = aw_count;
      w_start = w_count;
      fork
        axi_write(8'h08, 32'h00000002, 4'b0001);
        begin
          repeat (4) @(negedge clock);
          check(aw_count == aw_start && w_count == w_start, "write taken during the mc_clk reset");
          mc_reset = 1'b0;
          @(negedge clock);
          check(!axi_awready && !axi_wready, "write channel ready at the first edge after the mc_clk reset");
          @(negedge clock);
          check(axi_awready && axi_wready, "write channel not ready a cycle after the mc_clk reset");
        end
      join
    end
    check(tx_flips == 6, "INJECT_TX written during the mc_clk reset was not carried out after it");

    // Reset in traffic returns every register to its reset value
    axi_write(8'h08, 32'h00000006, 4'b0001);
    check({inject_rx_toggle, inject_tx_toggle} == 2'b11, "injection toggles before reset");
    reset = 1'b1;
    repeat (3) @(negedge clock);
    reset = 1'b0;
    repeat (2) @(negedge clock);
    check({inject_rx_toggle, inject_tx_toggle} == 2'b00, "injection toggles after the reset in traffic");
    expect_read(8'h1C, 32'h00000800, "TIMEOUT after reset");
    expect_read(8'h14, 32'h00000600, "IRQ_ENABLE after reset");
    expect_read(8'h10, 32'h00000000, "ERROR after reset");
    expect_read(8'h18, 32'h00000000, "RECOVERIES after reset");

    // A write carried out at the edge where the reset rises still flips its
    // toggle, and inject_reset rises only with the reset's own change
    fork
      axi_write(8'h08, 32'h00000004, 4'b0001);
      begin
        @(negedge clock);
        while (!u_dut.write_now) @(negedge clock);
        @(posedge clock);
        #100;
        reset = 1'b1;
        @(negedge clock);
        check(inject_rx_toggle && !inject_reset, "INJECT_RX at the edge where the reset rises");
        @(negedge clock);
        check(!inject_rx_toggle && inject_reset, "inject_reset with the toggle's return to 0");
        repeat (2) @(negedge clock);
        reset = 1'b0;
      end
    join
    check(rx_flips == 4, $sformatf("RX flipped %0d times", rx_flips));

    if (errors != 0) begin
      $display("FAIL csr_axi_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS csr_axi_tb");
    $finish;
  end

endmodule
