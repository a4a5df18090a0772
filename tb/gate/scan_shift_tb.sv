// Scan shift through every chain of the gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int REPORTED_ERRORS = 8;

  // Clocks, resets and test
  logic          mc_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          phy_tx_clk = 1'b0;
  logic          phy_rx_clk = 1'b0;
  logic          noc_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_mc_n = 1'b1;
  logic          rst_cfg_n = 1'b1;
  logic          rst_phy_tx_n = 1'b1;
  logic          rst_phy_rx_n = 1'b1;
  logic          rst_noc_n = 1'b1;
  logic          scan_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  // Scheduler
  logic          sch_cmd_valid = 1'b0;
  wire           sch_cmd_ready;
  logic [63:0]   sch_cmd = '0;
  logic          sch_wr_valid = 1'b0;
  wire           sch_wr_ready;
  logic [511:0]  sch_wr_data = '0;
  logic [63:0]   sch_wr_mask = '0;
  wire           sch_rd_valid;
  wire  [7:0]    sch_rd_tag;
  wire  [511:0]  sch_rd_data;
  wire           sch_rd_error;
  wire           sch_wr_done_valid;
  wire  [7:0]    sch_wr_done_tag;

  // PHY
  wire  [255:0]  tx_data;
  wire           tx_valid;
  wire           tx_start;
  wire           tx_retrain;
  logic [255:0]  rx_data = '0;
  logic          rx_valid = 1'b0;
  logic          rx_start = 1'b0;
  logic          rx_trained = 1'b0;

  // Control
  logic          axi_awvalid = 1'b0;
  wire           axi_awready;
  logic [7:0]    axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  wire           axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  wire           axi_bvalid;
  logic          axi_bready = 1'b0;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  wire           axi_arready;
  logic [7:0]    axi_araddr = '0;
  wire           axi_rvalid;
  logic          axi_rready = 1'b0;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           cfg_irq;

  // Pass-through
  logic [575:0]  pass_in = '0;
  wire  [575:0]  pass_out;

  bise_eru dut (.*);

  // Chain table from scripts/scan_chains.py
  int cycles [CHAINS];
  bit inverts [CHAINS];
  int flops [CHAINS];
  bit loaded [CHAINS];

  bit sent [CHAINS][MAX_CYCLES + 1];
  int checked [CHAINS];
  int errors [CHAINS];

  string path;
  string line;
  int file;
  int chain;
  int length;
  int parity;
  int count;
  int longest;
  int shortest;
  int total;
  int seed;
  int reported;
  int failures;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan_shift_tb: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan_shift_tb: cannot read %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d", chain, length, parity, count) != 4 || chain < 0 || chain >= CHAINS) begin
        $display("FAIL scan_shift_tb: unparsed line in %s: %s", path, line);
        $fatal(1);
      end
      cycles[chain] = length;
      inverts[chain] = parity[0];
      flops[chain] = count;
      loaded[chain] = 1'b1;
    end
    $fclose(file);

    longest = 0;
    shortest = MAX_CYCLES;
    for (int i = 0; i < CHAINS; i++) begin
      if (!loaded[i] || cycles[i] < 1) begin
        $display("FAIL scan_shift_tb: chain %0d is missing from %s", i, path);
        $fatal(1);
      end
      longest = (cycles[i] > longest) ? cycles[i] : longest;
      shortest = (cycles[i] < shortest) ? cycles[i] : shortest;
    end
    if (2 * longest > MAX_CYCLES) begin
      $display("FAIL scan_shift_tb: chains of %0d cycles exceed the testbench's %0d", longest, MAX_CYCLES / 2);
      $fatal(1);
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Every chain gets at least one chain length of checked bits
    total = 2 * longest;
    reported = 0;
    for (int cycle = 1; cycle <= total; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][cycle] = $urandom % 2;
        scan_in[i] = sent[i][cycle];
      end

      #2.5 scan_clk = 1'b1;

      // Bit k, taken at rising edge k, is at scan_out after edge k + cycles - 1
      #2.5;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= cycles[i]) begin
          expected = sent[i][cycle - cycles[i] + 1] ^ inverts[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (reported < REPORTED_ERRORS) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                       i, cycle, scan_out[i], expected, cycle - cycles[i] + 1);
              reported++;
            end
          end
        end
      end

      #2.5 scan_clk = 1'b0;
      #2.5;
    end

    failures = 0;
    $display("chain  flops  cycles  inverts  checked  errors");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d  %5d  %6d  %7d  %7d  %6d", i, flops[i], cycles[i], inverts[i], checked[i], errors[i]);
      if (errors[i] != 0) begin
        failures++;
      end
    end
    $display("chain lengths %0d to %0d cycles, longest %0.1f%% over shortest", shortest, longest,
             100.0 * (longest - shortest) / shortest);

    if (failures != 0) begin
      $display("FAIL scan_shift_tb: %0d of %0d chains shift wrongly", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS scan_shift_tb: %0d chains, %0d scan_clk cycles, every bit arrived after its traced length",
             CHAINS, total);
    $finish;
  end

endmodule
