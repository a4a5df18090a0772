// Bise-ERU top-level testbench
module bise_eru_tb;
  import bise_eru_tb_pkg::*;

  // Clocks and resets
  logic mc_clk = 0;
  logic cfg_clk = 0;
  logic phy_tx_clk = 0;
  logic phy_rx_clk = 0;
  logic noc_clk = 0;
  logic scan_clk = 0;
  logic rst_mc_n = 0;
  logic rst_cfg_n = 0;
  logic rst_phy_tx_n = 0;
  logic rst_phy_rx_n = 0;
  logic rst_noc_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  int mc_cycle = 0;
  int cfg_cycle = 0;
  int tx_cycle = 0;
  int rx_cycle = 0;
  int noc_cycle = 0;

  real mc_period = 1.25;
  real tx_period = 1.28;
  real rx_period = 1.2796;
  real noc_period = 1.0;
  real scan_period = 10.0;
  real tx_offset = 0.0;
  real rx_offset = 0.0;
  real noc_offset = 0.0;
  bit  clocks_ready = 0;

  string test_name = "workload";
  int    seed = 1;
  real   watchdog_ns = 60000.0;
  logic [63:0] random_state = 64'h5EED_0000_0000_0001;

  // Scheduler port
  wire         sch_cmd_valid;
  wire         sch_cmd_ready;
  wire [63:0]  sch_cmd;
  wire         sch_wr_valid;
  wire         sch_wr_ready;
  wire [511:0] sch_wr_data;
  wire [63:0]  sch_wr_mask;
  wire         sch_rd_valid;
  wire [7:0]   sch_rd_tag;
  wire [511:0] sch_rd_data;
  wire         sch_rd_error;
  wire         sch_wr_done_valid;
  wire [7:0]   sch_wr_done_tag;

  // PHY port
  wire [255:0] tx_data;
  wire         tx_valid;
  wire         tx_start;
  wire         tx_retrain;
  wire [255:0] rx_data;
  wire         rx_valid;
  wire         rx_start;
  wire         rx_trained;

  // Control port
  wire        axi_awvalid;
  wire        axi_awready;
  wire [7:0]  axi_awaddr;
  wire        axi_wvalid;
  wire        axi_wready;
  wire [31:0] axi_wdata;
  wire [3:0]  axi_wstrb;
  wire        axi_bvalid;
  wire        axi_bready;
  wire [1:0]  axi_bresp;
  wire        axi_arvalid;
  wire        axi_arready;
  wire [7:0]  axi_araddr;
  wire        axi_rvalid;
  wire        axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        cfg_irq;

  // Pass-through
  wire [575:0] pass_in;
  wire [575:0] pass_out;

  bise_eru dut (
    .mc_clk           (mc_clk),
    .cfg_clk          (cfg_clk),
    .phy_tx_clk       (phy_tx_clk),
    .phy_rx_clk       (phy_rx_clk),
    .noc_clk          (noc_clk),
    .scan_clk         (scan_clk),
    .rst_mc_n         (rst_mc_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_phy_tx_n     (rst_phy_tx_n),
    .rst_phy_rx_n     (rst_phy_rx_n),
    .rst_noc_n        (rst_noc_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sch_cmd_valid    (sch_cmd_valid),
    .sch_cmd_ready    (sch_cmd_ready),
    .sch_cmd          (sch_cmd),
    .sch_wr_valid     (sch_wr_valid),
    .sch_wr_ready     (sch_wr_ready),
    .sch_wr_data      (sch_wr_data),
    .sch_wr_mask      (sch_wr_mask),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_tag       (sch_rd_tag),
    .sch_rd_data      (sch_rd_data),
    .sch_rd_error     (sch_rd_error),
    .sch_wr_done_valid(sch_wr_done_valid),
    .sch_wr_done_tag  (sch_wr_done_tag),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_start         (tx_start),
    .tx_retrain       (tx_retrain),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_start         (rx_start),
    .rx_trained       (rx_trained),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .cfg_irq          (cfg_irq),
    .pass_in          (pass_in),
    .pass_out         (pass_out)
  );

  bise_eru_model model (
    .mc_clk(mc_clk)
  );

  bise_eru_scheduler sched (
    .mc_clk       (mc_clk),
    .rst_mc_n     (rst_mc_n),
    .sch_cmd_valid(sch_cmd_valid),
    .sch_cmd_ready(sch_cmd_ready),
    .sch_cmd      (sch_cmd),
    .sch_wr_valid (sch_wr_valid),
    .sch_wr_ready (sch_wr_ready),
    .sch_wr_data  (sch_wr_data),
    .sch_wr_mask  (sch_wr_mask)
  );

  bise_eru_dimm dimm (
    .phy_tx_clk(phy_tx_clk),
    .phy_rx_clk(phy_rx_clk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_start  (tx_start),
    .tx_retrain(tx_retrain),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_start  (rx_start),
    .rx_trained(rx_trained)
  );

  bise_eru_axi axi (
    .mc_clk     (mc_clk),
    .cfg_clk    (cfg_clk),
    .rst_cfg_n  (rst_cfg_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp)
  );

  bise_eru_checks checks (
    .mc_clk           (mc_clk),
    .cfg_clk          (cfg_clk),
    .phy_tx_clk       (phy_tx_clk),
    .noc_clk          (noc_clk),
    .rst_mc_n         (rst_mc_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_phy_tx_n     (rst_phy_tx_n),
    .rst_phy_rx_n     (rst_phy_rx_n),
    .rst_noc_n        (rst_noc_n),
    .sch_cmd_ready    (sch_cmd_ready),
    .sch_wr_ready     (sch_wr_ready),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_tag       (sch_rd_tag),
    .sch_rd_data      (sch_rd_data),
    .sch_rd_error     (sch_rd_error),
    .sch_wr_done_valid(sch_wr_done_valid),
    .sch_wr_done_tag  (sch_wr_done_tag),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_start         (tx_start),
    .tx_retrain       (tx_retrain),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_arready      (axi_arready),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .cfg_irq          (cfg_irq),
    .pass_in          (pass_in),
    .pass_out         (pass_out)
  );

  // Clock generation

  // cfg_clk toggles on every mc_clk rising edge in the same step, so registers crossing between the two see
  // no delta race.
  initial begin
    wait (clocks_ready);
    forever begin
      #(mc_period / 2.0);
      mc_clk = ~mc_clk;
      if (mc_clk) cfg_clk = ~cfg_clk;
    end
  end

  // Edges at absolute times keep the average period exact at 1 ps resolution
  initial begin
    real edge_time;
    wait (clocks_ready);
    edge_time = tx_offset;
    forever begin
      edge_time = edge_time + tx_period / 2.0;
      #(edge_time - $realtime);
      phy_tx_clk = ~phy_tx_clk;
    end
  end

  initial begin
    real edge_time;
    wait (clocks_ready);
    edge_time = rx_offset;
    forever begin
      edge_time = edge_time + rx_period / 2.0;
      #(edge_time - $realtime);
      phy_rx_clk = ~phy_rx_clk;
    end
  end

  initial begin
    real edge_time;
    wait (clocks_ready);
    edge_time = noc_offset;
    forever begin
      edge_time = edge_time + noc_period / 2.0;
      #(edge_time - $realtime);
      noc_clk = ~noc_clk;
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge mc_clk) mc_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;
  always @(posedge phy_tx_clk) tx_cycle++;
  always @(posedge phy_rx_clk) rx_cycle++;
  always @(posedge noc_clk) noc_cycle++;

  // Helpers

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  task automatic mc_wait(input int cycles);
    repeat (cycles) @(negedge mc_clk);
  endtask

  task automatic finish_run();
    if (model.outstanding() != 0 && failures == 0)
      fail($sformatf("%0d commands still outstanding at the end", model.outstanding()));
    if (failures == 0) model.inject_settle("end of the run");
    $display("run %s: %0d reads and %0d writes returned, %0d read errors, %0d failed writes, %0d SYNC frames",
             test_name, model.reads_returned, model.writes_done, model.read_errors, model.write_failures,
             model.syncs);
    if (model.tx_inject_writes + model.rx_inject_writes > 0)
      $display("run %s: %0d INJECT_TX writes gave %0d injected frames, %0d INJECT_RX writes", test_name,
               model.tx_inject_writes, model.tx_inject_frames, model.rx_inject_writes);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", failures, first_failure);
    end
    $finish;
  endtask




  task automatic read_status(output int state);
    logic [31:0] data;
    control_port::read(REG_STATUS, data);
    state = int'(data[2:0]);
  endtask

  task automatic wait_normal(input int timeout, input string what);
    int start;
    int state;
    start = mc_cycle;
    forever begin
      read_status(state);
      if (state == STATE_NORMAL) return;
      if (state > STATE_NORMAL) fail($sformatf("STATUS state %0d", state));
      if (mc_cycle - start > timeout) begin
        fail($sformatf("%s: link not back in normal operation after %0d cycles (state %0d)", what, timeout, state));
        return;
      end
      mc_wait(16);
    end
  endtask

  task automatic wait_sync(input int syncs_before, input int timeout, input string what);
    int start;
    start = mc_cycle;
    while (model.syncs <= syncs_before) begin
      @(negedge mc_clk);
      if (mc_cycle - start > timeout) begin
        fail($sformatf("%s: no SYNC frame within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  // Stop new traffic and wait for every outstanding command to return
  task automatic drain(input int timeout, input string what);
    int start;
    int index;
    sched.rate = 0;
    start = mc_cycle;
    while (!sched.idle() || model.outstanding() != 0) begin
      @(negedge mc_clk);
      if (mc_cycle - start > timeout) begin
        if (model.by_index.first(index))
          fail($sformatf("%s: %0d commands never returned, oldest %0d (tag value %0d)", what,
                         model.outstanding(), index, model.by_index[index]));
        else
          fail($sformatf("%s: scheduler could not issue its last commands", what));
        return;
      end
    end
  endtask




  // Power-on, PHY and pass-through resets first
  task automatic power_on();
    int order [4];
    rst_mc_n = 0;
    rst_cfg_n = 0;
    rst_phy_tx_n = 0;
    rst_phy_rx_n = 0;
    rst_noc_n = 0;
    checks.powering_on = 1;
    #(20.0);
    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      case (order[i])
        0: begin @(negedge phy_tx_clk); rst_phy_tx_n <= 1; end
        1: begin @(negedge phy_rx_clk); rst_phy_rx_n <= 1; end
        2: begin @(negedge noc_clk); rst_noc_n <= 1; end
        default: begin @(negedge mc_clk); rst_cfg_n <= 1; end
      endcase
      #(random_below(3000) / 1000.0);
    end
    mc_wait(8);
    rst_mc_n <= 1;
    mc_wait(2);
    checks.enabled = 1;
    checks.powering_on = 0;
  endtask

  task automatic wait_link_up(input int timeout, input string what);
    int start;
    start = mc_cycle;
    while (!sch_cmd_ready) begin
      @(negedge mc_clk);
      if (mc_cycle - start > timeout) begin
        fail($sformatf("%s: sch_cmd_ready never rose", what));
        return;
      end
    end
  endtask

  task automatic bring_up();
    logic [31:0] value;
    power_on();
    wait_link_up(20000, "power-on");
    control_port::read(REG_CONFIG, value);
    model.window_depth = int'(value[7:0]);
    if (value[7:0] < 16 || value[7:0] > 48) fail($sformatf("CONFIG depth %0d outside 16 to 48", value[7:0]));
  endtask

  // Known answers of the frame CRC
  task automatic self_test();
    frame_t frame;
    frame = '0;
    if (frame_crc(frame) != 32'h189B_52BC) fail("CRC of the all-zero frame");
    for (int i = 0; i < 736; i += 7) frame[i] = 1'b1;
    if (frame_crc(frame) != 32'h0A6A_F841) fail("CRC of the every-seventh-bit frame");
    frame = '0;
    frame[31:0] = 32'h1234_5678;
    frame[63:32] = 32'hB15E_0100;
    frame[731:700] = 32'hDEAD_BEEF;
    if (frame_crc(frame) != 32'h6C49_0368) fail("CRC of the mixed frame");
    frame = seal(frame);
    frame[500] = ~frame[500];
    if (frame[767:736] == frame_crc(frame)) fail("CRC missed a flipped bit");
  endtask

  // Reset pulses, asserted and released a little after an edge of their own clock. One process serves
  // them all, which keeps every caller small.
  int reset_requests [5];
  int reset_lengths [5];
  int resets_served [5];

  task automatic reset_pulse(input int which, input int cycles);
    int ticket;
    ticket = resets_served[which];
    reset_lengths[which] = cycles;
    reset_requests[which]++;
    wait (resets_served[which] != ticket);
  endtask

  initial begin
    for (int i = 0; i < 5; i++) begin
      reset_requests[i] = 0;
      reset_lengths[i] = 4;
      resets_served[i] = 0;
    end
  end

  always @(reset_requests[0]) begin
    @(posedge mc_clk);
    #(0.3);
    rst_mc_n = 0;
    model.forget_all();
    repeat (reset_lengths[0]) @(posedge mc_clk);
    #(0.3);
    rst_mc_n = 1;
    resets_served[0]++;
  end

  always @(reset_requests[1]) begin
    @(posedge cfg_clk);
    #(0.3);
    rst_cfg_n = 0;
    repeat (reset_lengths[1]) @(posedge cfg_clk);
    #(0.3);
    rst_cfg_n = 1;
    resets_served[1]++;
  end

  always @(reset_requests[2]) begin
    @(posedge phy_tx_clk);
    #(0.3);
    rst_phy_tx_n = 0;
    repeat (reset_lengths[2]) @(posedge phy_tx_clk);
    #(0.3);
    rst_phy_tx_n = 1;
    resets_served[2]++;
  end

  always @(reset_requests[3]) begin
    @(posedge phy_rx_clk);
    #(0.3);
    rst_phy_rx_n = 0;
    repeat (reset_lengths[3]) @(posedge phy_rx_clk);
    #(0.3);
    rst_phy_rx_n = 1;
    resets_served[3]++;
  end

  always @(reset_requests[4]) begin
    @(posedge noc_clk);
    #(0.3);
    rst_noc_n = 0;
    repeat (reset_lengths[4]) @(posedge noc_clk);
    #(0.3);
    rst_noc_n = 1;
    resets_served[4]++;
  end

  // Error causes
  typedef enum int {
    CAUSE_CRC,
    CAUSE_PARITY,
    CAUSE_SEQUENCE,
    CAUSE_NO_START,
    CAUSE_LATE_START,
    CAUSE_TYPE_SYNC_ACK,
    CAUSE_TYPE_UNKNOWN,
    CAUSE_TAG_READ,
    CAUSE_TAG_WRITE,
    CAUSE_NAK,
    CAUSE_STATUS_READ,
    CAUSE_STATUS_WRITE,
    CAUSE_TIMEOUT,
    CAUSE_TRAINED,
    CAUSE_RETRAIN,
    CAUSE_TX_RESET,
    CAUSE_RX_RESET,
    CAUSE_INJECT_TX,
    CAUSE_INJECT_RX
  } cause_t;

  function automatic string cause_name(input cause_t cause);
    case (cause)
      CAUSE_CRC: return "CRC";
      CAUSE_PARITY: return "parity";
      CAUSE_SEQUENCE: return "sequence";
      CAUSE_NO_START: return "missing start of frame";
      CAUSE_LATE_START: return "misplaced start of frame";
      CAUSE_TYPE_SYNC_ACK: return "SYNC_ACK in normal operation";
      CAUSE_TYPE_UNKNOWN: return "unknown frame type";
      CAUSE_TAG_READ: return "unexpected read tag";
      CAUSE_TAG_WRITE: return "unexpected write tag";
      CAUSE_NAK: return "NAK";
      CAUSE_STATUS_READ: return "read error status";
      CAUSE_STATUS_WRITE: return "write error status";
      CAUSE_TIMEOUT: return "timeout";
      CAUSE_TRAINED: return "rx_trained falling";
      CAUSE_RETRAIN: return "CONTROL.RETRAIN";
      CAUSE_TX_RESET: return "rst_phy_tx_n";
      CAUSE_INJECT_TX: return "CONTROL.INJECT_TX";
      CAUSE_INJECT_RX: return "CONTROL.INJECT_RX";
      default: return "rst_phy_rx_n";
    endcase
  endfunction

  // ERROR bits that must and may follow each cause; frames after the bad one are checked in QUIESCE too
  function automatic logic [31:0] cause_bits(input cause_t cause);
    case (cause)
      CAUSE_CRC: return 32'(1) << ERR_CRC;
      CAUSE_PARITY: return 32'(1) << ERR_PARITY;
      CAUSE_SEQUENCE: return 32'(1) << ERR_SEQUENCE;
      CAUSE_NO_START, CAUSE_LATE_START, CAUSE_TYPE_SYNC_ACK, CAUSE_TYPE_UNKNOWN: return 32'(1) << ERR_FRAMING;
      CAUSE_TAG_READ, CAUSE_TAG_WRITE: return 32'(1) << ERR_TAG;
      CAUSE_NAK: return 32'(1) << ERR_NAK;
      CAUSE_STATUS_READ, CAUSE_STATUS_WRITE: return 32'(1) << ERR_STATUS;
      CAUSE_TIMEOUT: return 32'(1) << ERR_TIMEOUT;
      CAUSE_TRAINED: return 32'(1) << ERR_TRAINED;
      CAUSE_TX_RESET, CAUSE_RX_RESET: return 32'(1) << ERR_PHY_RESET;
      CAUSE_INJECT_TX: return 32'(1) << ERR_NAK;
      CAUSE_INJECT_RX: return 32'(1) << ERR_CRC;
      default: return 32'h0;
    endcase
  endfunction

  localparam logic [31:0] FRAME_ERRORS = (32'(1) << ERR_CRC) | (32'(1) << ERR_PARITY) | (32'(1) << ERR_SEQUENCE) |
                                         (32'(1) << ERR_FRAMING);

  function automatic logic [31:0] cause_extra_bits(input cause_t cause);
    case (cause)
      CAUSE_TRAINED, CAUSE_TX_RESET, CAUSE_RX_RESET, CAUSE_NO_START, CAUSE_LATE_START: return FRAME_ERRORS;
      default: return 32'(1) << ERR_SEQUENCE;
    endcase
  endfunction

  int timeout_period = 2048;
  int timeout_tag = -1;

  // Plant one cause; traffic must be running for the frame faults to land
  task automatic plant(input cause_t cause);
    logic [7:0] tag;
    case (cause)
      CAUSE_CRC: dimm.next_fault = FAULT_CRC;
      CAUSE_PARITY: dimm.next_fault = FAULT_PARITY;
      CAUSE_SEQUENCE: dimm.next_fault = FAULT_SEQUENCE;
      CAUSE_NO_START: dimm.next_fault = FAULT_NO_START;
      CAUSE_LATE_START: dimm.next_fault = FAULT_LATE_START;
      CAUSE_TYPE_SYNC_ACK: dimm.next_fault = FAULT_TYPE_SYNC_ACK;
      CAUSE_TYPE_UNKNOWN: dimm.next_fault = FAULT_TYPE_UNKNOWN;
      CAUSE_TAG_READ: dimm.next_fault = FAULT_DUPLICATE_READ;
      CAUSE_TAG_WRITE: dimm.next_fault = FAULT_DUPLICATE_WRITE;
      CAUSE_NAK: dimm.corrupt_down_beat = 1;
      CAUSE_STATUS_READ: dimm.next_fault = FAULT_STATUS;
      CAUSE_STATUS_WRITE: begin
        tag = sched.next_write_tag + 8'd2;
        dimm.write_status_errors[tag] = 1;
      end
      CAUSE_TIMEOUT: begin
        tag = sched.next_read_tag + 8'd2;
        timeout_tag = int'(tag);
        dimm.read_drops[tag] = 1;
      end
      CAUSE_TRAINED: begin
        dimm.drop_trained_cycles = 24;
        dimm.drop_trained_beat = 1;
      end
      CAUSE_RETRAIN: control_port::write(REG_CONTROL, 32'h1, 4'hF);
      CAUSE_TX_RESET: reset_pulse(2, 4);
      CAUSE_INJECT_TX: control_port::write(REG_CONTROL, CONTROL_INJECT_TX, 4'hF);
      CAUSE_INJECT_RX: control_port::write(REG_CONTROL, CONTROL_INJECT_RX, 4'hF);
      default: reset_pulse(3, 4);
    endcase
  endtask

  // One cause under traffic: one recovery, its ERROR bit, and nothing lost
  task automatic error_case(input cause_t cause, input int recoveries_added);
    int prior;
    int syncs;
    int start;
    string what;
    what = cause_name(cause);
    control_port::recoveries(prior);
    syncs = model.syncs;
    start = checks.tx_retrain_rises;
    plant(cause);
    wait_sync(syncs, 20000, what);
    if (cause == CAUSE_TIMEOUT && timeout_tag >= 0) begin
      int elapsed;
      // tx_retrain rises only after the 32 cycles of QUIESCE, which covers the transmit latency from the
      // send to the last beat on tx_*, so the count can start at three whole periods
      elapsed = checks.tx_retrain_rise_mc - model.read_sent_mc[timeout_tag];
      if (elapsed < 3 * timeout_period || elapsed > 4 * timeout_period + 160)
        fail($sformatf("timeout of read tag %0d after %0d cycles, TIMEOUT %0d", timeout_tag, elapsed,
                       timeout_period));
      timeout_tag = -1;
    end
    wait_normal(20000, what);
    mc_wait(64);
    control_port::expect_recoveries(prior, recoveries_added, what);
    control_port::check_errors(cause_bits(cause), cause_extra_bits(cause), what);
  endtask

  // Fill the log with 256 reads prior 256 writes, then replay it all
  task automatic full_replay(input string figure);
    int syncs;
    int start;
    int cycles;
    drain(20000, "before the full log");
    dimm.hold_responses = 1;
    for (int i = 0; i < 256; i++) sched.push_read(sched.pool_line(4096 + i));
    for (int i = 0; i < 256; i++) sched.push_write(sched.pool_line(8192 + i), '1);
    start = mc_cycle;
    while (model.outstanding() < 512 || !sched.idle()) begin
      @(negedge mc_clk);
      if (mc_cycle - start > 6000) begin
        fail($sformatf("log not filled, %0d commands outstanding", model.outstanding()));
        break;
      end
    end
    start = mc_cycle;
    while (model.unsent() != 0 && mc_cycle - start < 4000) @(negedge mc_clk);
    if (model.unsent() != 0) fail($sformatf("%0d logged commands never sent", model.unsent()));
    mc_wait(50);
    syncs = model.syncs;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    wait_sync(syncs, 8000, "full replay");
    start = mc_cycle;
    while (model.replay_commands < 512) begin
      @(negedge mc_clk);
      if (mc_cycle - start > 4000) begin
        fail($sformatf("full replay sent only %0d of 512 commands", model.replay_commands));
        break;
      end
    end
    cycles = model.replay_last_frame_end - dimm.trained_rise_tx;
    $display("FIGURE %s %0d", figure, cycles);
    if (cycles > 1300) fail($sformatf("full replay took %0d phy_tx_clk cycles, over 1300", cycles));
    if (model.replay_first_index != model.oldest_index() && model.outstanding() == 512)
      fail("full replay did not start with the oldest command");
    drain(20000, "after the full replay");
  endtask

  task automatic random_traffic(input int rate, input int read_percent, input int cycles);
    sched.rate = rate;
    sched.read_percent = read_percent;
    mc_wait(cycles);
  endtask

  // Register reads in the background keep the control port busy
  bit poll_registers = 0;
  task automatic register_poller();
    logic [31:0] value;
    while (poll_registers) begin
      if (!control_port::request && rst_cfg_n) begin
        case (random_below(4))
          0: control_port::read(REG_STATUS, value);
          1: control_port::read(REG_CREDITS, value);
          2: control_port::read(REG_ID, value);
          default: control_port::read(REG_RECOVERIES, value);
        endcase
      end
      mc_wait(8 + random_below(24));
    end
  endtask

  // CONTROL.RETRAIN during recovery against a frame that the unit takes. The DIMM lets the frame out at a
  // chosen cycle, so the write, carried out where axi_bvalid rises, can be placed at every offset from 5
  // mc_clk cycles before the capture of the frame's last beat to 17 after it. Each offset is aimed at from
  // the lead that the previous write measured, until it has been reached twice, because the write lands
  // on a cfg_clk edge and the capture at any phase of mc_clk.
  localparam int RETRAIN_EARLIEST = -5;
  localparam int RETRAIN_LATEST = 17;
  localparam int RETRAIN_HITS = 2;

  // One write and one frame, the frame let out lead cycles after the write is requested. The offset is
  // 1000 when no frame is captured.
  task automatic retrain_against_frame(input int lead, input bit sync_ack, output int offset, output int captured);
    int logged;
    int start;
    logged = dimm.capture_log.size();
    fork
      begin
        mc_wait(24);
        control_port::write(REG_CONTROL, CONTROL_RETRAIN, 4'hF);
      end
      begin
        mc_wait(24 + lead);
        if (sync_ack) dimm.hold_sync_ack = 0;
        else dimm.release_resp = 1;
      end
    join
    start = mc_cycle;
    while (dimm.capture_log.size() == logged && mc_cycle - start < 100) @(negedge mc_clk);
    offset = 1000;
    captured = logged;
    if (dimm.capture_log.size() > logged) offset = checks.control_write_mc - dimm.capture_log_mc[logged];
  endtask

  // Next offset still to reach, or 1000 once all are reached or the tries are used up
  function automatic int next_retrain_offset(input int hits [int], input int tries);
    if (tries >= 3 * (RETRAIN_LATEST - RETRAIN_EARLIEST + 1)) return 1000;
    for (int offset = RETRAIN_EARLIEST; offset <= RETRAIN_LATEST; offset++)
      if (!hits.exists(offset) || hits[offset] < RETRAIN_HITS) return offset;
    return 1000;
  endfunction

  function automatic string offset_list(input int counts [int]);
    string text = "";
    foreach (counts[offset]) text = {text, $sformatf(" %0d", offset)};
    return text == "" ? " none" : text;
  endfunction

  task automatic expect_every_offset(input int hits [int], input string what);
    for (int offset = RETRAIN_EARLIEST; offset <= RETRAIN_LATEST; offset++)
      if (!hits.exists(offset) || hits[offset] < RETRAIN_HITS)
        fail($sformatf("%s: fewer than %0d writes carried out %0d mc_clk cycles after the capture of the frame", what,
                       RETRAIN_HITS, offset));
  endtask

  task automatic clear_capture_log();
    dimm.keep_captures = 0;
    dimm.capture_log.delete();
    dimm.capture_log_mc.delete();
    dimm.capture_log_good.delete();
  endtask

  // Commands logged with their responses held, and no RESP frame from the DIMM after that
  task automatic log_held_commands(input int reads, input int writes, input int first_line, input string what);
    int start;
    drain(20000, what);
    dimm.hold_responses = 1;
    for (int i = 0; i < reads; i++) sched.push_read(sched.pool_line(first_line + i));
    for (int i = 0; i < writes; i++) sched.push_write(sched.pool_line(first_line + reads + i), '1);
    start = mc_cycle;
    while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 4000) @(negedge mc_clk);
    if (model.unsent() != 0) fail($sformatf("%s: %0d logged commands never sent", what, model.unsent()));
    mc_wait(20);
    dimm.hold_resp = 1;
  endtask

  // REPLAY: 80 reads and 140 writes logged, then a recovery whose replay runs out of write credits after
  // 128 writes, because the DIMM returns none. It stays in REPLAY while the DIMM lets out one RESP frame
  // for each write, a read response with the completions that are due.
  task automatic retrain_in_replay();
    string what = "CONTROL.RETRAIN in REPLAY";
    int hits [int];
    int lost [int];
    int prior;
    int syncs;
    int start;
    int state;
    int target;
    int bias;
    int tries;
    int offset;
    int captured;
    int tag;
    string missing;
    frame_t frame;
    logic [63:0] slot;

    // A longer TIMEOUT keeps the replayed tags from timing out during the writes. The old period's
    // last tick comes first, which only adds to the time left.
    control_port::write(REG_TIMEOUT, 32'd4096, 4'hF);
    log_held_commands(80, 140, 9800, what);
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.keep_captures = 1;
    control_port::write(REG_CONTROL, CONTROL_RETRAIN, 4'hF);
    wait_sync(syncs, 8000, what);
    start = mc_cycle;
    while (model.replay_commands < 80 + WRITE_CREDITS && mc_cycle - start < 3000) @(negedge mc_clk);
    mc_wait(40);
    if (model.replay_commands != 80 + WRITE_CREDITS)
      fail($sformatf("%s: the replay sent %0d commands before running out of write credits, expected %0d", what,
                     model.replay_commands, 80 + WRITE_CREDITS));
    read_status(state);
    if (state != STATE_REPLAY) fail($sformatf("%s: STATUS state %0d with the replay waiting for credits", what, state));

    bias = 3;
    tries = 0;
    target = next_retrain_offset(hits, tries);
    while (target != 1000) begin
      tries++;
      retrain_against_frame(bias - target, 0, offset, captured);
      if (offset == 1000) begin
        fail($sformatf("%s: no RESP frame captured for the write", what));
        break;
      end
      bias = offset + bias - target;
      hits[offset] = hits.exists(offset) ? hits[offset] + 1 : 1;
      frame = dimm.capture_log[captured];
      if (frame_type(frame) != TYPE_RESP || frame[35:32] != KIND_READ || !dimm.capture_log_good[captured]) begin
        fail($sformatf("%s: the frame let out is not a good RESP frame with a read response", what));
        break;
      end

      // The read and the completions of the frame reach the scheduler port
      mc_wait(24);
      tag = int'(frame[47:40]);
      missing = model.read_outstanding[tag] ? $sformatf(" read tag %0d on sch_rd_*", tag) : "";
      for (int s = 1; s < 3; s++) begin
        slot = frame_slot(frame, s);
        if (slot[3:0] == KIND_WRITE && model.write_outstanding[slot[15:8]])
          missing = {missing, $sformatf(" write tag %0d on sch_wr_done_*", slot[15:8])};
      end
      if (missing != "") begin
        lost[offset] = 1;
        fail($sformatf("%s: a good RESP frame was lost, with the write carried out %0d mc_clk cycles after its capture; never returned:%s",
                       what, offset, missing));
      end
      target = next_retrain_offset(hits, tries);
    end
    read_status(state);
    if (state != STATE_REPLAY) fail($sformatf("%s: STATUS state %0d after the writes, expected REPLAY", what, state));
    control_port::expect_recoveries(prior, 1, what);
    $display("%s: %0d writes at offsets%s, frames lost at offsets%s", what, tries, offset_list(hits),
             offset_list(lost));
    expect_every_offset(hits, what);

    // The replay goes on once credits flow again
    dimm.hold_resp = 0;
    clear_capture_log();
    drain(40000, what);
    wait_normal(4000, what);
    control_port::expect_recoveries(prior, 1, what);
    control_port::check_errors(32'h0, 32'h0, what);
    control_port::write(REG_TIMEOUT, 32'd2048, 4'hF);
  endtask

  // RESYNC: 40 writes stay logged, so that each replay lasts over 100 cycles. Each write of 1 to
  // CONTROL starts a recovery in NORMAL, the DIMM holds its SYNC_ACK, and a second write is carried out
  // around the SYNC_ACK's capture. The unit must take the SYNC_ACK and go on to REPLAY, with no restart
  // of RESYNC and no second recovery.
  task automatic retrain_in_resync();
    string what = "CONTROL.RETRAIN in RESYNC";
    int hits [int];
    int lost [int];
    int prior;
    int syncs;
    int start;
    int state;
    int target;
    int bias;
    int tries;
    int offset;
    int captured;
    logic [31:0] value;
    log_held_commands(0, 40, 9800, what);
    control_port::recoveries(prior);
    dimm.keep_captures = 1;
    bias = 3;
    tries = 0;
    target = next_retrain_offset(hits, tries);
    while (target != 1000) begin
      tries++;
      syncs = model.syncs;
      dimm.hold_sync_ack = 1;
      control_port::write(REG_CONTROL, CONTROL_RETRAIN, 4'hF);
      wait_sync(syncs, 8000, what);
      start = mc_cycle;
      while (!(dimm.sync_ack_pending && $realtime >= dimm.sync_ack_due) && mc_cycle - start < 1000) @(negedge mc_clk);
      retrain_against_frame(bias - target, 1, offset, captured);
      if (offset == 1000) begin
        fail($sformatf("%s: no SYNC_ACK captured for the write", what));
        break;
      end
      bias = offset + bias - target;
      hits[offset] = hits.exists(offset) ? hits[offset] + 1 : 1;
      if (frame_type(dimm.capture_log[captured]) != TYPE_SYNC_ACK || !dimm.capture_log_good[captured])
        fail($sformatf("%s: the frame let out is not a good SYNC_ACK", what));

      // Taken within the receive path's latency
      while (mc_cycle < dimm.capture_log_mc[captured] + 48) @(negedge mc_clk);
      read_status(state);
      if (state != STATE_REPLAY) begin
        lost[offset] = 1;
        fail($sformatf("%s: STATUS state %0d 48 mc_clk cycles after the SYNC_ACK's capture, expected REPLAY (write carried out %0d mc_clk cycles after the capture)",
                       what, state, offset));
      end
      wait_normal(8000, what);
      control_port::read(REG_ERROR, value);
      if (value != 0) begin
        fail($sformatf("%s: ERROR is %h after the recovery (write carried out %0d mc_clk cycles after the SYNC_ACK's capture)",
                       what, value, offset));
        control_port::write(REG_ERROR, value, 4'hF);
      end
      target = next_retrain_offset(hits, tries);
    end
    clear_capture_log();
    $display("%s: %0d writes at offsets%s, SYNC_ACK lost at offsets%s", what, tries, offset_list(hits),
             offset_list(lost));
    expect_every_offset(hits, what);
    control_port::expect_recoveries(prior, tries, what);
    dimm.hold_resp = 0;
    drain(20000, what);
  endtask

  // Link error injection

  task automatic inject(input logic [31:0] bits);
    control_port::write(REG_CONTROL, bits, 4'hF);
  endtask

  // Pending bits against the model, where it knows them before and after the read
  task automatic expect_pending(input string what);
    logic [31:0] value;
    int tx;
    int rx;
    tx = model.tx_pending_expected();
    rx = model.rx_pending_expected();
    control_port::read(REG_STATUS, value);
    if (tx != model.tx_pending_expected()) tx = 2;
    if (rx != model.rx_pending_expected()) rx = 2;
    if (tx != 2 && value[4] !== tx[0]) fail($sformatf("%s: STATUS[4] is %b, expected %0d", what, value[4], tx));
    if (rx != 2 && value[5] !== rx[0]) fail($sformatf("%s: STATUS[5] is %b, expected %0d", what, value[5], rx));
  endtask

  function automatic int outstanding_of(input bit write);
    int count;
    count = 0;
    for (int t = 0; t < 256; t++) count += write ? model.write_outstanding[t] : model.read_outstanding[t];
    return count;
  endfunction

  // Counts at the start of an injection case
  int inject_recoveries = 0;
  int inject_frames = 0;
  int inject_naks = 0;
  int inject_crc_frames = 0;

  task automatic inject_begin();
    control_port::recoveries(inject_recoveries);
    inject_frames = checks.tx_injected;
    inject_naks = dimm.crc_naks;
    inject_crc_frames = dimm.crc_frames;
  endtask

  // Outcome of an injection case, once every command has returned
  task automatic inject_end(input int frames, input int naks, input int least_recoveries,
                            input int most_recoveries, input logic [31:0] must, input logic [31:0] may,
                            input string what);
    int count;
    drain(20000, what);
    wait_normal(20000, what);
    mc_wait(64);
    if (checks.tx_injected - inject_frames != frames)
      fail($sformatf("%s: %0d frames with an injected CRC at tx_*, expected %0d", what,
                     checks.tx_injected - inject_frames, frames));
    if (dimm.crc_frames - inject_crc_frames != frames)
      fail($sformatf("%s: %0d frames with a bad CRC reached the DIMM, expected %0d", what,
                     dimm.crc_frames - inject_crc_frames, frames));
    if (dimm.crc_naks - inject_naks != naks)
      fail($sformatf("%s: the DIMM sent %0d NAKs for a bad CRC, expected %0d", what, dimm.crc_naks - inject_naks,
                     naks));
    control_port::recoveries(count);
    if (count - inject_recoveries < least_recoveries || count - inject_recoveries > most_recoveries)
      fail($sformatf("%s: RECOVERIES went up by %0d, expected %0d to %0d", what, count - inject_recoveries,
                     least_recoveries, most_recoveries));
    control_port::check_errors(must, may, what);
    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", STATUS at the end"});
    model.inject_settle(what);
  endtask

  // Injections in traffic and on an idle link, together and repeated
  task automatic injection_cases();
    string what;
    logic [7:0] tag;
    int tx_frames;
    int responses;
    int naks;
    int spaced_before_tx;
    int start;

    // INJECT_TX with reads and writes in flight
    what = "INJECT_TX in traffic";
    random_traffic(60, 50, 400);
    inject_begin();
    naks = dimm.naks_sent;
    if (outstanding_of(0) == 0 || outstanding_of(1) == 0)
      fail($sformatf("%s: %0d reads and %0d writes in flight", what, outstanding_of(0), outstanding_of(1)));
    inject(CONTROL_INJECT_TX);
    mc_wait(800);
    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
    if (dimm.naks_sent - naks != 1) fail($sformatf("%s: the DIMM sent %0d NAKs", what, dimm.naks_sent - naks));

    what = "INJECT_RX in traffic";
    random_traffic(60, 50, 400);
    inject_begin();
    inject(CONTROL_INJECT_RX);
    mc_wait(800);
    inject_end(0, 0, 1, 1, 32'(1) << ERR_CRC, 32'(1) << ERR_SEQUENCE, what);

    // On an idle link each injection waits, TX for the next command and RX for the next response
    what = "INJECT_TX on an idle link";
    mc_wait(100);
    inject_begin();
    tx_frames = checks.tx_frames;
    inject(CONTROL_INJECT_TX);
    expect_pending(what);
    mc_wait(400);
    if (checks.tx_frames != tx_frames) fail($sformatf("%s: frames at tx_* with no command", what));
    expect_pending(what);
    control_port::expect_recoveries(inject_recoveries, 0, what);
    tag = sched.next_read_tag;
    sched.push_read(sched.pool_line(9000));
    wait_issued(0, tag, 2000, what);
    wait_returned(0, tag, 8000, what);
    if (model.read_sends_at_return[tag] != 2)
      fail($sformatf("%s: read tag %0d returned after %0d sends, expected after its replay", what, tag,
                     model.read_sends_at_return[tag]));
    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);

    // The next RESP frame carries the read's data, which comes back only after the replay
    what = "INJECT_RX on a read response";
    mc_wait(100);
    inject_begin();
    responses = dimm.resp_frames;
    inject(CONTROL_INJECT_RX);
    expect_pending(what);
    mc_wait(400);
    if (dimm.resp_frames != responses) fail($sformatf("%s: RESP frames on an idle link", what));
    expect_pending(what);
    control_port::expect_recoveries(inject_recoveries, 0, what);
    tag = sched.next_read_tag;
    sched.push_read(sched.pool_line(9001));
    wait_issued(0, tag, 2000, what);
    wait_returned(0, tag, 8000, what);
    if (model.read_sends_at_return[tag] != 2)
      fail($sformatf("%s: read tag %0d returned after %0d sends, expected after its replay", what, tag,
                     model.read_sends_at_return[tag]));
    inject_end(0, 0, 1, 1, 32'(1) << ERR_CRC, 32'h0, what);

    // Both at once on an idle link. The read's frame takes TX and its replayed response RX.
    what = "CONTROL = 0x6 on an idle link";
    mc_wait(100);
    inject_begin();
    inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
    expect_pending(what);
    tag = sched.next_read_tag;
    sched.push_read(sched.pool_line(9002));
    wait_issued(0, tag, 2000, what);
    wait_returned(0, tag, 8000, what);
    if (model.read_sends_at_return[tag] != 3)
      fail($sformatf("%s: read tag %0d returned after %0d sends, expected 3", what, tag,
                     model.read_sends_at_return[tag]));
    inject_end(1, 1, 2, 2, (32'(1) << ERR_NAK) | (32'(1) << ERR_CRC), 32'h0, what);

    // Both at once in traffic, giving one recovery or two and exactly one NAK
    for (int round = 0; round < 3; round++) begin
      what = "CONTROL = 0x6 in traffic";
      random_traffic(40 + 30 * round, 50, 300);
      inject_begin();
      inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
      mc_wait(800);
      inject_end(1, 1, 1, 2, 32'(1) << ERR_CRC, (32'(1) << ERR_NAK) | (32'(1) << ERR_SEQUENCE), what);
    end

    // RETRAIN with INJECT_TX, where the first replayed frame carries the injection
    what = "CONTROL = 0x3 with commands logged";
    dimm.hold_responses = 1;
    for (int i = 0; i < 8; i++) begin
      sched.push_read(sched.pool_line(9010 + i));
      if (i % 3 == 0) sched.push_write(sched.pool_line(9020 + i), '1);
    end
    start = mc_cycle;
    while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 2000) @(negedge mc_clk);
    mc_wait(20);
    inject_begin();
    inject(CONTROL_RETRAIN | CONTROL_INJECT_TX);
    inject_end(1, 1, 2, 2, 32'(1) << ERR_NAK, 32'h0, what);

    // In traffic a frame may start before the framer stops, and its NAK then comes in QUIESCE
    what = "CONTROL = 0x3 in traffic";
    random_traffic(60, 50, 300);
    inject_begin();
    inject(CONTROL_RETRAIN | CONTROL_INJECT_TX);
    mc_wait(800);
    inject_end(1, 1, 1, 2, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);

    // Two writes with no frame between them leave one injection armed
    what = "INJECT_TX written twice on an idle link";
    mc_wait(100);
    inject_begin();
    inject(CONTROL_INJECT_TX);
    inject(CONTROL_INJECT_TX);
    expect_pending(what);
    sched.push_read(sched.pool_line(9030));
    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);

    // With the read's frame between two writes, the second waits until that frame has left the FIFO and
    // is then taken by the replay, so two NAKs come. The gap grows until the second write comes after the
    // first frame has been seen at tx_*.
    spaced_before_tx = 0;
    for (int gap = 0; gap <= 40; gap += 4) begin
      int frames;
      bit after_tx;
      what = $sformatf("INJECT_TX twice, %0d cycles after the read is taken", gap);
      mc_wait(100);
      inject_begin();
      inject(CONTROL_INJECT_TX);
      tag = sched.next_read_tag;
      sched.push_read(sched.pool_line(9040 + gap));
      wait_issued(0, tag, 2000, what);
      mc_wait(gap);
      inject(CONTROL_INJECT_TX);
      after_tx = checks.tx_injected > inject_frames && checks.tx_injected_mc <= checks.control_write_mc;
      wait_returned(0, tag, 8000, what);
      frames = checks.tx_injected - inject_frames;
      if (frames == 2 && !after_tx) spaced_before_tx++;
      if (after_tx && frames != 2)
        fail($sformatf("%s: the second write came after the injected frame, yet %0d frames", what, frames));
      inject_end(frames, frames, frames, frames, 32'(1) << ERR_NAK, 32'h0, what);
      if (frames < 1 || frames > 2) fail($sformatf("%s: %0d injected frames", what, frames));
    end
    $display("INJECT_TX twice: %0d of 11 gaps gave a second injection from a write made before the first frame %s",
             spaced_before_tx, "reached tx_*");
    if (spaced_before_tx == 0)
      fail("no second INJECT_TX written while the first injected frame was still on its way gave a second injection");

    // In traffic the second injection waits for the recovery that the first one's NAK starts, because
    // the DIMM ignores every frame after a bad one until the next SYNC. Written back to back, the first
    // may still be armed, so the two can merge.
    for (int round = 0; round < 4; round++) begin
      int frames;
      what = round < 2 ? "INJECT_TX again once its frame is out, in traffic" :
                         "INJECT_TX twice back to back, in traffic";
      random_traffic(60 + 20 * round, 50, 300);
      inject_begin();
      inject(CONTROL_INJECT_TX);
      if (round < 2) begin
        start = mc_cycle;
        while (checks.tx_injected == inject_frames && mc_cycle - start < 2000) @(negedge mc_clk);
      end
      inject(CONTROL_INJECT_TX);
      mc_wait(1200);
      drain(20000, what);
      frames = checks.tx_injected - inject_frames;
      if (frames < 1 || frames > 2 || (round < 2 && frames != 2))
        fail($sformatf("%s: %0d injected frames", what, frames));
      inject_end(frames, frames, frames, frames, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
    end
  endtask

  // An injection written in each state of a recovery waits for its frame. The framer sends READ and WRITE
  // frames and the checker takes RESP frames only in REPLAY and NORMAL, so each starts a second recovery.
  // The log is filled first, so that the replay lasts long enough to be written in.
  task automatic inject_in_state(input int state, input logic [31:0] bits, input string what);
    logic [31:0] value;
    int seen;
    int start;
    bit landed;
    landed = 0;
    for (int attempt = 0; attempt < 3 && !landed; attempt++) begin
      drain(20000, what);
      dimm.hold_responses = 1;
      for (int i = 0; i < 60; i++) begin
        sched.push_write(sched.pool_line(9100 + i), '1);
        sched.push_read(sched.pool_line(9200 + i));
      end
      start = mc_cycle;
      while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 4000) @(negedge mc_clk);
      mc_wait(20);
      inject_begin();
      control_port::write(REG_CONTROL, CONTROL_RETRAIN, 4'hF);

      // QUIESCE lasts at least 32 cycles, so the write follows at once. The later states are polled for.
      if (state != STATE_QUIESCE) begin
        start = mc_cycle;
        do begin
          read_status(seen);
        end while (seen != state && mc_cycle - start < 4000);
      end

      // The read beside the write is served first, and shows the state the write lands in
      control_port::access(1, REG_CONTROL, bits, 4'hF, 1, REG_STATUS, value);
      landed = int'(value[2:0]) == state;
      if (!landed) $display("%s: the write landed in state %0d, trying again", what, value[2:0]);

      // Past the replay there may be nothing left to carry the injection
      if (int'(value[2:0]) == STATE_NORMAL) sched.push_read(sched.pool_line(9300));
      if (bits[1]) inject_end(1, 1, 2, 2, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
      else inject_end(0, 0, 2, 2, 32'(1) << ERR_CRC, 32'(1) << ERR_SEQUENCE, what);
    end
    if (!landed) fail($sformatf("%s: the write never landed in state %0d", what, state));
  endtask

  task automatic inject_in_every_state();
    int states [] = '{STATE_QUIESCE, STATE_RETRAIN, STATE_RESYNC, STATE_REPLAY};
    foreach (states[i]) begin
      inject_in_state(states[i], CONTROL_INJECT_TX, $sformatf("INJECT_TX in state %0d", states[i]));
      inject_in_state(states[i], CONTROL_INJECT_RX, $sformatf("INJECT_RX in state %0d", states[i]));
    end
  endtask

  // STATUS[4] stays set until the injected frame has been read out of the transmit FIFO, which is a few
  // cycles before it shows on tx_*, and STATUS[5] until a RESP frame has been checked in REPLAY or NORMAL.
  // One read on an idle link takes both: its frame the TX injection, its replayed response the RX one.
  task automatic inject_registers();
    string what = "injection pending bits";
    logic [31:0] value;
    logic [7:0] tag;
    int start;
    int before_mc;
    int tx_clear_mc;
    int rx_clear_mc;
    bit rx_due;
    drain(20000, what);
    mc_wait(100);
    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", nothing armed"});

    // Byte 0 must be enabled
    control_port::write(REG_CONTROL, CONTROL_INJECT_TX | CONTROL_INJECT_RX, 4'hE);
    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", after a write without byte 0"});

    // The master holds off its readies for a few cycles, so the responses must wait for them
    inject_begin();
    axi.response_delay = 3;
    inject(CONTROL_INJECT_TX);
    control_port::expect_value(REG_STATUS, 32'h15, 32'h3F, {what, ", after INJECT_TX"});
    control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ", CONTROL after INJECT_TX"});
    inject(CONTROL_INJECT_RX);
    control_port::expect_value(REG_STATUS, 32'h35, 32'h3F, {what, ", after INJECT_RX"});
    inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
    control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ", CONTROL after both"});
    axi.response_delay = 0;
    mc_wait(400);
    control_port::expect_value(REG_STATUS, 32'h35, 32'h3F, {what, ", both armed on an idle link"});
    control_port::expect_recoveries(inject_recoveries, 0, what);

    tag = sched.next_read_tag;
    sched.push_read(sched.pool_line(9400));
    wait_issued(0, tag, 2000, what);
    tx_clear_mc = -1;
    rx_clear_mc = -1;
    start = mc_cycle;
    while (model.read_outstanding[tag] || mc_cycle - start < 100) begin
      if (mc_cycle - start > 8000) begin
        fail($sformatf("%s: read tag %0d never returned", what, tag));
        break;
      end
      before_mc = mc_cycle;
      rx_due = model.rx_inject_due;
      control_port::read(REG_STATUS, value);
      if (!value[4] && tx_clear_mc < 0) tx_clear_mc = before_mc;
      if (value[4] && tx_clear_mc >= 0) fail($sformatf("%s: STATUS[4] set again", what));
      if (value[4] && checks.tx_injected > inject_frames && before_mc - checks.tx_injected_mc > 16)
        fail($sformatf("%s: STATUS[4] still set %0d cycles after the injected frame left", what,
                       before_mc - checks.tx_injected_mc));
      if (!value[5] && rx_due && model.rx_inject_due)
        fail($sformatf("%s: STATUS[5] clear before any RESP frame came", what));
      if (!value[5] && rx_clear_mc < 0) rx_clear_mc = before_mc;
      if (value[5] && rx_clear_mc >= 0) fail($sformatf("%s: STATUS[5] set again", what));
      mc_wait(2);
    end
    if (checks.tx_injected == inject_frames) fail($sformatf("%s: no injected frame at tx_*", what));
    else if (tx_clear_mc < 0 || tx_clear_mc < checks.tx_injected_mc - 24)
      fail($sformatf("%s: STATUS[4] cleared at cycle %0d, the injected frame left at %0d", what, tx_clear_mc,
                     checks.tx_injected_mc));
    if (rx_clear_mc < 0) fail($sformatf("%s: STATUS[5] never cleared", what));
    if (model.read_sends_at_return[tag] != 3)
      fail($sformatf("%s: read tag %0d returned after %0d sends, expected 3", what, tag,
                     model.read_sends_at_return[tag]));
    inject_end(1, 1, 2, 2, (32'(1) << ERR_NAK) | (32'(1) << ERR_CRC), 32'h0, what);
  endtask

  // INJECT_TX offered in each cfg_clk cycle around the release of a 16-cycle rst_mc_n, from the third
  // cfg_clk edge of the reset, by which the write channel must be held. The readies rise one cfg_clk cycle
  // after the first edge that sees the mc_clk logic out of reset, which puts the handshake on the
  // seventh or eighth mc_clk edge after the release, and the injection then happens on the first READ
  // frame.
  task automatic inject_around_mc_release();
    string what;
    logic [31:0] value;
    int release_mc;
    int taken;
    int earliest;
    int latest;
    earliest = 1000;
    latest = -1000;
    for (int offset = -5; offset <= 3; offset++) begin
      what = $sformatf("INJECT_TX offered %0d cfg_clk cycles from the release of rst_mc_n", offset);
      drain(20000, what);
      fork
        begin
          @(posedge mc_clk);
          #(0.1);
          rst_mc_n = 0;
          model.forget_all();
          repeat (16) @(posedge mc_clk);
          #(0.1);
          rst_mc_n = 1;
          release_mc = mc_cycle;
        end
        begin
          @(negedge rst_mc_n);
          repeat (8 + offset) @(posedge cfg_clk);
          inject(CONTROL_INJECT_TX);
        end
      join
      taken = checks.write_taken_mc - release_mc;
      if (taken < earliest) earliest = taken;
      if (taken > latest) latest = taken;
      if (taken < 7 || taken > 8)
        fail($sformatf("%s: write taken %0d mc_clk edges after the release", what, taken));
      wait_link_up(20000, what);
      mc_wait(64);
      control_port::read(REG_ERROR, value);
      control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
      inject_begin();
      expect_pending(what);
      sched.push_read(sched.pool_line(9500 + offset));
      inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);
    end
    $display("INJECT_TX around the release of rst_mc_n: writes taken %0d to %0d mc_clk edges after the release",
             earliest, latest);
  endtask

  // Traffic after a reset must carry no injection
  task automatic expect_no_injection(input string what);
    int frames;
    int naks;
    int recoveries;
    frames = checks.tx_injected;
    naks = dimm.crc_naks;
    control_port::recoveries(recoveries);
    random_traffic(40, 50, 400);
    drain(20000, what);
    mc_wait(64);
    if (checks.tx_injected != frames)
      fail($sformatf("%s: %0d injected frames", what, checks.tx_injected - frames));
    if (dimm.crc_naks != naks) fail($sformatf("%s: %0d NAKs for a bad CRC", what, dimm.crc_naks - naks));
    control_port::expect_recoveries(recoveries, 0, what);
    control_port::check_errors(32'h0, 32'h0, what);
    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", STATUS"});
  endtask

  // rst_mc_n and rst_cfg_n alone, each with injections armed and with a CONTROL write in flight
  task automatic inject_resets();
    string what;
    logic [31:0] value;
    logic [31:0] armed [2] = '{CONTROL_INJECT_TX | CONTROL_INJECT_RX, CONTROL_INJECT_TX};
    logic [31:0] flying [2] = '{CONTROL_INJECT_TX, CONTROL_INJECT_RX};
    int writes;
    int carried;

    // rst_mc_n disarms both, and a write carried out just before the reset is cleared with them. The two
    // rounds leave each toggle at both parities across the reset. The read channel works during the
    // reset and in the first cycle after it.
    for (int round = 0; round < 2; round++) begin
      what = $sformatf("rst_mc_n with injections armed, round %0d", round);
      drain(20000, what);
      mc_wait(64);
      inject(armed[round]);
      expect_pending(what);
      writes = checks.control_writes;
      fork
        inject(flying[round]);
        begin
          wait (checks.control_writes != writes);
          @(posedge mc_clk);
          #(0.1);
          rst_mc_n = 0;
          model.forget_all();
          repeat (16) @(posedge mc_clk);
          #(0.1);
          rst_mc_n = 1;
        end
        begin
          wait (!rst_mc_n);
          control_port::read(REG_ID, value);
          if (value != BLOCK_ID) fail($sformatf("%s: ID read during the reset gave %h", what, value));
          if (rst_mc_n) fail($sformatf("%s: an ID read took the whole of the reset", what));
        end
      join
      control_port::expect_value(REG_STATUS, 32'h0, 32'h30, {what, ", first read after the reset"});
      wait_link_up(20000, what);
      mc_wait(64);
      control_port::read(REG_ERROR, value);
      control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
      expect_no_injection(what);
      model.inject_settle(what);
    end

    // A write in the first cfg_clk cycle after the reset waits for the mc_clk logic and is carried out
    what = "INJECT_TX in the first cycle after rst_mc_n";
    reset_pulse(0, 4);
    inject(CONTROL_INJECT_TX);
    wait_link_up(20000, what);
    mc_wait(64);
    control_port::read(REG_ERROR, value);
    control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
    inject_begin();
    sched.push_read(sched.pool_line(9600));
    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);

    // rst_cfg_n leaves both armed and arms nothing, and RECOVERIES starts again from 0
    what = "rst_cfg_n with injections armed";
    mc_wait(64);
    inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
    reset_pulse(1, 4);
    control_port::expect_value(REG_STATUS, 32'h35, 32'h3F, {what, ", first read after the reset"});
    inject_begin();
    if (inject_recoveries != 0) fail($sformatf("%s: RECOVERIES %0d after the reset", what, inject_recoveries));
    sched.push_read(sched.pool_line(9601));
    inject_end(1, 1, 2, 2, (32'(1) << ERR_NAK) | (32'(1) << ERR_CRC), 32'h0, what);

    // That write left both toggles at 1 with nothing armed, and the reset returns them to 0, which must
    // not arm
    what = "rst_cfg_n with both toggles set";
    reset_pulse(1, 4);
    expect_no_injection(what);
    model.inject_settle(what);

    // rst_cfg_n from a little before an INJECT_TX write to a few cfg_clk edges into it. The write arms
    // exactly when it is carried out, which axi_bvalid rising shows.
    carried = 0;
    for (int phase = -3; phase < 4; phase++) begin
      int expected;
      what = $sformatf("INJECT_TX with rst_cfg_n at cfg_clk edge %0d of the access", phase);
      mc_wait(64);
      writes = checks.control_writes;
      fork
        begin
          if (phase < 0) begin
            wait (!rst_cfg_n);
            repeat (-phase - 1) @(posedge cfg_clk);
          end
          inject(CONTROL_INJECT_TX);
        end
        begin
          if (phase >= 0) begin
            wait (axi_awvalid);
            repeat (phase) @(posedge cfg_clk);
          end else begin
            @(posedge cfg_clk);
          end
          #(0.1);
          rst_cfg_n = 0;
          repeat (4) @(posedge cfg_clk);
          #(0.1);
          rst_cfg_n = 1;
        end
      join
      wait (!control_port::request);
      expected = checks.control_writes - writes;
      carried += expected;
      inject_begin();
      sched.push_read(sched.pool_line(9610 + phase));
      inject_end(expected, expected, expected, expected, expected ? 32'(1) << ERR_NAK : 32'h0, 32'h0, what);
    end
    $display("INJECT_TX cut by rst_cfg_n: %0d of 7 writes carried out", carried);
    if (carried == 0 || carried == 7)
      fail("rst_cfg_n never fell between a write that was carried out and one that was not");
  endtask

  // Tests

  task automatic test_workload();
    int first;
    int frames;
    int cycles;
    int rx_start;
    int rx_run;
    int rx_reads;
    int rx_idle;
    int rx_span;
    int rx_idle_limit;
    bring_up();
    poll_registers = 1;
    fork
      register_poller();
    join_none

    // Sustained traffic each way
    sched.data_delay_max = 0;
    random_traffic(100, 60, 800);
    checks.record_tx = 1;
    dimm.record_up = 1;
    model.record_returns = 1;
    first = mc_cycle;
    while (checks.tx_first.size() < 420 || dimm.up_capture_mc.size() < 840) begin
      @(negedge mc_clk);
      if (mc_cycle - first > 8000) begin
        fail("sustained traffic too slow to measure");
        break;
      end
    end
    checks.record_tx = 0;
    dimm.record_up = 0;
    mc_wait(40);
    model.record_returns = 0;

    frames = 360;
    if (checks.tx_last.size() >= 420) begin
      cycles = checks.tx_last[frames + 29] - checks.tx_first[30] + 1;
      $display("FIGURE tx_cycles %0d", cycles);
      $display("FIGURE tx_frames %0d", frames);
      if (cycles > 3 * frames) fail($sformatf("tx_* took %0d cycles for %0d frames in sustained traffic", cycles, frames));
    end

    // Upstream frames are paced by the commands that the DIMM receives at the phy_tx_clk rate, while
    // phy_rx_clk runs 300 ppm faster. The DIMM therefore runs dry for one cycle about every 3,200
    // cycles, so the figure is taken over the first 360 back-to-back frames after the first 30, and
    // idle cycles beyond that drift are failed.
    if (dimm.up_first_rx.size() > 30) begin
      rx_idle = 0;
      for (int i = 31; i < dimm.up_first_rx.size(); i++) rx_idle += dimm.up_first_rx[i] - dimm.up_last_rx[i - 1] - 1;
      rx_span = dimm.up_last_rx[dimm.up_last_rx.size() - 1] - dimm.up_first_rx[30] + 1;
      rx_idle_limit = int'($floor(rx_span * (tx_period - rx_period) / rx_period)) + 1;
      $display("rx_* idle for %0d of %0d cycles in sustained traffic, %0d allowed by the clock offset", rx_idle,
               rx_span, rx_idle_limit);
      if (rx_idle > rx_idle_limit)
        fail($sformatf("rx_* idle for %0d cycles of %0d in sustained traffic, over the %0d of the clock offset",
                       rx_idle, rx_span, rx_idle_limit));
    end

    rx_start = -1;
    rx_run = 0;
    for (int i = 30; i < dimm.up_first_rx.size() && rx_start < 0; i++) begin
      if (i > 30 && dimm.up_first_rx[i] == dimm.up_last_rx[i - 1] + 1) rx_run++;
      else rx_run = 1;
      if (rx_run == frames) rx_start = i - frames + 1;
    end
    if (rx_start < 0) begin
      fail($sformatf("no %0d back-to-back frames on rx_* among %0d in sustained traffic", frames,
                     dimm.up_first_rx.size()));
    end else begin
      cycles = dimm.up_last_rx[rx_start + frames - 1] - dimm.up_first_rx[rx_start] + 1;
      rx_reads = 0;
      for (int i = rx_start; i < rx_start + frames; i++) begin
        int tag;
        bit found;
        tag = dimm.up_read_tag[i];
        if (tag < 0) continue;
        rx_reads++;
        found = 0;
        foreach (model.return_tag[r]) begin
          if (model.return_tag[r] == tag && model.return_mc[r] >= dimm.up_capture_mc[i] &&
              model.return_mc[r] <= dimm.up_capture_mc[i] + 17) found = 1;
        end
        if (!found) begin
          fail($sformatf("read tag %0d of upstream frame %0d not returned with its frame", tag, i));
          break;
        end
      end
      if (rx_reads < frames / 3) fail($sformatf("only %0d of %0d upstream frames carried reads", rx_reads, frames));
      $display("FIGURE rx_cycles %0d", cycles);
      $display("FIGURE rx_frames %0d", frames);
      if (cycles > 3 * frames) fail($sformatf("rx_* took %0d cycles for %0d frames in sustained traffic", cycles, frames));
    end

    // Full log replay
    full_replay("replay_cycles");
    random_traffic(100, 50, 1500);
    poll_registers = 0;
    drain(20000, "workload end");
  endtask

  task automatic test_errors();
    cause_t causes [] = '{CAUSE_CRC, CAUSE_PARITY, CAUSE_SEQUENCE, CAUSE_NO_START, CAUSE_LATE_START,
                          CAUSE_TYPE_SYNC_ACK, CAUSE_TYPE_UNKNOWN, CAUSE_TAG_READ, CAUSE_TAG_WRITE, CAUSE_NAK,
                          CAUSE_STATUS_READ, CAUSE_STATUS_WRITE, CAUSE_TRAINED, CAUSE_RETRAIN, CAUSE_INJECT_TX,
                          CAUSE_INJECT_RX};
    int prior;
    int syncs;
    bring_up();
    checks.irq_expected = 0;
    sched.rate = 30;
    sched.read_percent = 50;
    sched.data_delay_max = 3;
    mc_wait(300);
    foreach (causes[i]) begin
      error_case(causes[i], 1);
      mc_wait(100 + random_below(200));
    end

    // Timeout with a short TIMEOUT, under light traffic
    sched.rate = 8;
    timeout_period = 128;
    // A new TIMEOUT takes effect at the next tick of the old period, so one old period passes first
    control_port::write(REG_TIMEOUT, 32'd128, 4'hF);
    mc_wait(2048 + 400);

    // Several sends at random points of the prescaler period
    for (int i = 0; i < 4; i++) begin
      error_case(CAUSE_TIMEOUT, 1);
      mc_wait(random_below(300));
    end
    drain(6000, "after the timeout");
    timeout_period = 2048;
    control_port::write(REG_TIMEOUT, 32'd2048, 4'hF);
    sched.rate = 30;

    // Two bad frames in a row make one recovery, the second lands in QUIESCE
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.next_fault = FAULT_CRC;
    wait (dimm.next_fault == FAULT_NONE);
    dimm.next_fault = FAULT_PARITY;
    wait_sync(syncs, 20000, "two in a row");
    wait_normal(20000, "two in a row");
    control_port::expect_recoveries(prior, 1, "two bad frames in a row");
    control_port::check_errors((32'(1) << ERR_CRC), FRAME_ERRORS, "two bad frames in a row");
    dimm.next_fault = FAULT_NONE;

    // CONTROL.RETRAIN during recovery is ignored
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.next_fault = FAULT_CRC;
    wait (dimm.next_fault == FAULT_NONE);
    mc_wait(40);
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    wait_sync(syncs, 20000, "retrain during recovery");
    wait_normal(20000, "retrain during recovery");
    mc_wait(64);
    control_port::expect_recoveries(prior, 1, "CONTROL.RETRAIN during recovery");
    control_port::check_errors((32'(1) << ERR_CRC), 32'(1) << ERR_SEQUENCE, "CONTROL.RETRAIN during recovery");

    // A bad SYNC_ACK is discarded in RESYNC, which gives up after 2,048 cycles and retrains
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.sync_ack_fault = FAULT_CRC;
    plant(CAUSE_PARITY);
    wait_sync(syncs, 20000, "bad SYNC_ACK");
    begin
      int sync_mc;
      int rises;
      sync_mc = mc_cycle;
      rises = checks.tx_retrain_rises;
      while (checks.tx_retrain_rises == rises && mc_cycle - sync_mc < 3000) @(negedge mc_clk);
      if (checks.tx_retrain_rises == rises) fail("RESYNC never gave up after a bad SYNC_ACK");
      else if (checks.tx_retrain_rise_mc - sync_mc < 2000 || checks.tx_retrain_rise_mc - sync_mc > 2048 + 200)
        fail($sformatf("RESYNC gave up %0d cycles after a bad SYNC_ACK, expected 2,048", checks.tx_retrain_rise_mc - sync_mc));
    end
    wait_normal(20000, "bad SYNC_ACK");
    mc_wait(64);
    control_port::expect_recoveries(prior, 1, "bad SYNC_ACK");
    control_port::check_errors((32'(1) << ERR_PARITY) | (32'(1) << ERR_RESTART), (32'(1) << ERR_SEQUENCE) |
                               (32'(1) << ERR_CRC), "bad SYNC_ACK");

    // Twice in a row: the first response after the replay fails as well
    control_port::recoveries(prior);
    syncs = model.syncs;
    plant(CAUSE_CRC);
    wait_sync(syncs, 20000, "error after recovery");
    dimm.next_fault = FAULT_PARITY;
    wait_sync(syncs + 1, 20000, "error after recovery");
    wait_normal(20000, "error after recovery");
    mc_wait(64);
    control_port::expect_recoveries(prior, 2, "errors in two recoveries");
    control_port::check_errors((32'(1) << ERR_PARITY) | (32'(1) << ERR_CRC), 32'(1) << ERR_SEQUENCE, "errors in two recoveries");

    drain(20000, "errors end");
    control_port::expect_value(REG_FAILED_WRITE, 32'h0, 32'hFFFF, "no failed writes");
    retrain_in_replay();
    retrain_in_resync();
    injection_cases();
  endtask

  // Replayed writes in flight against live reads
  task automatic test_window();
    int syncs;
    int start;
    int held_seen;
    int prior;
    logic [7:0] held_tag;
    logic [45:0] last_line;
    logic [45:0] other_line;
    logic [31:0] value;
    bring_up();
    random_traffic(40, 50, 600);
    drain(20000, "window start");

    // Writes logged and sent, with their completions held
    dimm.hold_responses = 1;
    for (int i = 0; i < 120; i++) sched.push_write(sched.pool_line(2048 + i), random_below(2) ? '1 : 64'h00FF_F0F0_0F0F_FF00);
    for (int i = 0; i < 20; i++) sched.push_read(sched.pool_line(3000 + i));
    start = mc_cycle;
    while (!sched.idle()) @(negedge mc_clk);
    mc_wait(300);

    // Completions of the replayed writes come late, so the window stays full
    dimm.write_extra_delay = 500;
    control_port::recoveries(prior);
    syncs = model.syncs;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    last_line = sched.pool_line(2048 + 119);
    other_line = sched.pool_line(3100);

    // Live commands wait in the input stage during recovery
    held_tag = sched.next_read_tag + 8'd1;
    sched.push_read(other_line);
    sched.push_read(last_line);
    sched.push_read(sched.pool_line(3101));
    sched.push_write(sched.pool_line(2048 + 118), '1);
    sched.push_read(sched.pool_line(2048 + 118));
    wait_sync(syncs, 8000, "window");

    // STATUS shows the held read while the matching write is in flight
    held_seen = 0;
    start = mc_cycle;
    while (!model.read_outstanding[held_tag] && mc_cycle - start < 4000) @(negedge mc_clk);
    while (model.read_outstanding[held_tag] && mc_cycle - start < 6000) begin
      control_port::read(REG_STATUS, value);
      if (value[3]) held_seen++;
      control_port::read(REG_CREDITS, value);
      if (int'(value[23:16]) < model.replay_inflight_count() && model.replay_inflight_count() < 255)
        fail($sformatf("CREDITS shows %0d replayed writes in flight, fewer than %0d", value[23:16],
                       model.replay_inflight_count()));
      mc_wait(10);
    end
    if (held_seen == 0) fail("STATUS never showed a live read held by the window");
    if (model.window_max_seen < 1) fail("no live read went out while replayed writes were in flight");
    dimm.write_extra_delay = 0;
    drain(20000, "window drain");
    control_port::expect_value(REG_STATUS, 32'h5, 32'hF, "STATUS after the window");
    control_port::expect_recoveries(prior, 1, "window");

    // The same with random traffic after a recovery with the window full
    dimm.hold_responses = 1;
    random_traffic(60, 30, 400);
    sched.rate = 0;
    while (!sched.idle()) @(negedge mc_clk);
    dimm.write_extra_delay = 200;
    syncs = model.syncs;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    sched.rate = 50;
    sched.read_percent = 70;
    sched.recent_percent = 90;
    wait_sync(syncs, 8000, "window random");
    mc_wait(1500);
    dimm.write_extra_delay = 0;
    drain(20000, "window random drain");
    control_port::check_errors(32'h0, 32'(1) << ERR_SEQUENCE, "window");

    // Every window entry in use: as many replayed writes as entries complete one by one, and a live read
    // of each one's line waits for exactly that completion
    dimm.hold_responses = 1;
    for (int i = 0; i < model.window_depth; i++) sched.push_write(sched.pool_line(3200 + i), '1);
    while (!sched.idle() || model.unsent() != 0) @(negedge mc_clk);
    mc_wait(40);
    syncs = model.syncs;
    dimm.write_extra_delay = 100;
    dimm.write_delay_step = 60;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    for (int i = 0; i < model.window_depth; i++) sched.push_read(sched.pool_line(3200 + i));
    wait_sync(syncs, 8000, "every window entry");
    start = mc_cycle;
    while (model.replay_commands < model.window_depth && mc_cycle - start < 4000) @(negedge mc_clk);
    mc_wait(20);
    dimm.write_delay_step = 0;
    dimm.write_extra_delay = 0;
    drain(20000, "every window entry");

    // Completions came two to a frame above. With every tag retired, a recovery must replay nothing.
    if (dimm.double_completions == 0) fail("no frame carried two write completions");
    begin
      int sent_before;
      sent_before = model.commands_sent;
      syncs = model.syncs;
      control_port::write(REG_CONTROL, 32'h1, 4'hF);
      wait_sync(syncs, 8000, "recovery with nothing outstanding");
      wait_normal(8000, "recovery with nothing outstanding");
      mc_wait(100);
      if (model.commands_sent != sent_before)
        fail($sformatf("%0d commands sent by a recovery with nothing outstanding", model.commands_sent - sent_before));
    end
    window_overwritten_entry();
    window_overwritten_alone();
  endtask

  // W0, the oldest of MATCH_WINDOW_DEPTH + 4 replayed writes, enters the window first and is pushed out
  // by the others. The DIMM drops W0's completion and completes every later write, but those completions
  // come while W0 is outstanding, so they are held. W0's timeout then replays all of them again. A live
  // read of W0's line waits in the input stage until W0 retires and returns W0's data.
  task automatic window_overwritten_entry();
    string what = "replayed writes held behind W0's lost completion";
    logic [45:0] line;
    logic [7:0] first_write;
    logic [7:0] read_tag;
    logic [31:0] value;
    int writes;
    int prior;
    int syncs;
    int start;
    int sync_mc;
    int second_sync_mc;
    int taken_mc;
    int sends_before;
    bit captured;
    bit reported;
    drain(20000, what);
    control_port::write(REG_TIMEOUT, 32'd512, 4'hF);
    writes = model.window_depth + 4;
    line = sched.pool_line(3400);
    first_write = sched.next_write_tag;
    dimm.hold_responses = 1;
    for (int i = 0; i < writes; i++) sched.push_write(sched.pool_line(3400 + i), '1);
    start = mc_cycle;
    while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 2000) @(negedge mc_clk);
    mc_wait(20);
    if (model.outstanding() != writes)
      fail($sformatf("%s: %0d writes outstanding before the recovery, expected %0d", what, model.outstanding(), writes));

    // The DIMM executes the replayed W0 and never completes it
    dimm.write_completion_drops[first_write] = 1;
    control_port::recoveries(prior);
    syncs = model.syncs;
    control_port::write(REG_CONTROL, CONTROL_RETRAIN, 4'hF);
    wait_sync(syncs, 8000, what);
    sync_mc = mc_cycle;

    // Every later completion arrives, and none is taken
    start = mc_cycle;
    do begin
      @(negedge mc_clk);
      captured = 1;
      for (int i = 1; i < writes; i++) if (!model.write_completed[8'(first_write + i)]) captured = 0;
    end while (!captured && mc_cycle - start < 4000);
    if (!captured) fail($sformatf("%s: the DIMM did not complete every write after W0 in the replay", what));
    if (model.write_completed[first_write])
      fail($sformatf("%s: W0's completion (write tag %0d) was not dropped", what, first_write));
    if (model.replay_first_index != model.write_index[first_write])
      fail($sformatf("%s: the replay started with command %0d, not W0", what, model.replay_first_index));
    mc_wait(20);
    for (int i = 1; i < writes; i++)
      if (!model.write_outstanding[8'(first_write + i)])
        fail($sformatf("%s: write tag %0d reported done while W0's completion is lost", what, 8'(first_write + i)));
    if (!model.write_outstanding[first_write] || model.syncs != syncs + 1)
      fail($sformatf("%s: W0 (write tag %0d) no longer in flight when the later completions had come", what,
                     first_write));
    expect_replayed_writes(writes, what);

    // The live read waits behind W0, and the writes behind W0 stay held until W0's timeout replays them
    read_tag = sched.next_read_tag;
    sends_before = model.read_tx_seen[read_tag];
    sched.push_read(line);
    wait_issued(0, read_tag, 2000, what);
    taken_mc = mc_cycle;
    mc_wait(40);
    if (model.write_outstanding[first_write]) begin
      control_port::read(REG_STATUS, value);
      if (!value[3])
        fail($sformatf("%s: STATUS[3] clear %0d mc_clk cycles after the read of W0's line was taken, with W0 in flight",
                       what, mc_cycle - taken_mc));
    end
    second_sync_mc = -1;
    reported = 0;
    start = mc_cycle;
    while (model.write_outstanding[first_write] && mc_cycle - start < 8000) begin
      if (second_sync_mc < 0 && model.syncs > syncs + 1) second_sync_mc = mc_cycle;
      if (model.read_tx_seen[read_tag] != sends_before) begin
        fail($sformatf("%s: read tag %0d of W0's line on tx_* %0d mc_clk cycles after it was taken, with W0 (write tag %0d) in flight",
                       what, read_tag, model.read_sent_mc[read_tag] - taken_mc, first_write));
        break;
      end
      for (int i = 1; i < writes && !reported; i++) begin
        if (!model.write_outstanding[8'(first_write + i)]) begin
          fail($sformatf("%s: write tag %0d reported done before W0", what, 8'(first_write + i)));
          reported = 1;
        end
      end
      @(negedge mc_clk);
    end
    wait_returned(1, first_write, 8000, what);

    // One more recovery, W0's timeout, and a second replay that starts with W0
    if (model.syncs != syncs + 2)
      fail($sformatf("%s: %0d SYNC frames before W0 retired, expected 2", what, model.syncs - syncs));
    else if (second_sync_mc - sync_mc < 3 * 512)
      fail($sformatf("%s: second SYNC %0d mc_clk cycles after the first, before W0 could time out", what,
                     second_sync_mc - sync_mc));
    if (model.replay_first_index != model.write_index[first_write])
      fail($sformatf("%s: the second replay started with command %0d, not W0", what, model.replay_first_index));
    wait_returned(0, read_tag, 4000, what);
    if (model.read_returned[read_tag] !== model.write_data[first_write])
      fail($sformatf("%s: read tag %0d of W0's line did not return W0's data", what, read_tag));
    drain(4000, what);
    wait_normal(4000, what);
    for (int i = 0; i < writes; i++)
      if (model.write_sends[8'(first_write + i)] != 3)
        fail($sformatf("%s: write tag %0d sent %0d times, expected once live and once in each of two replays", what,
                       8'(first_write + i), model.write_sends[8'(first_write + i)]));
    control_port::expect_recoveries(prior, 2, what);
    control_port::check_errors(32'(1) << ERR_TIMEOUT, 32'h0, what);
    control_port::write(REG_TIMEOUT, 32'd2048, 4'hF);
  endtask

  // W0 alone in flight with its window entry overwritten. Each of MATCH_WINDOW_DEPTH + 4 writes first has
  // its retry bit set by an error status, one write in each recovery, while the DIMM drops every other
  // completion. In the last replay it drops W0's completion and fails every later write. An error status
  // is never held, so those retire with an error and leave W0 alone. A live read of W0's line must then
  // wait in the input stage until W0 retires after its second timeout.
  task automatic window_overwritten_alone();
    string what = "live read against a replayed write alone in flight outside the window";
    logic [45:0] line;
    logic [7:0] first_write;
    logic [7:0] tag;
    logic [7:0] read_tag;
    logic [31:0] value;
    int writes;
    int prior;
    int syncs;
    int start;
    int taken_mc;
    int sends_before;
    int failures_before;
    int final_sends [$];
    int final_response_mc;
    bit retired;
    drain(20000, what);
    writes = model.window_depth + 4;
    line = sched.pool_line(3500);
    first_write = sched.next_write_tag;
    failures_before = model.write_failures;
    checks.irq_checked = 0;
    control_port::recoveries(prior);
    syncs = model.syncs;

    // Live sends: the DIMM fails W0 and drops every other completion
    dimm.hold_responses = 1;
    for (int i = 0; i < writes; i++) begin
      tag = 8'(first_write + i);
      model.write_may_fail[tag] = 1;
      model.write_must_fail[tag] = 1;
      dimm.write_status_errors[tag] = int'(i == 0);
      dimm.write_completion_drops[tag] = int'(i != 0);
      sched.push_write(sched.pool_line(3500 + i), '1);
    end
    start = mc_cycle;
    while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 2000) @(negedge mc_clk);
    if (model.outstanding() != writes)
      fail($sformatf("%s: %0d writes outstanding after the live sends, expected %0d", what, model.outstanding(), writes));
    dimm.hold_responses = 0;

    // W(k-1)'s error status starts recovery k, whose replay fails W(k), until every retry bit is set. The
    // DIMM's counts are loaded at each SYNC, after it has executed the frames sent before.
    for (int k = 1; k <= writes; k++) begin
      wait_sync(syncs + k - 1, 4000, what);
      if (model.syncs != syncs + k || model.outstanding() != writes || model.write_failures != failures_before) begin
        fail($sformatf("%s: recovery %0d of %0d came with %0d SYNC frames, %0d writes outstanding and %0d failed",
                       what, k, writes, model.syncs - syncs, model.outstanding(), model.write_failures - failures_before));
        break;
      end
      for (int i = 0; i < writes; i++) begin
        tag = 8'(first_write + i);
        dimm.write_status_errors[tag] = int'(k < writes ? i == k : i != 0);
        dimm.write_completion_drops[tag] = int'(k < writes ? i != k : i == 0);
      end
    end

    // In the last replay every write after W0 retires with an error
    for (int i = 0; i < writes; i++) final_sends.push_back(model.write_sends[8'(first_write + i)]);
    final_response_mc = model.write_response_mc[first_write];
    start = mc_cycle;
    do begin
      @(negedge mc_clk);
      retired = 1;
      for (int i = 1; i < writes; i++) if (model.write_outstanding[8'(first_write + i)]) retired = 0;
    end while (!retired && mc_cycle - start < 4000);
    if (!retired) fail($sformatf("%s: the writes after W0 did not all retire in the last replay", what));
    mc_wait(20);
    if (model.replay_first_index != model.write_index[first_write])
      fail($sformatf("%s: the last replay started with command %0d, not W0", what, model.replay_first_index));
    for (int i = 0; i < writes; i++)
      if (model.write_sends[8'(first_write + i)] != final_sends[i] + 1)
        fail($sformatf("%s: write tag %0d sent %0d times in the last replay, expected once", what,
                       8'(first_write + i), model.write_sends[8'(first_write + i)] - final_sends[i]));
    if (!model.write_outstanding[first_write] || model.write_response_mc[first_write] != final_response_mc ||
        model.syncs != syncs + writes)
      fail($sformatf("%s: W0 (write tag %0d) no longer in flight when the others had retired", what, first_write));
    if (model.write_failures != failures_before + writes - 1)
      fail($sformatf("%s: %0d writes retired with an error, expected %0d", what,
                     model.write_failures - failures_before, writes - 1));
    expect_replayed_writes(1, what);
    wait_normal(2000, what);

    // The live read, held while W0 is in flight
    read_tag = sched.next_read_tag;
    sends_before = model.read_tx_seen[read_tag];
    sched.push_read(line);
    wait_issued(0, read_tag, 2000, what);
    taken_mc = mc_cycle;
    mc_wait(40);
    if (model.write_outstanding[first_write]) begin
      control_port::read(REG_STATUS, value);
      if (!value[3])
        fail($sformatf("%s: STATUS[3] clear %0d mc_clk cycles after the read of W0's line was taken, with W0 in flight",
                       what, mc_cycle - taken_mc));
    end
    start = mc_cycle;
    while (model.write_outstanding[first_write] && mc_cycle - start < 10000) begin
      if (model.read_tx_seen[read_tag] != sends_before) begin
        fail($sformatf("%s: read tag %0d of W0's line on tx_* %0d mc_clk cycles after it was taken, with W0 (write tag %0d) in flight",
                       what, read_tag, model.read_sent_mc[read_tag] - taken_mc, first_write));
        break;
      end
      @(negedge mc_clk);
    end

    // W0 retires after its second timeout with an error, which also starts one more recovery
    wait_returned(1, first_write, 10000, what);
    wait_returned(0, read_tag, 4000, what);
    drain(4000, what);
    wait_normal(4000, what);
    if (model.write_failures != failures_before + writes)
      fail($sformatf("%s: %0d writes retired with an error, expected %0d", what,
                     model.write_failures - failures_before, writes));
    control_port::expect_recoveries(prior, writes + 1, what);
    control_port::expect_value(REG_FAILED_WRITE, {16'h0, 8'(model.failed_write_count), first_write}, 32'hFFFF, what);
    if (cfg_irq !== 1'b1) fail($sformatf("%s: cfg_irq low after the failed writes", what));
    control_port::check_errors((32'(1) << ERR_STATUS) | (32'(1) << ERR_TIMEOUT) | (32'(1) << ERR_WRITE_FAILED), 32'h0,
                               what);
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;
  endtask

  // Scan mode puts every domain on scan_clk, seen here through the pass-through stages. It comes last in
  // a run, because the switch of the clock muxes is not glitch free.
  task automatic scan_mode_pass_through();
    logic [575:0] value;
    logic [575:0] previous;
    drain(20000, "before scan mode");
    checks.enabled = 0;
    checks.pass_value = '0;
    checks.pass_fixed = 1;
    @(negedge scan_clk);
    scan_mode = 1;
    repeat (4) @(negedge scan_clk);
    previous = '0;
    for (int i = 0; i < 6; i++) begin
      for (int word = 0; word < 18; word++) value[32 * word +: 32] = random32();
      checks.pass_value = value;
      @(negedge scan_clk);
      if (pass_out !== previous) fail($sformatf("scan mode: pass_out changed after one scan_clk edge (step %0d)", i));
      @(negedge scan_clk);
      if (pass_out !== value) fail($sformatf("scan mode: pass_out is not pass_in two scan_clk edges later (step %0d)", i));
      previous = value;
    end
    scan_mode = 0;
    checks.pass_fixed = 0;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] other;
    int prior;
    int syncs;
    int states [$];
    bring_up();

    // Reset values
    control_port::expect_value(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    control_port::expect_value(REG_CONFIG, 32'd16, 32'hFF, "CONFIG");
    control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, "STATUS");
    control_port::expect_value(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR");
    control_port::expect_value(REG_IRQ_ENABLE, 32'h600, 32'h1FFF, "IRQ_ENABLE");
    control_port::expect_value(REG_RECOVERIES, 32'h0, 32'hFFFF, "RECOVERIES");
    control_port::expect_value(REG_TIMEOUT, 32'h800, 32'hFFFF, "TIMEOUT");
    control_port::expect_value(REG_FAILED_WRITE, 32'h0, 32'hFFFF, "FAILED_WRITE");
    control_port::expect_value(REG_CREDITS, 32'h0000_80FF, 32'hFF_FFFF, "CREDITS when idle");
    for (int address = 8'h28; address < 256; address += 4 + 4 * random_below(6))
      control_port::expect_value(8'(address), 32'h0, 32'hFFFF_FFFF, "undefined address");
    checks.irq_expected = 0;

    // Read-only registers ignore writes
    control_port::write(REG_ID, 32'h0, 4'hF);
    control_port::write(REG_CONFIG, 32'hFF, 4'hF);
    control_port::write(REG_STATUS, 32'h3F, 4'hF);
    control_port::write(REG_RECOVERIES, 32'h1234, 4'hF);
    control_port::write(REG_FAILED_WRITE, 32'hFFFF, 4'hF);
    control_port::write(REG_CREDITS, 32'h0, 4'hF);
    control_port::write(8'h40, 32'hFFFF_FFFF, 4'hF);
    control_port::expect_value(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after a write");
    control_port::expect_value(REG_CONFIG, 32'd16, 32'hFF, "CONFIG after a write");
    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, "STATUS after a write");
    control_port::expect_value(REG_RECOVERIES, 32'h0, 32'hFFFF, "RECOVERIES after a write");
    control_port::expect_value(REG_FAILED_WRITE, 32'h0, 32'hFFFF, "FAILED_WRITE after a write");
    control_port::expect_value(REG_CREDITS, 32'h0000_80FF, 32'hFF_FFFF, "CREDITS after a write");
    control_port::expect_value(8'h40, 32'h0, 32'hFFFF_FFFF, "undefined address after a write");

    // Read-write registers and byte strobes
    control_port::write(REG_TIMEOUT, 32'h0000_1234, 4'hF);
    control_port::expect_value(REG_TIMEOUT, 32'h1234, 32'hFFFF, "TIMEOUT");
    control_port::write(REG_TIMEOUT, 32'h0000_ABCD, 4'h1);
    control_port::expect_value(REG_TIMEOUT, 32'h12CD, 32'hFFFF, "TIMEOUT low byte");
    control_port::write(REG_TIMEOUT, 32'h0000_5600, 4'h2);
    control_port::expect_value(REG_TIMEOUT, 32'h56CD, 32'hFFFF, "TIMEOUT high byte");
    control_port::write(REG_TIMEOUT, 32'h0000_0000, 4'h0);
    control_port::expect_value(REG_TIMEOUT, 32'h56CD, 32'hFFFF, "TIMEOUT with no strobe");
    control_port::write(REG_TIMEOUT, 32'h800, 4'hF);
    control_port::write(REG_IRQ_ENABLE, 32'h0000_1FFF, 4'hF);
    control_port::expect_value(REG_IRQ_ENABLE, 32'h1FFF, 32'h1FFF, "IRQ_ENABLE all");
    control_port::write(REG_IRQ_ENABLE, 32'h0000_0000, 4'h2);
    control_port::expect_value(REG_IRQ_ENABLE, 32'h00FF, 32'h1FFF, "IRQ_ENABLE strobe");

    // A read and a write in the same cycle, the read sees the old value
    control_port::access(1, REG_IRQ_ENABLE, 32'h0000_0601, 4'hF, 1, REG_IRQ_ENABLE, value);
    if (value[12:0] != 13'h00FF) fail($sformatf("read beside a write returned %h, expected the old 00FF", value));
    control_port::expect_value(REG_IRQ_ENABLE, 32'h0601, 32'h1FFF, "IRQ_ENABLE after the paired write");
    control_port::access(1, REG_TIMEOUT, 32'h0000_0900, 4'hF, 1, REG_ID, value);
    if (value != BLOCK_ID) fail("ID read beside a write");
    control_port::expect_value(REG_TIMEOUT, 32'h900, 32'hFFFF, "TIMEOUT after the paired write");
    control_port::write(REG_TIMEOUT, 32'h800, 4'hF);

    // CONTROL.RETRAIN, STATUS through the states, RECOVERIES
    random_traffic(20, 50, 200);
    control_port::recoveries(prior);
    syncs = model.syncs;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    for (int i = 0; i < 200; i++) begin
      int state;
      read_status(state);
      if ((states.size() > 0 || state != STATE_NORMAL) && (states.size() == 0 || states[$] != state))
        states.push_back(state);
      if (state == STATE_NORMAL && model.syncs > syncs) break;
    end
    for (int i = 1; i < states.size(); i++) begin
      if (states[i] < states[i - 1] || states[i] == STATE_DOWN || states[i] > STATE_NORMAL)
        fail($sformatf("STATUS went from state %0d to %0d in a recovery", states[i - 1], states[i]));
    end
    if (states.size() < 3) fail($sformatf("STATUS showed only %0d states in a recovery", states.size()));
    control_port::expect_recoveries(prior, 1, "CONTROL.RETRAIN");
    control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads zero");
    control_port::expect_value(REG_STATUS, 32'h0, 32'h30, "STATUS after CONTROL.RETRAIN");
    control_port::expect_value(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after CONTROL.RETRAIN");

    // W1C and byte strobes on ERROR, with cfg_irq following ERROR AND IRQ_ENABLE
    control_port::write(REG_IRQ_ENABLE, 32'h0000_0601, 4'hF);
    checks.irq_checked = 0;
    dimm.next_fault = FAULT_CRC;
    syncs = model.syncs;
    wait_sync(syncs, 8000, "W1C");
    wait_normal(8000, "W1C");
    mc_wait(20);
    checks.irq_expected = 1;
    checks.irq_checked = 1;
    control_port::read(REG_ERROR, value);
    if (!value[ERR_CRC]) fail("ERROR.CRC not set");
    control_port::write(REG_ERROR, 32'h0, 4'hF);
    control_port::expect_value(REG_ERROR, value, 32'hFFFF_FFFF, "ERROR after writing zero");
    control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'h0);
    control_port::expect_value(REG_ERROR, value, 32'hFFFF_FFFF, "ERROR after a write with no strobe");
    checks.irq_checked = 0;
    control_port::write(REG_IRQ_ENABLE, 32'h0000_0600, 4'hF);
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;
    mc_wait(8);
    checks.irq_checked = 0;
    control_port::write(REG_IRQ_ENABLE, 32'h0000_0001, 4'hF);
    mc_wait(8);
    checks.irq_expected = 1;
    checks.irq_checked = 1;
    mc_wait(8);
    checks.irq_checked = 0;
    control_port::write(REG_ERROR, 32'h0000_00FF, 4'h1);
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;
    control_port::expect_value(REG_ERROR, value & 32'hFFFF_FF00, 32'hFFFF_FFFF, "ERROR after clearing the low byte");
    control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
    control_port::expect_value(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing");
    control_port::write(REG_IRQ_ENABLE, 32'h0000_0600, 4'hF);

    // TIMEOUT 0 stops the timeout, and a new value takes effect at the next tick
    drain(20000, "before TIMEOUT 0");
    control_port::write(REG_TIMEOUT, 32'h0, 4'hF);
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.read_drops[sched.next_read_tag] = 1;
    sched.push_read(sched.pool_line(77));
    mc_wait(4000);
    if (model.syncs != syncs) fail("a tag timed out with TIMEOUT at 0");
    if (model.outstanding() != 1) fail("the unanswered read is not outstanding");
    control_port::write(REG_TIMEOUT, 32'd64, 4'hF);
    wait_sync(syncs, 2000, "TIMEOUT from 0 to 64");
    wait_normal(4000, "TIMEOUT from 0 to 64");
    drain(4000, "TIMEOUT from 0 to 64");
    control_port::write(REG_TIMEOUT, 32'h800, 4'hF);
    control_port::expect_recoveries(prior, 1, "TIMEOUT from 0 to 64");
    control_port::check_errors(32'(1) << ERR_TIMEOUT, 32'h0, "TIMEOUT from 0 to 64");
    control_port::expect_value(REG_CREDITS, 32'h0000_80FF, 32'hFF_FFFF, "CREDITS at the end");

    random_traffic(30, 50, 500);
    drain(20000, "registers end");
    inject_registers();
    scan_mode_pass_through();
  endtask

  // No tag times out before three periods. With TIMEOUT at 64, every read and write tag is answered
  // about 175 cycles after its send (transmit latency, T, 50 PHY cycles of delay and the receive path),
  // against at least 192 for a timeout. Two passes see two phases of the prescaler.
  task automatic no_early_timeout();
    string what = "no timeout before three periods";
    int prior;
    logic [31:0] value;
    drain(20000, what);
    control_port::write(REG_TIMEOUT, 32'd64, 4'hF);
    mc_wait(2048 + 64);
    control_port::recoveries(prior);
    dimm.write_extra_delay = 50;
    for (int t = 0; t < 256; t++) dimm.read_extra_delay[t] = 50;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 256; i++) begin
        sched.push_write(sched.pool_line(7000 + i), '1);
        sched.push_read(sched.pool_line(7300 + i));
      end
      drain(20000, what);
      mc_wait(32);
    end
    dimm.write_extra_delay = 0;
    for (int t = 0; t < 256; t++) dimm.read_extra_delay[t] = 0;
    control_port::write(REG_TIMEOUT, 32'h800, 4'hF);
    control_port::expect_recoveries(prior, 0, what);
    control_port::read(REG_ERROR, value);
    if (value[ERR_TIMEOUT]) fail($sformatf("%s: ERROR is %h", what, value));
  endtask

  // A timeout while nearly every tag waits for a late answer. With TIMEOUT at 1024, each answer comes
  // about 2,800 cycles after its send, so the waiting tags pass two or three prescaler ticks without
  // timing out, while the dropped read must still time out within three to four periods.
  task automatic timeout_among_late_answers();
    string what = "timeout among late answers";
    drain(20000, what);
    control_port::write(REG_TIMEOUT, 32'd1024, 4'hF);
    timeout_period = 1024;
    mc_wait(2048 + 64);
    dimm.write_extra_delay = 2600;
    for (int t = 0; t < 256; t++) dimm.read_extra_delay[t] = 2600;

    // Every tag busy before each drop, and five drops to vary where the sends fall between ticks
    for (int round = 0; round < 5; round++) begin
      random_traffic(30, 50, 4500);
      if (model.outstanding() < 400)
        fail($sformatf("%s: only %0d commands outstanding before the drop", what, model.outstanding()));
      error_case(CAUSE_TIMEOUT, 1);
    end

    sched.rate = 0;
    drain(20000, what);
    dimm.write_extra_delay = 0;
    for (int t = 0; t < 256; t++) dimm.read_extra_delay[t] = 0;
    control_port::write(REG_TIMEOUT, 32'h800, 4'hF);
    timeout_period = 2048;
  endtask

  // A burst of writes to lines whose every answer carries an error status. Each write is replayed once
  // and then retired with an error, and FAILED_WRITE must follow the model's count and newest tag.
  task automatic failing_write_burst(input int writes, input int first_line, input string what);
    logic [45:0] line;
    logic [7:0] tag;
    logic [31:0] value;
    int prior;
    int count;
    int failures_before;
    int start;
    int low;
    int high;
    int retired_before;
    drain(20000, what);
    control_port::recoveries(prior);
    failures_before = model.write_failures;
    checks.irq_checked = 0;
    tag = sched.next_write_tag;
    for (int i = 0; i < writes; i++) begin
      line = sched.pool_line(first_line + i);
      dimm.line_status_errors[line] = 1;
      model.write_may_fail[tag] = 1;
      model.write_must_fail[tag] = 1;
      sched.push_write(line, '1);
      tag++;
    end

    // Count and tag while the writes fail. The register may lag the model by two mc_clk cycles, so the
    // count read must lie between the model's count three cycles before the read and the count after it.
    start = mc_cycle;
    while (!sched.idle() || model.outstanding() != 0) begin
      low = model.failed_write_count;
      retired_before = model.write_failures;
      mc_wait(3);
      control_port::read(REG_FAILED_WRITE, value);
      high = model.failed_write_count;
      if (int'(value[15:8]) < low || int'(value[15:8]) > high)
        fail($sformatf("%s: FAILED_WRITE count %0d, model went from %0d to %0d", what, value[15:8], low, high));
      else if (model.write_failures == retired_before && value[7:0] != model.failed_write_tag)
        fail($sformatf("%s: FAILED_WRITE tag %0d, newest failed write tag %0d", what, value[7:0],
                       model.failed_write_tag));
      if (mc_cycle - start > 2000 * writes) begin
        fail($sformatf("%s: %0d writes still outstanding", what, model.outstanding()));
        break;
      end
    end

    // Final count, one recovery at most for each write, and the failure bits
    mc_wait(8);
    if (model.write_failures != failures_before + writes)
      fail($sformatf("%s: %0d writes retired with an error, expected %0d", what,
                     model.write_failures - failures_before, writes));
    control_port::expect_value(REG_FAILED_WRITE, {16'h0, 8'(model.failed_write_count), model.failed_write_tag},
                               32'hFFFF, what);
    control_port::recoveries(count);
    if (count <= prior || count > prior + writes)
      fail($sformatf("%s: RECOVERIES went from %0d to %0d for %0d failed writes", what, prior, count, writes));
    if (cfg_irq !== 1'b1) fail($sformatf("%s: cfg_irq low after the failed writes", what));
    control_port::check_errors((32'(1) << ERR_STATUS) | (32'(1) << ERR_WRITE_FAILED), 32'h0, what);
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;
    for (int i = 0; i < writes; i++) dimm.line_status_errors.delete(sched.pool_line(first_line + i));
  endtask

  // Reads and writes that fail for good
  task automatic test_persistent();
    int prior;
    int syncs;
    logic [7:0] tag;
    logic [31:0] value;
    int failed_before;
    bring_up();
    random_traffic(20, 50, 300);

    // A read whose response always has an error status
    tag = sched.next_read_tag + 8'd3;
    dimm.read_status_errors[tag] = 1000;
    model.read_may_fail[tag] = 1;
    model.read_must_fail[tag] = 1;
    control_port::recoveries(prior);
    syncs = model.syncs;
    checks.irq_checked = 0;
    wait (model.read_outstanding[tag]);
    wait (!model.read_outstanding[tag]);
    dimm.read_status_errors[tag] = 0;
    mc_wait(100);
    control_port::expect_recoveries(prior, 1, "persistent read error status");
    if (model.read_errors != 1) fail("read with a persistent error status not retired with sch_rd_error");
    control_port::read(REG_ERROR, value);
    if (!value[ERR_STATUS] || !value[ERR_READ_FAILED]) fail($sformatf("ERROR %h after a failed read", value));
    if (cfg_irq !== 1'b1) fail("cfg_irq low after a failed read");
    control_port::write(REG_ERROR, value, 4'hF);
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;
    random_traffic(20, 50, 300);

    // A write the DIMM never answers times out twice and is retired
    sched.rate = 6;
    control_port::write(REG_TIMEOUT, 32'd128, 4'hF);
    timeout_period = 128;
    mc_wait(400);
    tag = sched.next_write_tag + 8'd2;
    dimm.write_drops[tag] = 1000;
    model.write_may_fail[tag] = 1;
    model.write_must_fail[tag] = 1;
    control_port::recoveries(prior);
    checks.irq_checked = 0;
    wait (model.write_outstanding[tag]);
    wait (!model.write_outstanding[tag]);
    dimm.write_drops[tag] = 0;
    mc_wait(100);
    control_port::expect_recoveries(prior, 2, "write never answered");
    if (model.write_failures != 1) fail("unanswered write not retired");
    control_port::read(REG_FAILED_WRITE, value);
    if (value[7:0] != tag || value[15:8] != 1) fail($sformatf("FAILED_WRITE %h after write tag %0d failed", value, tag));
    control_port::read(REG_ERROR, value);
    if (!value[ERR_TIMEOUT] || !value[ERR_WRITE_FAILED]) fail($sformatf("ERROR %h after a failed write", value));
    if (cfg_irq !== 1'b1) fail("cfg_irq low after a failed write");
    control_port::write(REG_ERROR, value, 4'hF);
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;

    // A read the DIMM never answers
    tag = sched.next_read_tag + 8'd2;
    dimm.read_drops[tag] = 1000;
    model.read_may_fail[tag] = 1;
    model.read_must_fail[tag] = 1;
    control_port::recoveries(prior);
    checks.irq_checked = 0;
    wait (model.read_outstanding[tag]);
    wait (!model.read_outstanding[tag]);
    dimm.read_drops[tag] = 0;
    mc_wait(100);
    control_port::expect_recoveries(prior, 2, "read never answered");
    if (model.read_errors != 2) fail("unanswered read not retired with sch_rd_error");
    control_port::read(REG_ERROR, value);
    if (!value[ERR_TIMEOUT] || !value[ERR_READ_FAILED]) fail($sformatf("ERROR %h after an unanswered read", value));
    control_port::write(REG_ERROR, value, 4'hF);
    control_port::expect_value(REG_FAILED_WRITE, 32'h0000_0100 | 32'(tag), 32'hFF00, "FAILED_WRITE count");
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;
    control_port::write(REG_TIMEOUT, 32'h800, 4'hF);
    timeout_period = 2048;

    // Traffic goes on
    random_traffic(40, 50, 1500);
    drain(20000, "after the failures");

    // RESYNC without an answer starts over after 2,048 cycles
    random_traffic(10, 50, 100);
    dimm.ignore_sync = 1;
    syncs = model.syncs;
    control_port::recoveries(prior);
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    wait_sync(syncs, 4000, "RESYNC restart");
    failed_before = checks.tx_retrain_rises;
    begin
      int sync_mc;
      sync_mc = mc_cycle;
      while (checks.tx_retrain_rises == failed_before && mc_cycle - sync_mc < 3000) @(negedge mc_clk);
      if (checks.tx_retrain_rises == failed_before) fail("RESYNC never gave up");
      else if (checks.tx_retrain_rise_mc - sync_mc < 2000 || checks.tx_retrain_rise_mc - sync_mc > 2048 + 200)
        fail($sformatf("RESYNC gave up after %0d cycles, expected 2,048", checks.tx_retrain_rise_mc - sync_mc));
    end
    wait_normal(8000, "RESYNC restart");
    mc_wait(50);
    control_port::read(REG_ERROR, value);
    if (!value[ERR_RESTART]) fail($sformatf("ERROR %h after RESYNC ran out of time", value));
    control_port::write(REG_ERROR, value, 4'hF);

    // RETRAIN without progress starts over after 4,096 cycles
    dimm.ignore_retrain = 4400;
    syncs = model.syncs;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    wait_sync(syncs, 9000, "RETRAIN restart");
    wait_normal(8000, "RETRAIN restart");
    mc_wait(50);
    control_port::read(REG_ERROR, value);
    if (!value[ERR_RESTART]) fail($sformatf("ERROR %h after RETRAIN ran out of time", value));
    control_port::write(REG_ERROR, value, 4'hF);
    random_traffic(30, 50, 400);
    drain(20000, "persistent end");
    no_early_timeout();
    timeout_among_late_answers();

    // FAILED_WRITE count through bits 5 to 7 and into saturation
    failing_write_burst(32 - model.failed_write_count, 5200, "FAILED_WRITE count 32");
    failing_write_burst(96, 5300, "FAILED_WRITE count 128");
    failing_write_burst(130, 5400, "FAILED_WRITE count saturated");
  endtask

  // Finding: one read held across more than 511 later issues
  task automatic test_sequence_window();
    logic [7:0] held;
    int held_index;
    int start;
    int prior;
    int syncs;
    bring_up();
    random_traffic(30, 50, 300);
    drain(20000, "before the held read");
    held = sched.next_read_tag;
    dimm.read_drops[held] = 1;
    sched.push_read(sched.pool_line(100));
    for (int i = 0; i < 255; i++) sched.push_read(sched.pool_line(200 + i));
    sched.rate = 100;
    sched.read_percent = 0;
    start = mc_cycle;
    while (!model.read_outstanding[held]) @(negedge mc_clk);
    held_index = model.read_index[held];

    // The port must stall with the next issue 512 ahead
    while (model.issued - held_index < 512 && mc_cycle - start < 8000) @(negedge mc_clk);
    if (model.issued - held_index != 512) fail($sformatf("only %0d issues after the held read", model.issued - held_index));
    start = mc_cycle;
    while (mc_cycle - start < 300) begin
      @(negedge mc_clk);
      if (model.issued - held_index > 512) begin
        fail("command taken 512 issues after an outstanding read");
        break;
      end
    end
    if (sched.presented == 0) fail("scheduler had nothing waiting at the stall");

    // An error now must replay the held read first
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.send_nak();
    wait_sync(syncs, 8000, "held read");
    start = mc_cycle;
    while (model.replay_first_index < 0 && mc_cycle - start < 4000) @(negedge mc_clk);
    if (model.replay_first_index != held_index)
      fail($sformatf("replay started with command %0d, not the held read %0d", model.replay_first_index, held_index));
    wait_normal(8000, "held read");
    sched.rate = 0;
    drain(20000, "held read");
    control_port::expect_recoveries(prior, 1, "held read");
    control_port::check_errors(32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, "held read");

    // Past the 1,024 wrap with commands outstanding, then an error
    random_traffic(100, 50, 2500);
    dimm.hold_responses = 1;
    mc_wait(150);
    syncs = model.syncs;
    dimm.next_fault = FAULT_NONE;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    wait_sync(syncs, 8000, "after the wrap");
    random_traffic(60, 50, 1500);
    dimm.hold_responses = 1;
    mc_wait(200);
    syncs = model.syncs;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    wait_sync(syncs, 8000, "after the wrap");
    drain(20000, "after the wrap");
  endtask

  task automatic test_long_trip();
    dimm.round_trip = 200;
    bring_up();
    random_traffic(100, 50, 1500);
    full_replay("replay_cycles_long");
    random_traffic(60, 50, 800);
    drain(20000, "long trip end");
  endtask

  // Finding: an error during the replay with the window full, then one in recovery
  task automatic test_replay_errors();
    int prior;
    int syncs;
    int start;
    bring_up();
    random_traffic(40, 50, 400);
    drain(20000, "replay errors start");

    // Many writes outstanding, then recovery, with late completions
    dimm.hold_responses = 1;
    for (int i = 0; i < 150; i++) sched.push_write(sched.pool_line(1024 + i), '1);
    for (int i = 0; i < 40; i++) sched.push_read(sched.pool_line(1024 + 160 + i));
    while (!sched.idle()) @(negedge mc_clk);
    mc_wait(300);
    dimm.write_extra_delay = 150;
    control_port::recoveries(prior);
    syncs = model.syncs;
    control_port::write(REG_CONTROL, 32'h1, 4'hF);
    wait_sync(syncs, 8000, "window full");

    // The frame with the first completions fails, with the window full
    start = mc_cycle;
    while (model.replay_inflight_count() < model.window_depth && mc_cycle - start < 3000) @(negedge mc_clk);
    if (model.replay_inflight_count() < model.window_depth) fail("window never filled in the replay");
    dimm.next_fault = FAULT_CRC;
    dimm.fault_skip = 0;
    sched.rate = 40;
    sched.read_percent = 80;
    wait_sync(syncs + 1, 8000, "error with the window full");

    // A second error during that recovery, on its SYNC_ACK, is left to the RESYNC time limit
    dimm.sync_ack_fault = FAULT_PARITY;
    wait_sync(syncs + 2, 8000, "error in RESYNC");
    dimm.write_extra_delay = 0;
    wait_normal(20000, "replay errors");
    mc_wait(400);
    drain(20000, "replay errors");
    control_port::expect_recoveries(prior, 2, "replay errors");
    control_port::check_errors((32'(1) << ERR_CRC) | (32'(1) << ERR_RESTART), (32'(1) << ERR_SEQUENCE) |
                               (32'(1) << ERR_PARITY), "replay errors");

    // An error during an ordinary replay, twice
    for (int round = 0; round < 2; round++) begin
      random_traffic(60, 50, 200);
      dimm.hold_responses = 1;
      mc_wait(300);
      syncs = model.syncs;
      control_port::recoveries(prior);
      control_port::write(REG_CONTROL, 32'h1, 4'hF);
      wait_sync(syncs, 8000, "error during replay");
      dimm.next_fault = round == 0 ? FAULT_SEQUENCE : FAULT_DUPLICATE_READ;
      wait_sync(syncs + 1, 8000, "error during replay");
      wait_normal(20000, "error during replay");
      mc_wait(100);
      control_port::expect_recoveries(prior, 2, "error during replay");
      control_port::check_errors(round == 0 ? (32'(1) << ERR_SEQUENCE) : (32'(1) << ERR_TAG), 32'(1) << ERR_SEQUENCE,
                   "error during replay");
    end
    drain(20000, "replay errors end");
    order_error_beside_newer_write();
    order_lost_completion();
    order_failed_write_and_read();
    order_lost_completion_across_wrap();
    order_completion_after_failed_write();
    inject_in_every_state();
  endtask

  // Replay order against the DIMM's own execution order. In each case an older write of a line fails
  // its first completion while the DIMM has already executed a newer command of that line, and every
  // read must still return the newest write issued before it.

  // Both commands sent and answered by the DIMM, with the answers held until they are due together
  task automatic hold_until_answered(input int reads, input int writes, input string what);
    int start;
    start = mc_cycle;
    while ((!sched.idle() || model.unsent() != 0 || dimm.read_queue_tag.size() < reads ||
            dimm.write_queue_tag.size() < writes) && mc_cycle - start < 2000)
      @(negedge mc_clk);
    if (dimm.read_queue_tag.size() < reads || dimm.write_queue_tag.size() < writes)
      fail($sformatf("%s: the DIMM holds %0d read and %0d write answers, expected %0d and %0d", what,
                     dimm.read_queue_tag.size(), dimm.write_queue_tag.size(), reads, writes));
    mc_wait(200);
  endtask

  // The mc_clk cycle of the first good RESP frame captured with the given slots, each checked where its
  // mask is set, or -1
  function automatic int frame_capture_mc(input logic [63:0] slot0, input logic [63:0] slot1,
                                          input logic [63:0] slot2, input logic [2:0] used);
    foreach (dimm.capture_log[i]) begin
      if (!dimm.capture_log_good[i] || frame_type(dimm.capture_log[i]) != TYPE_RESP) continue;
      if (used[0] && frame_slot(dimm.capture_log[i], 0) != slot0) continue;
      if (used[1] && frame_slot(dimm.capture_log[i], 1) != slot1) continue;
      if (used[2] && frame_slot(dimm.capture_log[i], 2) != slot2) continue;
      return dimm.capture_log_mc[i];
    end
    return -1;
  endfunction

  function automatic bit frame_captured(input logic [63:0] slot0, input logic [63:0] slot1,
                                        input logic [63:0] slot2, input logic [2:0] used);
    return frame_capture_mc(slot0, slot1, slot2, used) >= 0;
  endfunction

  // Good RESP frames captured with a write completion of the tag and status in slot 1 or 2
  function automatic int completion_frames(input logic [7:0] tag, input logic [3:0] status);
    int count;
    count = 0;
    foreach (dimm.capture_log[i]) begin
      if (!dimm.capture_log_good[i] || frame_type(dimm.capture_log[i]) != TYPE_RESP) continue;
      if (frame_slot(dimm.capture_log[i], 1) == response_slot(KIND_WRITE, status, tag) ||
          frame_slot(dimm.capture_log[i], 2) == response_slot(KIND_WRITE, status, tag))
        count++;
    end
    return count;
  endfunction

  // Which write's data a read of the line returned
  function automatic string data_owner(input logic [511:0] data, input logic [7:0] older, input logic [7:0] newer,
                                       input logic [45:0] line);
    if (data === model.write_data[newer]) return $sformatf("the data of write tag %0d", newer);
    if (data === model.write_data[older]) return $sformatf("the older data of write tag %0d", older);
    if (data === line_initial(line)) return "the line's data from before the writes";
    return "data of no write";
  endfunction

  task automatic expect_read_of(input logic [7:0] tag, input logic [7:0] older, input logic [7:0] newer,
                                input logic [45:0] line, input string read_name, input string what);
    logic [511:0] data;
    data = model.read_returned[tag];
    if (data !== model.write_data[newer])
      fail($sformatf("%s: %s (read tag %0d) returned %s, byte 20 %h, expected the newest write's (tag %0d), byte 20 %h",
                     what, read_name, tag, data_owner(data, older, newer, line), data[167:160], newer,
                     model.write_data[newer][167:160]));
  endtask

  // A later read of the line, issued once both commands have returned
  task automatic read_line_after(input logic [45:0] line, input logic [7:0] older, input logic [7:0] newer,
                                 input string what);
    logic [7:0] tag;
    tag = sched.next_read_tag;
    sched.push_read(line);
    wait_issued(0, tag, 2000, what);
    wait_returned(0, tag, 8000, what);
    if (!model.read_outstanding[tag]) expect_read_of(tag, older, newer, line, "a later read of the line", what);
  endtask

  // Case A: write A then write B of one line, both with full masks, answered in one RESP frame with A's
  // completion in slot 1 carrying an error status and B's good completion in slot 2
  task automatic order_error_beside_newer_write();
    string what = "replay order, A's error status beside B's completion";
    logic [45:0] line;
    logic [7:0] older;
    logic [7:0] newer;
    int prior;
    int count;
    drain(20000, what);
    line = sched.pool_line(6400);
    older = sched.next_write_tag;
    newer = older + 8'd1;
    dimm.write_status_errors[older] = 1;
    dimm.hold_responses = 1;
    dimm.keep_captures = 1;
    control_port::recoveries(prior);
    sched.push_write(line, '1);
    sched.push_write(line, '1);
    hold_until_answered(0, 2, what);
    dimm.completions_past_error = 1;
    dimm.hold_responses = 0;
    wait_returned(1, older, 8000, what);
    wait_returned(1, newer, 8000, what);
    dimm.completions_past_error = 0;
    if (!frame_captured('0, response_slot(KIND_WRITE, 4'd5, older), response_slot(KIND_WRITE, 4'd0, newer), 3'b110))
      fail($sformatf("%s: no good RESP frame carried write tag %0d's error in slot 1 and tag %0d's completion in slot 2",
                     what, older, newer));
    clear_capture_log();
    read_line_after(line, older, newer, what);
    wait_normal(4000, what);
    control_port::recoveries(count);
    if (count == prior) fail($sformatf("%s: no recovery after the error status", what));
    control_port::check_errors(32'(1) << ERR_STATUS, 32'(1) << ERR_SEQUENCE, what);
  endtask

  // Case B: as case A, but the DIMM executes A and never sends its completion, with no link error. A
  // times out and is replayed.
  task automatic order_lost_completion();
    string what = "replay order, A's completion lost and B's taken";
    logic [45:0] line;
    logic [7:0] older;
    logic [7:0] newer;
    logic [31:0] value;
    int start;
    int older_sends;
    bit newer_seen;
    drain(20000, what);
    control_port::write(REG_TIMEOUT, 32'd256, 4'hF);
    line = sched.pool_line(6410);
    older = sched.next_write_tag;
    newer = older + 8'd1;
    dimm.write_completion_drops[older] = 1;
    sched.push_write(line, '1);
    sched.push_write(line, '1);
    wait_issued(1, newer, 2000, what);

    // B's completion must reach the unit while A has been sent once and has no completion
    newer_seen = 0;
    older_sends = 0;
    start = mc_cycle;
    while ((model.write_outstanding[older] || model.write_outstanding[newer]) && mc_cycle - start < 8000) begin
      if (!newer_seen && model.write_completed[newer]) begin
        newer_seen = 1;
        older_sends = model.write_sends[older];
        if (model.write_completed[older]) older_sends = -1;
      end
      @(negedge mc_clk);
    end
    if (model.write_outstanding[older] || model.write_outstanding[newer])
      fail($sformatf("%s: write tags %0d and %0d not both returned", what, older, newer));
    if (!newer_seen || older_sends != 1)
      fail($sformatf("%s: write tag %0d's completion did not reach the unit while tag %0d waited after one send",
                     what, newer, older));
    if (dimm.write_completion_drops[older] != 0) fail($sformatf("%s: write tag %0d's completion was not dropped", what, older));
    if (model.write_sends[older] < 2) fail($sformatf("%s: write tag %0d was never sent again", what, older));
    read_line_after(line, older, newer, what);
    wait_normal(4000, what);
    control_port::read(REG_ERROR, value);
    if (value[ERR_READ_FAILED] || value[ERR_WRITE_FAILED]) fail($sformatf("%s: ERROR is %h", what, value));
    control_port::write(REG_ERROR, value, 4'hF);
    control_port::write(REG_TIMEOUT, 32'd2048, 4'hF);
  endtask

  // Case C: write W of one line, then read R of it. The DIMM answers W with an error status without
  // applying it and R with the line's old data, in one RESP frame. R must return W's data, which the
  // replay of W writes.
  task automatic order_failed_write_and_read();
    string what = "replay order, W failed and not applied beside R's response";
    logic [45:0] line;
    logic [7:0] write_tag;
    logic [7:0] read_tag;
    int prior;
    int count;
    drain(20000, what);
    line = sched.pool_line(6420);
    write_tag = sched.next_write_tag;
    read_tag = sched.next_read_tag;
    dimm.write_status_errors[write_tag] = 1;
    dimm.write_status_unapplied[write_tag] = 1;
    dimm.hold_responses = 1;
    dimm.keep_captures = 1;
    control_port::recoveries(prior);
    sched.push_write(line, '1);
    sched.push_read(line);
    hold_until_answered(1, 1, what);
    dimm.hold_responses = 0;
    wait_returned(1, write_tag, 8000, what);
    wait_returned(0, read_tag, 8000, what);
    dimm.write_status_unapplied[write_tag] = 0;
    if (!frame_captured(response_slot(KIND_READ, 4'd0, read_tag), response_slot(KIND_WRITE, 4'd5, write_tag), '0, 3'b011))
      fail($sformatf("%s: no good RESP frame carried read tag %0d's response in slot 0 and write tag %0d's error in slot 1",
                     what, read_tag, write_tag));
    clear_capture_log();
    if (!model.read_outstanding[read_tag]) expect_read_of(read_tag, write_tag, write_tag, line, "R", what);
    read_line_after(line, write_tag, write_tag, what);
    wait_normal(4000, what);
    control_port::recoveries(count);
    if (count == prior) fail($sformatf("%s: no recovery after the error status", what));
    control_port::check_errors(32'(1) << ERR_STATUS, 32'(1) << ERR_SEQUENCE, what);
  endtask

  // Tags that FAILED_WRITE has named since a count, in turn, with -1 for a count stepped over between
  // reads. The register is polled from the case's own process, because two processes that use the
  // control port at once can receive each other's data.
  int failed_write_tags [$];

  task automatic read_failed_write(inout int count);
    logic [31:0] value;
    control_port::read(REG_FAILED_WRITE, value);
    if (int'(value[15:8]) != count) begin
      for (int i = count + 1; i < int'(value[15:8]); i++) failed_write_tags.push_back(-1);
      failed_write_tags.push_back(int'(value[7:0]));
      count = int'(value[15:8]);
    end
  endtask

  function automatic string tag_list(input int tags [$]);
    string text;
    text = "";
    foreach (tags[i]) text = {text, tags[i] < 0 ? " ?" : $sformatf(" %0d", tags[i])};
    return tags.size() == 0 ? " none" : text;
  endfunction

  // Case D: write A at tag 250, which the DIMM executes and never answers, then nine writes of other
  // lines at tags 251 to 3, answered well. Their completions are held behind A. A must time out first,
  // twice, and be the only write retired with an error, although the tags wrap after it.
  task automatic order_lost_completion_across_wrap();
    string what = "replay order, a lost completion below the tag wrap";
    logic [7:0] lost;
    logic [7:0] tag;
    logic [31:0] value;
    int prior;
    int count;
    int failed_before;
    int failed_count;
    int saved_round_trip;
    int start;
    int held;
    int expected_tags [$];
    bit outstanding;
    bit completed [9];
    drain(20000, what);
    saved_round_trip = dimm.round_trip;
    dimm.round_trip = 40;
    set_timeout(1000);

    // Writes up to tag 250
    count = int'(8'd250 - sched.next_write_tag);
    for (int i = 0; i < count; i++) sched.push_write(sched.pool_line(6500 + i), '1);
    drain(20000, what);

    // A and the nine writes after it, back to back
    lost = sched.next_write_tag;
    dimm.write_completion_drops[lost] = 1000;
    model.write_may_fail[lost] = 1;
    model.write_must_fail[lost] = 1;
    checks.irq_checked = 0;
    control_port::recoveries(prior);
    control_port::read(REG_FAILED_WRITE, value);
    failed_before = int'(value[15:8]);
    failed_write_tags.delete();
    failed_count = failed_before;
    for (int i = 0; i < 10; i++) sched.push_write(sched.pool_line(6430 + i), '1);
    wait_issued(1, lost + 8'd9, 2000, what);

    // Every newer completion reaches the unit while A waits after its one send
    held = 0;
    for (int i = 0; i < 9; i++) completed[i] = 0;
    start = mc_cycle;
    do begin
      outstanding = 0;
      for (int i = 0; i < 10; i++) begin
        if (model.write_outstanding[lost + 8'(i)]) outstanding = 1;
      end
      for (int i = 0; i < 9; i++) begin
        tag = lost + 8'(i + 1);
        if (!completed[i] && model.write_completed[tag]) begin
          completed[i] = 1;
          if (model.write_outstanding[lost] && model.write_sends[lost] == 1) held++;
        end
      end
      read_failed_write(failed_count);
    end while (outstanding && mc_cycle - start < 16000);
    for (int i = 0; i < 10; i++) begin
      tag = lost + 8'(i);
      if (model.write_outstanding[tag])
        fail($sformatf("%s: write tag %0d not returned after %0d cycles", what, tag, mc_cycle - start));
    end
    if (held != 9)
      fail($sformatf("%s: %0d of the 9 newer completions reached the unit while write tag %0d waited after one send",
                     what, held, lost));
    if (model.write_sends[lost] != 2)
      fail($sformatf("%s: write tag %0d sent %0d times, expected its live send and one replay", what, lost,
                     model.write_sends[lost]));
    for (int i = 1; i < 10; i++) begin
      tag = lost + 8'(i);
      if (model.write_sends[tag] < 2) fail($sformatf("%s: write tag %0d never replayed", what, tag));
    end

    // A alone retired with an error, after one recovery for each of its timeouts
    wait_normal(4000, what);
    mc_wait(40);
    read_failed_write(failed_count);
    expected_tags = '{int'(lost)};
    if (failed_write_tags != expected_tags)
      fail($sformatf("%s: FAILED_WRITE named the tags%s in turn, expected only tag %0d", what,
                     tag_list(failed_write_tags), lost));
    control_port::expect_value(REG_FAILED_WRITE, {16'h0, 8'(failed_before + 1), lost}, 32'hFFFF, what);
    control_port::recoveries(count);
    if (count != prior + 2)
      fail($sformatf("%s: RECOVERIES went from %0d to %0d, expected 2 more, one for each timeout of write tag %0d",
                     what, prior, count, lost));
    control_port::check_errors((32'(1) << ERR_TIMEOUT) | (32'(1) << ERR_WRITE_FAILED), 32'h0, what);
    clear_failure_irq();
    dimm.write_completion_drops[lost] = 0;
    dimm.round_trip = saved_round_trip;
    set_timeout(2048);
  endtask

  // Case E: writes A, B and C of three lines. A's completion is lost live and in the first replay, B
  // fails every time, and C fails only live, in one frame beside B. B is retired with an error in the
  // first replay while A is outstanding, and C's good completion there is held behind A. A's timeout
  // starts the second replay, where A and C are answered well in one frame, and C is reported from it.
  task automatic order_completion_after_failed_write();
    string what = "replay order, a completion after a write retired out of order";
    logic [7:0] first;
    logic [7:0] middle;
    logic [7:0] last;
    logic [31:0] value;
    int prior;
    int count;
    int failed_before;
    int saved_round_trip;
    int answered;
    int start;
    int frame_mc;
    drain(20000, what);
    saved_round_trip = dimm.round_trip;
    dimm.round_trip = 40;
    set_timeout(300);

    // Three tags with no wrap between them
    if (sched.next_write_tag > 8'd253) begin
      count = 256 - int'(sched.next_write_tag);
      for (int i = 0; i < count; i++) sched.push_write(sched.pool_line(6450 + i), '1);
      drain(20000, what);
    end

    first = sched.next_write_tag;
    middle = first + 8'd1;
    last = first + 8'd2;
    dimm.write_completion_drops[first] = 2;
    dimm.write_status_errors[middle] = 1000;
    dimm.write_status_errors[last] = 1;
    model.write_may_fail[middle] = 1;
    model.write_must_fail[middle] = 1;
    checks.irq_checked = 0;
    control_port::recoveries(prior);
    control_port::read(REG_FAILED_WRITE, value);
    failed_before = int'(value[15:8]);
    answered = dimm.syncs_answered;
    clear_capture_log();
    dimm.keep_captures = 1;
    dimm.hold_responses = 1;
    sched.push_write(sched.pool_line(6440), '1);
    sched.push_write(sched.pool_line(6441), '1);
    sched.push_write(sched.pool_line(6442), '1);

    // B's and C's error statuses in one frame
    hold_until_answered(0, 2, what);
    dimm.completions_past_error = 1;
    dimm.hold_responses = 0;
    start = mc_cycle;
    while (dimm.syncs_answered == answered && mc_cycle - start < 4000) @(negedge mc_clk);
    dimm.completions_past_error = 0;

    // A's and C's good completions in one frame in the second replay. The DIMM drops its hold at every
    // SYNC, so the hold is set once it has answered the second one.
    while (dimm.syncs_answered < answered + 2 && mc_cycle - start < 6000) @(negedge mc_clk);
    if (dimm.syncs_answered != answered + 2)
      fail($sformatf("%s: the DIMM answered %0d SYNC frames, expected 2", what, dimm.syncs_answered - answered));
    dimm.hold_responses = 1;
    while (dimm.write_queue_tag.size() < 2 && mc_cycle - start < 8000) @(negedge mc_clk);
    mc_wait(100);
    dimm.hold_responses = 0;
    wait_returned(1, first, 4000, what);
    wait_returned(1, last, 4000, what);
    wait_normal(4000, what);
    mc_wait(40);

    // The frames described, and the sends behind them
    if (!frame_captured('0, response_slot(KIND_WRITE, 4'd5, middle), response_slot(KIND_WRITE, 4'd5, last), 3'b110))
      fail($sformatf("%s: no good RESP frame carried the error statuses of write tags %0d and %0d in slots 1 and 2",
                     what, middle, last));
    frame_mc = frame_capture_mc('0, response_slot(KIND_WRITE, 4'd0, first), response_slot(KIND_WRITE, 4'd0, last),
                                3'b110);
    if (frame_mc < 0)
      fail($sformatf("%s: no good RESP frame carried the completions of write tags %0d and %0d in slots 1 and 2",
                     what, first, last));
    if (completion_frames(first, 4'd0) != 1 || completion_frames(middle, 4'd5) != 2 ||
        completion_frames(last, 4'd5) != 1 || completion_frames(last, 4'd0) != 2)
      fail($sformatf("%s: write slots captured %0d, %0d, %0d and %0d times (tag %0d good, %0d error, %0d error, %0d good), expected 1, 2, 1 and 2",
                     what, completion_frames(first, 4'd0), completion_frames(middle, 4'd5),
                     completion_frames(last, 4'd5), completion_frames(last, 4'd0), first, middle, last, last));
    if (model.write_sends[first] != 3 || model.write_sends[middle] != 2 || model.write_sends[last] != 3)
      fail($sformatf("%s: write tags %0d, %0d and %0d sent %0d, %0d and %0d times, expected 3, 2 and 3", what,
                     first, middle, last, model.write_sends[first], model.write_sends[middle],
                     model.write_sends[last]));

    // C reported from the second replay's frame, B alone retired with an error, and two recoveries
    if (frame_mc >= 0 && (model.write_retired_mc[last] < frame_mc || model.write_retired_mc[last] - frame_mc > 64))
      fail($sformatf("%s: write tag %0d reported %0d cycles after the frame with its completion beside tag %0d's",
                     what, last, model.write_retired_mc[last] - frame_mc, first));
    control_port::expect_value(REG_FAILED_WRITE, {16'h0, 8'(failed_before + 1), middle}, 32'hFFFF, what);
    control_port::recoveries(count);
    if (count != prior + 2)
      fail($sformatf("%s: RECOVERIES went from %0d to %0d, expected 2 more, for the error statuses of write tags %0d and %0d and for tag %0d's timeout",
                     what, prior, count, middle, last, first));
    control_port::check_errors((32'(1) << ERR_STATUS) | (32'(1) << ERR_TIMEOUT) | (32'(1) << ERR_WRITE_FAILED), 32'h0,
                               what);
    clear_failure_irq();
    clear_capture_log();
    dimm.write_status_errors[middle] = 0;
    dimm.write_completion_drops[first] = 0;
    dimm.round_trip = saved_round_trip;
    set_timeout(2048);
  endtask

  // Each reset alone in traffic, at its minimum length, then all together
  task automatic reset_case(input int which, input string what);
    int prior;
    int syncs;
    logic [31:0] value;
    int aborted_state;
    random_traffic(40, 50, 200 + random_below(400));
    control_port::recoveries(prior);
    syncs = model.syncs;
    case (which)
      0: begin
        // Scheduler access in the first cycle after the reset
        reset_pulse(0, 4);
        wait_link_up(20000, what);
        drain(20000, what);
        control_port::check_errors(32'h0, FRAME_ERRORS | (32'(1) << ERR_TRAINED) | (32'(1) << ERR_PHY_RESET) |
                     (32'(1) << ERR_NAK) | (32'(1) << ERR_TAG), what);
      end
      1: begin
        control_port::write(REG_TIMEOUT, 32'h1000, 4'hF);
        control_port::write(REG_IRQ_ENABLE, 32'h1FFF, 4'hF);
        reset_pulse(1, 4);
        control_port::read(REG_ID, value);
        if (value != BLOCK_ID) fail($sformatf("%s: first read after the reset gave %h", what, value));
        control_port::expect_value(REG_TIMEOUT, 32'h800, 32'hFFFF, what);
        control_port::expect_value(REG_IRQ_ENABLE, 32'h600, 32'h1FFF, what);
        control_port::expect_value(REG_RECOVERIES, 32'h0, 32'hFFFF, what);
        control_port::expect_value(REG_ERROR, 32'h0, 32'hFFFF_FFFF, what);
        control_port::expect_value(REG_STATUS, 32'h5, 32'hF, what);
        prior = 0;
        mc_wait(200);
        control_port::expect_recoveries(prior, 0, what);
      end
      2, 3: begin
        reset_pulse(which, 4);
        wait_sync(syncs, 20000, what);
        wait_normal(20000, what);
        mc_wait(64);
        control_port::expect_recoveries(prior, 1, what);
        control_port::check_errors(32'(1) << ERR_PHY_RESET, FRAME_ERRORS | (32'(1) << ERR_NAK), what);
      end
      default: begin
        reset_pulse(4, 4);
        mc_wait(40);
        if (checks.pass_checked == 0) fail("pass-through never checked");
      end
    endcase
  endtask

  task automatic test_resets();
    bring_up();
    poll_registers = 1;
    fork
      register_poller();
    join_none
    reset_case(2, "rst_phy_tx_n alone");
    reset_case(3, "rst_phy_rx_n alone");
    reset_case(4, "rst_noc_n alone");
    poll_registers = 0;
    mc_wait(40);
    reset_case(1, "rst_cfg_n alone");
    reset_case(0, "rst_mc_n alone");

    // All five together, from random traffic
    random_traffic(60, 50, 300 + random_below(500));
    fork
      reset_pulse(0, 4);
      reset_pulse(1, 4);
      reset_pulse(2, 4);
      reset_pulse(3, 4);
      reset_pulse(4, 4);
    join
    wait_link_up(20000, "all resets");
    control_port::expect_value(REG_ERROR, 32'h0, ~(FRAME_ERRORS | (32'(1) << ERR_PHY_RESET) | (32'(1) << ERR_TRAINED) |
                                        (32'(1) << ERR_NAK) | (32'(1) << ERR_TAG)), "all resets");
    random_traffic(40, 50, 500);
    drain(20000, "after all resets");

    // Each reset again at a random point of a random start
    for (int i = 0; i < 3; i++) begin
      int which;
      which = random_below(5);
      reset_case(which, "random reset");
    end
    drain(20000, "resets end");
    inject_resets();
  endtask

  // Resets at each beat of a frame and each phase of a transfer between clocks
  task automatic test_reset_offsets();
    int syncs;
    int prior;
    bring_up();
    for (int beat = 0; beat < 3; beat++) begin
      random_traffic(60, 50, 300);
      control_port::recoveries(prior);
      syncs = model.syncs;
      while (!(tx_valid && tx_start)) @(negedge phy_tx_clk);
      repeat (beat) @(negedge phy_tx_clk);
      rst_phy_tx_n = 0;
      repeat (4) @(posedge phy_tx_clk);
      #(0.2);
      rst_phy_tx_n = 1;
      wait_sync(syncs, 20000, "rst_phy_tx_n in a frame");
      wait_normal(20000, "rst_phy_tx_n in a frame");
      mc_wait(64);
      control_port::expect_recoveries(prior, 1, "rst_phy_tx_n in a frame");
      control_port::check_errors(32'(1) << ERR_PHY_RESET, FRAME_ERRORS | (32'(1) << ERR_NAK), "rst_phy_tx_n in a frame");

      control_port::recoveries(prior);
      syncs = model.syncs;
      while (!(rx_valid && rx_start)) @(posedge phy_rx_clk);
      repeat (beat) @(posedge phy_rx_clk);
      #(0.2);
      rst_phy_rx_n = 0;
      repeat (4) @(posedge phy_rx_clk);
      #(0.2);
      rst_phy_rx_n = 1;
      wait_sync(syncs, 20000, "rst_phy_rx_n in a frame");
      wait_normal(20000, "rst_phy_rx_n in a frame");
      mc_wait(64);
      control_port::expect_recoveries(prior, 1, "rst_phy_rx_n in a frame");
      control_port::check_errors(32'(1) << ERR_PHY_RESET, FRAME_ERRORS | (32'(1) << ERR_NAK), "rst_phy_rx_n in a frame");
    end

    inject_around_mc_release();

    // rst_mc_n at each mc_clk cycle of a frame and of a write data transfer
    for (int offset = 0; offset < 4; offset++) begin
      random_traffic(60, 40, 300);
      if (offset < 3) begin
        while (!(tx_valid && tx_start)) @(negedge phy_tx_clk);
        repeat (offset) @(posedge mc_clk);
      end else begin
        while (!(sch_wr_ready && sch_wr_valid)) @(negedge mc_clk);
      end
      #(0.1);
      rst_mc_n = 0;
      model.forget_all();
      repeat (4) @(posedge mc_clk);
      #(0.1 + 0.1 * offset);
      rst_mc_n = 1;
      wait_link_up(20000, "rst_mc_n offset");
      drain(20000, "rst_mc_n offset");
    end
    control_port::read(REG_ERROR, prior);
    control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);

    // rst_cfg_n in each phase of an AXI access, on both mc_clk phases
    for (int phase = 0; phase < 6; phase++) begin
      logic [31:0] value;
      fork
        begin
          if (phase % 3 == 2) control_port::read(REG_ID, value);
          else control_port::write(REG_IRQ_ENABLE, 32'h1FFF, 4'hF);
        end
        begin
          @(posedge cfg_clk);
          repeat (phase % 3) @(posedge cfg_clk);
          if (phase >= 3) @(posedge mc_clk);
          #(0.1);
          rst_cfg_n = 0;
          repeat (4) @(posedge cfg_clk);
          #(0.1);
          rst_cfg_n = 1;
        end
      join
      wait (!control_port::request);
      control_port::read(REG_ID, value);
      if (value != BLOCK_ID) fail($sformatf("first read after rst_cfg_n phase %0d gave %h", phase, value));
      control_port::expect_value(REG_IRQ_ENABLE, 32'h600, 32'h1FFF, "IRQ_ENABLE after rst_cfg_n in an access");
    end
    drain(20000, "reset offsets end");
  endtask

  // Finding: one-sided resets with the transmit FIFO full, and rx_trained falling in each beat
  task automatic test_fifo_resets();
    int syncs;
    int prior;
    bring_up();
    for (int which = 0; which < 3; which++) begin
      // The slow phy_tx_clk lets the framer fill the transmit FIFO
      random_traffic(100, 40, 600);
      control_port::recoveries(prior);
      syncs = model.syncs;
      case (which)
        0: reset_pulse(2, 4);
        1: reset_pulse(3, 4);
        default: reset_pulse(0, 4);
      endcase
      if (which < 2) begin
        wait_sync(syncs, 20000, "reset with the FIFO full");
        wait_normal(20000, "reset with the FIFO full");
        mc_wait(64);
        control_port::expect_recoveries(prior, 1, "reset with the FIFO full");
        control_port::check_errors(32'(1) << ERR_PHY_RESET, FRAME_ERRORS | (32'(1) << ERR_NAK), "reset with the FIFO full");
      end else begin
        wait_link_up(20000, "rst_mc_n with the FIFO full");
        control_port::read(REG_ERROR, prior);
        control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
      end
      drain(30000, "reset with the FIFO full");
    end

    for (int beat = 0; beat < 3; beat++) begin
      random_traffic(80, 60, 400);
      control_port::recoveries(prior);
      syncs = model.syncs;
      dimm.drop_trained_cycles = 10 + 10 * beat;
      dimm.drop_trained_beat = beat;
      wait_sync(syncs, 20000, "rx_trained falling in a frame");
      wait_normal(20000, "rx_trained falling in a frame");
      mc_wait(64);
      control_port::expect_recoveries(prior, 1, "rx_trained falling in a frame");
      control_port::check_errors(32'(1) << ERR_TRAINED, FRAME_ERRORS, "rx_trained falling in a frame");
    end
    drain(30000, "FIFO resets end");
    inject_fifo_reset();
  endtask

  // rst_phy_tx_n alone while the injected frame waits in a full transmit FIFO, cutting the frame on tx_*.
  // The injection is armed again and taken by the replay, so exactly one frame with the injected CRC
  // reaches the DIMM and draws a NAK, besides the NAK for the cut frame.
  task automatic inject_fifo_reset();
    string what = "rst_phy_tx_n with an injected frame in the transmit FIFO";
    int naks;
    int rejects;
    int syncs;
    random_traffic(100, 40, 600);
    inject_begin();
    naks = dimm.naks_sent;
    rejects = dimm.bad_frames;
    inject(CONTROL_INJECT_TX);
    control_port::expect_value(REG_STATUS, 32'h10, 32'h10, {what, ", STATUS before the reset"});
    mc_wait(24);
    do @(negedge phy_tx_clk); while (!(tx_valid && tx_start));
    @(negedge phy_tx_clk);
    rst_phy_tx_n = 0;
    if (checks.tx_injected != inject_frames)
      fail($sformatf("%s: the injected frame left before the reset", what));
    repeat (4) @(posedge phy_tx_clk);
    #(0.2);
    rst_phy_tx_n = 1;
    sched.rate = 40;
    mc_wait(1500);
    inject_end(1, 1, 2, 2, (32'(1) << ERR_PHY_RESET) | (32'(1) << ERR_NAK), FRAME_ERRORS, what);
    $display("%s: the DIMM rejected %0d frames and sent %0d NAKs, %0d of them for a bad CRC", what,
             dimm.bad_frames - rejects, dimm.naks_sent - naks, dimm.crc_naks - inject_naks);

    // rst_phy_rx_n leaves an armed RX injection for the first RESP frame after its own recovery
    what = "rst_phy_rx_n with INJECT_RX armed";
    mc_wait(100);
    inject_begin();
    syncs = model.syncs;
    inject(CONTROL_INJECT_RX);
    reset_pulse(3, 4);
    wait_sync(syncs, 20000, what);
    wait_normal(20000, what);
    mc_wait(64);
    control_port::expect_value(REG_STATUS, 32'h25, 32'h3F, {what, ", STATUS after the recovery"});
    sched.push_read(sched.pool_line(9700));
    inject_end(0, 0, 2, 2, (32'(1) << ERR_PHY_RESET) | (32'(1) << ERR_CRC), FRAME_ERRORS, what);
  endtask

  // Directed cases from the counterexamples of the protocol models

  task automatic drop_link_between_frames();
    dimm.drop_trained_cycles = 24;
    dimm.drop_trained_beat = 3;
  endtask

  // A new TIMEOUT takes effect at the next tick of the old period, so that period is waited out
  task automatic set_timeout(input int period);
    int old_period;
    old_period = timeout_period;
    control_port::write(REG_TIMEOUT, 32'(period), 4'hF);
    timeout_period = period;
    mc_wait(old_period + 64);
  endtask

  task automatic wait_returned(input bit write, input logic [7:0] tag, input int timeout, input string what);
    int start;
    start = mc_cycle;
    while ((write ? model.write_outstanding[tag] : model.read_outstanding[tag]) && mc_cycle - start < timeout)
      @(negedge mc_clk);
    if (write ? model.write_outstanding[tag] : model.read_outstanding[tag])
      fail($sformatf("%s: %s tag %0d never returned", what, write ? "write" : "read", tag));
  endtask

  task automatic wait_issued(input bit write, input logic [7:0] tag, input int timeout, input string what);
    int start;
    start = mc_cycle;
    while (!(write ? model.write_outstanding[tag] : model.read_outstanding[tag]) && mc_cycle - start < timeout)
      @(negedge mc_clk);
    if (!(write ? model.write_outstanding[tag] : model.read_outstanding[tag]))
      fail($sformatf("%s: %s tag %0d never taken", what, write ? "write" : "read", tag));
  endtask

  task automatic expect_replayed_writes(input int expected, input string what);
    logic [31:0] value;
    control_port::read(REG_CREDITS, value);
    if (int'(value[23:16]) != expected)
      fail($sformatf("%s: CREDITS shows %0d replayed writes in flight, expected %0d", what, value[23:16], expected));
  endtask

  task automatic clear_failure_irq();
    logic [31:0] value;
    control_port::read(REG_ERROR, value);
    control_port::write(REG_ERROR, value, 4'hF);
    mc_wait(8);
    checks.irq_expected = 0;
    checks.irq_checked = 1;
  endtask

  // Scheduler rule: r0 and r1 of a line, then w0 of it, with r1's answer lost to a link drop. The
  // scheduler holds w0 until r1 returns, so the replayed r1 still reads the old data.
  task automatic case_scheduler_rule();
    string what = "scheduler rule";
    logic [45:0] line;
    logic [7:0] first_read;
    logic [7:0] second_read;
    logic [7:0] write_tag;
    int prior;
    int syncs;
    int start;
    bit early_write;
    drain(20000, what);
    line = sched.pool_line(5000);
    first_read = sched.next_read_tag;
    second_read = first_read + 8'd1;
    write_tag = sched.next_write_tag;
    dimm.read_extra_delay[second_read] = 100000;
    control_port::recoveries(prior);
    syncs = model.syncs;
    sched.push_read(line);
    sched.push_read(line);
    sched.push_write(line, '1);
    early_write = 0;
    fork
      begin
        start = mc_cycle;
        while (mc_cycle - start < 6000 && (model.read_outstanding[second_read] || !model.write_outstanding[write_tag])) begin
          if (model.write_outstanding[write_tag] && model.read_outstanding[second_read]) early_write = 1;
          @(negedge mc_clk);
        end
      end
    join_none

    // r0 answered, r1 executed with its answer held
    wait_returned(0, first_read, 2000, what);
    start = mc_cycle;
    while (dimm.read_queue_tag.size() == 0 && mc_cycle - start < 2000) @(negedge mc_clk);

    // Time for w0 to reach the DIMM, had it been taken
    mc_wait(100);
    if (model.write_outstanding[write_tag]) fail($sformatf("%s: write taken with a read of its line outstanding", what));
    drop_link_between_frames();
    wait_sync(syncs, 8000, what);
    dimm.read_extra_delay[second_read] = 0;
    wait_returned(0, second_read, 4000, what);
    wait_returned(1, write_tag, 4000, what);
    if (early_write) fail($sformatf("%s: write tag %0d taken while read tag %0d of its line was outstanding", what,
                                    write_tag, second_read));

    // A read behind the write gets the new data
    sched.push_read(line);
    drain(4000, what);
    control_port::expect_recoveries(prior, 1, what);
    control_port::check_errors(32'(1) << ERR_TRAINED, 32'h0, what);
  endtask

  // Retry limit: every command to one line gets an error status. Each is replayed exactly once and then
  // retired with an error.
  task automatic case_retry_limit();
    string what = "retry limit";
    logic [45:0] line;
    logic [7:0] tag;
    logic [31:0] value;
    int prior;
    int errors_before;
    int failed_before;
    drain(20000, what);
    line = sched.pool_line(5100);
    dimm.line_status_errors[line] = 1;
    checks.irq_checked = 0;

    tag = sched.next_read_tag;
    model.read_may_fail[tag] = 1;
    model.read_must_fail[tag] = 1;
    errors_before = model.read_errors;
    control_port::recoveries(prior);
    sched.push_read(line);
    wait_issued(0, tag, 2000, what);
    wait_returned(0, tag, 8000, what);
    mc_wait(40);
    control_port::expect_recoveries(prior, 1, {what, ", read"});
    if (model.read_errors != errors_before + 1) fail($sformatf("%s: read not retired with sch_rd_error", what));
    control_port::check_errors((32'(1) << ERR_STATUS) | (32'(1) << ERR_READ_FAILED), 32'h0, {what, ", read"});
    mc_wait(8);

    tag = sched.next_write_tag;
    model.write_may_fail[tag] = 1;
    model.write_must_fail[tag] = 1;
    control_port::read(REG_FAILED_WRITE, value);
    failed_before = int'(value[15:8]);
    control_port::recoveries(prior);
    sched.push_write(line, '1);
    wait_issued(1, tag, 2000, what);
    wait_returned(1, tag, 8000, what);
    mc_wait(40);
    control_port::expect_recoveries(prior, 1, {what, ", write"});
    control_port::expect_value(REG_FAILED_WRITE, {16'h0, 8'(failed_before + 1), tag}, 32'hFFFF, {what, ", write"});
    if (cfg_irq !== 1'b1) fail($sformatf("%s: cfg_irq low after a failed write", what));
    control_port::read(REG_ERROR, value);
    if (value != ((32'(1) << ERR_STATUS) | (32'(1) << ERR_WRITE_FAILED)))
      fail($sformatf("%s: ERROR is %h after the failed write", what, value));
    clear_failure_irq();
    dimm.line_status_errors.delete(line);
  endtask

  // Recovery clears the window: w0, w1 and a read, a link drop, then a second drop once the replayed w0
  // has gone out. The in-flight count must follow the replayed writes actually outstanding.
  task automatic case_window_clear();
    string what = "window cleared by recovery";
    logic [7:0] first_write;
    logic [7:0] second_write;
    logic [7:0] read_tag;
    logic [31:0] value;
    int prior;
    int syncs;
    int start;
    int held_seen;
    drain(20000, what);
    first_write = sched.next_write_tag;
    second_write = first_write + 8'd1;
    read_tag = sched.next_read_tag;
    dimm.hold_responses = 1;
    dimm.write_extra_delay = 400;
    control_port::recoveries(prior);
    syncs = model.syncs;
    sched.push_write(sched.pool_line(5200), '1);
    sched.push_write(sched.pool_line(5201), '1);
    sched.push_read(sched.pool_line(5202));
    start = mc_cycle;
    while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 2000) @(negedge mc_clk);
    mc_wait(20);
    drop_link_between_frames();
    wait_sync(syncs, 8000, what);

    // Second drop just after the replayed w0 frame
    start = mc_cycle;
    while (model.write_sends[first_write] < 2 && mc_cycle - start < 4000) @(negedge mc_clk);
    if (model.write_sends[first_write] < 2) fail($sformatf("%s: w0 never replayed", what));
    drop_link_between_frames();
    wait_sync(syncs + 1, 8000, what);
    expect_replayed_writes(0, {what, ", in RESYNC"});

    // Second replay, with the completions late
    start = mc_cycle;
    while ((model.write_sends[first_write] < 3 || model.write_sends[second_write] < 2) && mc_cycle - start < 4000)
      @(negedge mc_clk);
    mc_wait(30);
    if (model.replay_inflight_count() != 2)
      fail($sformatf("%s: %0d replayed writes in flight, expected both", what, model.replay_inflight_count()));
    expect_replayed_writes(model.replay_inflight_count(), {what, ", after the replay"});

    // Live reads: one of another line goes out, one of w0's line waits for w0
    sched.push_read(sched.pool_line(5203));
    sched.push_read(sched.pool_line(5200));
    held_seen = 0;
    start = mc_cycle;
    while (model.write_outstanding[first_write] && mc_cycle - start < 4000) begin
      control_port::read(REG_STATUS, value);
      if (value[3]) held_seen++;
      mc_wait(8);
    end
    if (held_seen == 0) fail($sformatf("%s: STATUS never showed the read of w0's line held", what));
    if (model.live_reads_after_sync == 0) fail($sformatf("%s: no live read went out with w0 in flight", what));
    dimm.write_extra_delay = 0;
    drain(4000, what);
    expect_replayed_writes(0, {what, ", at the end"});
    control_port::expect_recoveries(prior, 2, what);
    control_port::check_errors(32'(1) << ERR_TRAINED, 32'h0, what);
  endtask

  // The window releases on an error retirement: w0 lost once, timed out, and answered with an error
  // status after the replay. Its entry must leave, so a read of its line goes out.
  task automatic case_window_error_release();
    string what = "window released by an error retirement";
    logic [45:0] line;
    logic [7:0] tag;
    logic [7:0] read_tag;
    int prior;
    int syncs;
    drain(20000, what);
    set_timeout(128);
    line = sched.pool_line(5300);
    tag = sched.next_write_tag;
    read_tag = sched.next_read_tag;
    dimm.write_drops[tag] = 1;
    dimm.write_status_errors[tag] = 1;
    model.write_may_fail[tag] = 1;
    model.write_must_fail[tag] = 1;
    checks.irq_checked = 0;
    control_port::recoveries(prior);
    syncs = model.syncs;
    sched.push_write(line, '1);
    wait_sync(syncs, 4000, what);
    sched.push_read(line);
    wait_returned(1, tag, 4000, what);
    mc_wait(20);
    expect_replayed_writes(0, what);
    wait_returned(0, read_tag, 4000, what);
    mc_wait(20);
    control_port::expect_recoveries(prior, 1, what);
    control_port::expect_value(REG_FAILED_WRITE, 32'(tag), 32'hFF, what);
    control_port::read(REG_ERROR, prior);
    if (prior != ((32'(1) << ERR_TIMEOUT) | (32'(1) << ERR_STATUS) | (32'(1) << ERR_WRITE_FAILED)))
      fail($sformatf("%s: ERROR is %h", what, prior));
    clear_failure_irq();
    set_timeout(2048);
  endtask

  // Stale responses in RESYNC: a read's answer held over a link drop goes out after the link is up and
  // before the DIMM has the SYNC. It is discarded with no ERROR bit and no second recovery.
  task automatic case_stale_response();
    string what = "stale response in RESYNC";
    logic [7:0] tag;
    int prior;
    int syncs;
    int start;
    int sends;
    drain(20000, what);
    tag = sched.next_read_tag;
    dimm.hold_responses = 1;
    sched.push_read(sched.pool_line(5400));
    start = mc_cycle;
    while (model.read_sends[tag] == 0 && mc_cycle - start < 2000) @(negedge mc_clk);
    mc_wait(20);
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.stale_reads_on_sync = 1;
    drop_link_between_frames();
    wait_sync(syncs, 8000, what);
    wait_returned(0, tag, 4000, what);
    sends = model.read_sends[tag];
    if (dimm.stale_responses != 1) fail($sformatf("%s: the held answer did not go out before the SYNC", what));
    if (sends != 2) fail($sformatf("%s: read returned after %0d sends, expected its replay", what, sends));
    wait_normal(4000, what);
    mc_wait(40);
    control_port::expect_recoveries(prior, 1, what);
    control_port::check_errors(32'(1) << ERR_TRAINED, 32'h0, what);
  endtask

  // SYNC_ACK without its SYNC: twice the link drops after the DIMM has a SYNC and before its SYNC_ACK,
  // which then arrives in the next RESYNC. Only the SYNC_ACK with the current slot 0 counts.
  bit credits_polling = 0;
  int credits_max_commands = 0;
  int credits_max_writes = 0;

  task automatic credits_poller();
    logic [31:0] value;
    while (credits_polling) begin
      control_port::read(REG_CREDITS, value);
      if (int'(value[7:0]) > credits_max_commands) credits_max_commands = int'(value[7:0]);
      if (int'(value[15:8]) > credits_max_writes) credits_max_writes = int'(value[15:8]);
      mc_wait(4);
    end
  endtask

  task automatic case_sync_ack_echo();
    string what = "SYNC_ACK without its SYNC";
    logic [45:0] failing;
    logic [7:0] failing_tag;
    logic [7:0] good_tag;
    int prior;
    drain(20000, what);
    failing = sched.pool_line(5500);
    dimm.line_status_errors[failing] = 1;
    failing_tag = sched.next_read_tag;
    good_tag = failing_tag + 8'd1;
    model.read_may_fail[failing_tag] = 1;
    model.read_must_fail[failing_tag] = 1;
    checks.irq_checked = 0;
    control_port::recoveries(prior);
    dimm.drop_before_sync_ack = 2;
    dimm.stale_sync_acks = 0;
    credits_polling = 1;
    credits_max_commands = 0;
    credits_max_writes = 0;
    fork
      credits_poller();
    join_none
    sched.push_read(failing);
    sched.push_read(sched.pool_line(5501));
    wait_issued(0, good_tag, 2000, what);
    wait_returned(0, failing_tag, 20000, what);
    wait_returned(0, good_tag, 4000, what);
    credits_polling = 0;
    mc_wait(40);
    if (dimm.stale_sync_acks != 2) fail($sformatf("%s: %0d stale SYNC_ACK frames sent, expected 2", what,
                                                  dimm.stale_sync_acks));
    if (credits_max_commands > COMMAND_CREDITS || credits_max_writes > WRITE_CREDITS)
      fail($sformatf("%s: CREDITS reached %0d and %0d", what, credits_max_commands, credits_max_writes));
    control_port::expect_recoveries(prior, 3, what);
    control_port::expect_value(REG_CREDITS, 32'h0000_80FF, 32'hFF_FFFF, {what, ", CREDITS when idle"});
    control_port::read(REG_ERROR, prior);
    if (prior != ((32'(1) << ERR_STATUS) | (32'(1) << ERR_TRAINED) | (32'(1) << ERR_READ_FAILED)))
      fail($sformatf("%s: ERROR is %h", what, prior));
    clear_failure_irq();
    dimm.line_status_errors.delete(failing);
  endtask

  // Early timeout: a read times out twice while the DIMM holds its answer, from TIMEOUT at 1 up until the
  // replay reaches the DIMM before the second timeout. Once the tag comes round again on another line,
  // the held answer is released, and it must never be taken for the new read.
  task automatic case_early_timeout();
    string what = "early timeout";
    logic [7:0] tag;
    logic [31:0] value;
    int prior;
    bit held;
    drain(20000, what);
    held = 0;
    for (int period = 1; period <= 8 && !held; period++) begin
      set_timeout(period);
      tag = sched.next_read_tag;
      dimm.read_extra_delay[tag] = 1000000;
      model.read_may_fail[tag] = 1;
      model.read_must_fail[tag] = 1;
      checks.irq_checked = 0;
      control_port::recoveries(prior);
      sched.push_read(sched.pool_line(5600 + period));
      wait_issued(0, tag, 2000, what);
      wait_returned(0, tag, 8000, what);
      held = model.read_sends[tag] >= 2;
      if (held) begin
        $display("%s: replayed read reached the DIMM with TIMEOUT at %0d", what, period);
        control_port::write(REG_TIMEOUT, 32'd2048, 4'hF);
        timeout_period = 2048;

        // Round-robin order brings the tag back after 255 other reads
        for (int i = 0; i < 255; i++) sched.push_read(sched.pool_line(5700 + i));
        sched.push_read(sched.pool_line(5690));
        wait_issued(0, tag, 8000, what);
        dimm.release_read(tag);
      end
      drain(8000, what);
      mc_wait(20);
      dimm.read_extra_delay[tag] = 0;
      control_port::expect_recoveries(prior, 2, what);
      control_port::read(REG_ERROR, value);
      if (value != ((32'(1) << ERR_TIMEOUT) | (32'(1) << ERR_READ_FAILED)))
        fail($sformatf("%s: ERROR is %h", what, value));
      clear_failure_irq();
    end
    if (!held) fail($sformatf("%s: the replayed read never reached the DIMM before its second timeout", what));
    set_timeout(2048);
  endtask

  // Issue stall with a write: w0's completion is lost while later commands issue and complete, up to
  // the issue 512 ahead of w0. The port must stall there, and a replay must start with w0.
  task automatic case_issue_stall();
    string what = "issue stall behind a write";
    logic [7:0] tag;
    int held_index;
    int start;
    int prior;
    int syncs;
    drain(20000, what);
    tag = sched.next_write_tag;
    dimm.write_drops[tag] = 1;
    sched.push_write(sched.pool_line(5800), '1);
    wait_issued(1, tag, 2000, what);
    held_index = model.write_index[tag];
    sched.rate = 100;
    sched.read_percent = 70;
    start = mc_cycle;
    while (model.issued - held_index < 512 && mc_cycle - start < 5000) @(negedge mc_clk);
    if (model.issued - held_index != 512)
      fail($sformatf("%s: %0d issues after w0, expected 512", what, model.issued - held_index));
    start = mc_cycle;
    while (mc_cycle - start < 300) begin
      @(negedge mc_clk);
      if (sch_cmd_ready) begin
        fail($sformatf("%s: sch_cmd_ready high with the next issue 512 ahead of w0", what));
        break;
      end
    end
    if (model.issued - held_index != 512) fail($sformatf("%s: command taken 512 ahead of w0", what));
    if (!sched.presented) fail($sformatf("%s: scheduler had nothing waiting at the stall", what));

    // The replay must start with w0 and keep issue order
    control_port::recoveries(prior);
    syncs = model.syncs;
    dimm.send_nak();
    wait_sync(syncs, 8000, what);
    start = mc_cycle;
    while (model.replay_first_index < 0 && mc_cycle - start < 4000) @(negedge mc_clk);
    if (model.replay_first_index != held_index)
      fail($sformatf("%s: replay started with command %0d, not w0 (%0d)", what, model.replay_first_index, held_index));
    wait_normal(8000, what);
    drain(20000, what);
    control_port::expect_recoveries(prior, 1, what);
    control_port::check_errors(32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
  endtask

  // Timeout in the cycle of a replay send: w0 times out once and then waits in the replay for a write
  // credit, which a frame after the SYNC_ACK grants. A staircase on that delay settles where the send
  // meets the second timeout. A w0 that is sent must complete, and one retired with an error must never
  // reach tx_*.
  task automatic case_send_beats_timeout();
    string what = "timeout in the cycle of a replay send";
    logic [7:0] tag;
    int delay;
    int step;
    int prior;
    int syncs;
    int failures_before;
    bit replayed;
    bit failed;
    bit last_replayed;
    int replayed_count;
    int retired_count;
    drain(20000, what);
    set_timeout(64);
    delay = 230;
    step = 16;
    replayed_count = 0;
    retired_count = 0;
    for (int attempt = 0; attempt < 24; attempt++) begin
      tag = sched.next_write_tag;
      dimm.write_drops[tag] = 1;
      model.write_may_fail[tag] = 1;
      checks.irq_checked = 0;
      control_port::recoveries(prior);
      syncs = model.syncs;
      failures_before = model.write_failures;
      model.write_tx_seen[tag] = 0;
      sched.push_write(sched.pool_line(5900 + attempt), '1);
      wait_issued(1, tag, 2000, what);
      dimm.write_grant_delay = delay;
      wait_sync(syncs, 4000, what);
      wait_returned(1, tag, 4000, what);
      mc_wait(40);
      replayed = model.write_tx_seen[tag] >= 2;
      failed = model.write_failures != failures_before;
      if (replayed && failed)
        fail($sformatf("%s: write tag %0d replayed and also retired with an error (delay %0d)", what, tag, delay));
      if (!replayed && !failed) fail($sformatf("%s: write tag %0d completed without a replay", what, tag));
      wait_normal(8000, what);
      mc_wait(40);
      control_port::expect_recoveries(prior, replayed ? 1 : 2, what);
      control_port::check_errors(32'(1) << ERR_TIMEOUT, replayed ? 32'h0 : 32'(1) << ERR_WRITE_FAILED, what);
      clear_failure_irq();
      dimm.write_grant_delay = -1;
      if (replayed) replayed_count++;
      else retired_count++;
      if (attempt > 0 && replayed != last_replayed && step > 1) step = step / 2;
      last_replayed = replayed;
      delay = replayed ? delay + step : delay - step;
    end
    $display("%s: %0d attempts replayed, %0d retired, delay settled at %0d", what, replayed_count, retired_count, delay);
    if (replayed_count < 4 || retired_count < 4)
      fail($sformatf("%s: the grant delay never settled on the timeout (%0d replayed, %0d retired)", what,
                     replayed_count, retired_count));
    set_timeout(2048);
  endtask

  // Several tags time out together and are never answered. Each is handled alone, lowest tag first and
  // reads before writes, and every handling starts a recovery, so each tag is retired with an error
  // after its second timeout, in that order. Run from a fresh start, where the tags begin at 0.
  task automatic case_timeout_order();
    string what = "timeouts in tag order";
    int prior;
    int expected [$];
    drain(20000, what);
    if (sched.next_read_tag != 0 || sched.next_write_tag != 0) fail($sformatf("%s: tags do not start at 0", what));
    set_timeout(32);
    checks.irq_checked = 0;
    control_port::recoveries(prior);
    model.failure_order.delete();
    for (int i = 0; i < 4; i++) begin
      dimm.write_drops[i] = 1000;
      model.write_may_fail[i] = 1;
      model.write_must_fail[i] = 1;
      sched.push_write(sched.pool_line(4900 + i), '1);
    end
    for (int i = 0; i < 6; i++) begin
      dimm.read_drops[i] = 1000;
      model.read_may_fail[i] = 1;
      model.read_must_fail[i] = 1;
      sched.push_read(sched.pool_line(4910 + i));
      expected.push_back(i);
    end
    for (int i = 0; i < 4; i++) expected.push_back(256 + i);
    drain(20000, what);
    for (int i = 0; i < 6; i++) dimm.read_drops[i] = 0;
    for (int i = 0; i < 4; i++) dimm.write_drops[i] = 0;
    if (model.failure_order != expected) begin
      string order = "";
      foreach (model.failure_order[i])
        order = {order, $sformatf(" %s%0d", model.failure_order[i] >= 256 ? "w" : "r", model.failure_order[i] % 256)};
      fail($sformatf("%s: tags retired with errors in the order%s", what, order));
    end
    wait_normal(4000, what);
    mc_wait(20);
    control_port::expect_recoveries(prior, 20, what);
    control_port::read(REG_ERROR, prior);
    if (prior != ((32'(1) << ERR_TIMEOUT) | (32'(1) << ERR_READ_FAILED) | (32'(1) << ERR_WRITE_FAILED)))
      fail($sformatf("%s: ERROR is %h", what, prior));
    clear_failure_irq();
    set_timeout(2048);
  endtask

  // A response in the receive pipeline beats its tag's timeout. After a primer read's timeout the
  // replay sends w_b and r_a in one frame, r_a is answered late by a delay that a staircase settles onto
  // its second timeout, and w_b is dropped again. Either r_a returns and w_b times out, or r_a times out
  // first, and both return after one more recovery.
  task automatic case_response_beats_timeout();
    string what = "response against its timeout";
    logic [7:0] primer;
    logic [7:0] late;
    logic [7:0] dropped;
    int delay;
    int step;
    int prior;
    int start;
    bit answered;
    bit last_answered;
    int answered_count;
    int struck_count;
    drain(20000, what);
    set_timeout(48);
    delay = 60;
    step = 16;
    answered_count = 0;
    struck_count = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      // The two reads must not wrap, so that the primer is the lower
      if (sched.next_read_tag == 8'd255) begin
        sched.push_read(sched.pool_line(6100));
        drain(4000, what);
      end
      primer = sched.next_read_tag;
      late = primer + 8'd1;
      dropped = sched.next_write_tag;
      dimm.read_drops[primer] = 1;
      dimm.read_drops[late] = 1;
      dimm.write_drops[dropped] = 2;
      control_port::recoveries(prior);
      sched.push_read(sched.pool_line(6000 + 3 * attempt));
      sched.push_write(sched.pool_line(6001 + 3 * attempt), '1);
      sched.push_read(sched.pool_line(6002 + 3 * attempt));
      wait_issued(0, late, 2000, what);

      // The replay after the primer's timeout carries r_a with its late answer
      start = mc_cycle;
      while (model.read_sends[late] < 2 && mc_cycle - start < 4000) begin
        if (model.read_sends[late] == 1 && dimm.read_drops[late] == 0) dimm.read_extra_delay[late] = delay;
        @(negedge mc_clk);
      end
      mc_wait(8);
      dimm.read_extra_delay[late] = 0;
      start = mc_cycle;
      while ((model.read_outstanding[late] || model.write_outstanding[dropped]) && mc_cycle - start < 3000)
        @(negedge mc_clk);
      if (model.read_outstanding[late] || model.write_outstanding[dropped])
        fail($sformatf("%s: read tag %0d and write tag %0d not both returned (delay %0d)", what, late, dropped, delay));
      answered = model.read_sends[late] == 2;
      drain(4000, what);
      wait_normal(4000, what);
      mc_wait(20);
      control_port::expect_recoveries(prior, 2, what);
      control_port::check_errors(32'(1) << ERR_TIMEOUT, 32'h0, what);
      if (answered) answered_count++;
      else struck_count++;
      if (attempt > 0 && answered != last_answered && step > 1) step = step / 2;
      last_answered = answered;
      delay = answered ? delay + step : delay - step;
      if (delay < 0) delay = 0;
    end
    $display("%s: %0d answered in time, %0d timed out, delay settled at %0d", what, answered_count, struck_count, delay);
    if (answered_count < 3 || struck_count < 3)
      fail($sformatf("%s: the delay never settled on the timeout (%0d answered, %0d timed out)", what,
                     answered_count, struck_count));
    set_timeout(2048);
  endtask

  task automatic test_model_cases();
    bring_up();
    case_timeout_order();
    random_traffic(40, 50, 300);
    case_scheduler_rule();
    case_retry_limit();
    case_window_clear();
    case_window_error_release();
    case_stale_response();
    case_sync_ack_echo();
    case_early_timeout();
    case_issue_stall();
    case_send_beats_timeout();
    case_response_beats_timeout();
    random_traffic(40, 50, 500);
    drain(20000, "model cases end");
  endtask

  // Top level sequence
  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", mc_period)) ;
    if ($test$plusargs("trace")) trace = 1;
    random_state = 64'h5EED_0000_0000_0001 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(random32());
    tx_offset = random_below(1280) / 1000.0;
    rx_offset = random_below(1280) / 1000.0;
    noc_offset = random_below(1000) / 1000.0;
    if (test_name == "fifo_resets") tx_period = 2.56;
    if (test_name == "model_cases") watchdog_ns = 200000.0;
    if (test_name == "persistent") watchdog_ns = 250000.0;
    if (test_name == "errors") watchdog_ns = 200000.0;
    dimm.tx_period = tx_period;
    sched.seed(seed);
    clocks_ready = 1;
    self_test();
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "window": test_window();
      "registers": test_registers();
      "persistent": test_persistent();
      "sequence_window": test_sequence_window();
      "long_trip": test_long_trip();
      "replay_errors": test_replay_errors();
      "resets": test_resets();
      "reset_offsets": test_reset_offsets();
      "fifo_resets": test_fifo_resets();
      "model_cases": test_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // A run stops once it has failed often enough
  initial begin
    wait (distinct_failures >= failure_limit);
    finish_run();
  end

  // Watchdog
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

endmodule
