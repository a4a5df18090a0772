// Four-state reset of the gate netlist, no control output unknown afterwards
`timescale 1ns/10fs

module reset_x_tb;

  localparam realtime MC_PERIOD = 1.25;
  localparam realtime PHY_TX_PERIOD = 1.28;
  localparam realtime PHY_RX_PERIOD = 1.2796;
  localparam realtime NOC_PERIOD = 1.0;
  localparam int RESET_CYCLES = 4;
  localparam realtime RUN_TIME = 3000.0;

  // Clocks, resets and test
  logic          mc_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          phy_tx_clk = 1'b0;
  logic          phy_rx_clk = 1'b0;
  logic          noc_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_mc_n = 1'b0;
  logic          rst_cfg_n = 1'b0;
  logic          rst_phy_tx_n = 1'b0;
  logic          rst_phy_rx_n = 1'b0;
  logic          rst_noc_n = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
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

  // PHY, idle and not trained
  wire  [255:0]  tx_data;
  wire           tx_valid;
  wire           tx_start;
  wire           tx_retrain;
  logic [255:0]  rx_data = '0;
  logic          rx_valid = 1'b0;
  logic          rx_start = 1'b0;
  logic          rx_trained = 1'b0;

  // Control, idle master that takes every response
  logic          axi_awvalid = 1'b0;
  wire           axi_awready;
  logic [7:0]    axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  wire           axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  wire           axi_bvalid;
  logic          axi_bready = 1'b1;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  wire           axi_arready;
  logic [7:0]    axi_araddr = '0;
  wire           axi_rvalid;
  logic          axi_rready = 1'b1;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           cfg_irq;

  // Pass-through
  logic [575:0]  pass_in = '0;
  wire  [575:0]  pass_out;

  bise_eru dut (.*);

  // Control outputs by clock
  // Data, tags, sch_rd_error and the AXI responses are read only with their
  // valid, so they may stay unknown. scan_out is unknown in func mode.
  localparam int MC_CONTROLS = 4;
  localparam int PHY_TX_CONTROLS = 3;
  localparam int CFG_CONTROLS = 6;
  localparam int CONTROLS = MC_CONTROLS + PHY_TX_CONTROLS + CFG_CONTROLS;

  wire [MC_CONTROLS-1:0] mc_controls = {sch_cmd_ready, sch_wr_ready, sch_rd_valid, sch_wr_done_valid};
  wire [PHY_TX_CONTROLS-1:0] phy_tx_controls = {tx_valid, tx_start, tx_retrain};
  wire [CFG_CONTROLS-1:0] cfg_controls = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, cfg_irq};
  wire [CONTROLS-1:0] controls = {mc_controls, phy_tx_controls, cfg_controls};

  string names [CONTROLS] = '{
    "sch_cmd_ready", "sch_wr_ready", "sch_rd_valid", "sch_wr_done_valid",
    "tx_valid", "tx_start", "tx_retrain",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "cfg_irq"};

  // Clocks
  // cfg_clk is mc_clk divided by 2 and rises with it. The other three start
  // at a phase drawn from the seed, because they are asynchronous.
  int seed;
  realtime phy_tx_phase;
  realtime phy_rx_phase;
  realtime noc_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    phy_tx_phase = ($urandom % 1000) * PHY_TX_PERIOD / 1000.0;
    phy_rx_phase = ($urandom % 1000) * PHY_RX_PERIOD / 1000.0;
    noc_phase = ($urandom % 1000) * NOC_PERIOD / 1000.0;
    fork
      forever #(MC_PERIOD / 2) mc_clk = !mc_clk;
      begin
        #(MC_PERIOD / 2);
        forever begin
          cfg_clk = !cfg_clk;
          #MC_PERIOD;
        end
      end
      begin
        #phy_tx_phase;
        forever #(PHY_TX_PERIOD / 2) phy_tx_clk = !phy_tx_clk;
      end
      begin
        #phy_rx_phase;
        forever #(PHY_RX_PERIOD / 2) phy_rx_clk = !phy_rx_clk;
      end
      begin
        #noc_phase;
        forever #(NOC_PERIOD / 2) noc_clk = !noc_clk;
      end
    join
  end

  // Resets
  // Every reset is low from time 0 and rises a third of a period after the
  // fourth rising edge of its clock, the specification's minimum.
  realtime released [5];

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge mc_clk);
        #(MC_PERIOD / 3) rst_mc_n = 1'b1;
        released[0] = $realtime;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        #(2 * MC_PERIOD / 3) rst_cfg_n = 1'b1;
        released[1] = $realtime;
      end
      begin
        repeat (RESET_CYCLES) @(posedge phy_tx_clk);
        #(PHY_TX_PERIOD / 3) rst_phy_tx_n = 1'b1;
        released[2] = $realtime;
      end
      begin
        repeat (RESET_CYCLES) @(posedge phy_rx_clk);
        #(PHY_RX_PERIOD / 3) rst_phy_rx_n = 1'b1;
        released[3] = $realtime;
      end
      begin
        repeat (RESET_CYCLES) @(posedge noc_clk);
        #(NOC_PERIOD / 3) rst_noc_n = 1'b1;
        released[4] = $realtime;
      end
    join
  end

  // Checks
  // Each output is sampled at the falling edge of its clock, away from the
  // edge that updates it, from the moment its domain's reset is released.
  int samples [CONTROLS];
  int unknown [CONTROLS];
  realtime first_known [CONTROLS];
  bit known_seen [CONTROLS];

  function automatic void sample(input int offset, input int count, input logic [CONTROLS-1:0] values);
    for (int i = 0; i < count; i++) begin
      int index = offset + i;
      logic value = values[count - 1 - i];
      samples[index]++;
      if (value === 1'bx || value === 1'bz) begin
        if (unknown[index] == 0) begin
          $display("ERROR %s is %b at %0.3f ns, after its reset", names[index], value, $realtime);
        end
        unknown[index]++;
      end
    end
  endfunction

  always @(negedge mc_clk) begin
    if (rst_mc_n) begin
      sample(0, MC_CONTROLS, CONTROLS'(mc_controls));
    end
  end

  always @(negedge phy_tx_clk) begin
    if (rst_phy_tx_n) begin
      sample(MC_CONTROLS, PHY_TX_CONTROLS, CONTROLS'(phy_tx_controls));
    end
  end

  always @(negedge cfg_clk) begin
    if (rst_cfg_n) begin
      sample(MC_CONTROLS + PHY_TX_CONTROLS, CFG_CONTROLS, CONTROLS'(cfg_controls));
    end
  end

  // Time at which each output first became known, for the log
  logic [CONTROLS-1:0] snapshot;

  always @(controls) begin
    snapshot = controls;
    for (int i = 0; i < CONTROLS; i++) begin
      if (!known_seen[i] && snapshot[CONTROLS - 1 - i] !== 1'bx && snapshot[CONTROLS - 1 - i] !== 1'bz) begin
        known_seen[i] = 1'b1;
        first_known[i] = $realtime;
      end
    end
  end

  int failures;

  initial begin
    #RUN_TIME;
    $display("reset released (ns): mc %0.3f, cfg %0.3f, phy_tx %0.3f, phy_rx %0.3f, noc %0.3f",
             released[0], released[1], released[2], released[3], released[4]);
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (samples[i] == 0 || unknown[i] != 0) begin
        failures++;
      end
      if (known_seen[i]) begin
        $display("reset  %-18s known from %8.3f ns, %5d samples, %5d unknown", names[i], first_known[i],
                 samples[i], unknown[i]);
      end else begin
        $display("reset  %-18s never known, %5d samples, %5d unknown", names[i], samples[i], unknown[i]);
      end
    end
    if (failures != 0) begin
      $display("FAIL reset_x_tb: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
      $fatal(1);
    end
    $display("PASS reset_x_tb: %0d control outputs known from their resets' release to %0.0f ns", CONTROLS,
             RUN_TIME);
    $finish;
  end

endmodule
