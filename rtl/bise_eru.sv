// Bise-ERU, link error recovery unit of one transactional-DIMM channel
module bise_eru
  import bise_eru_pkg::*;
#(
  parameter int MATCH_WINDOW_DEPTH = 16
) (
  // Clocks, resets and test
  input  logic          mc_clk,
  input  logic          cfg_clk,
  input  logic          phy_tx_clk,
  input  logic          phy_rx_clk,
  input  logic          noc_clk,
  input  logic          scan_clk,
  input  logic          rst_mc_n,
  input  logic          rst_cfg_n,
  input  logic          rst_phy_tx_n,
  input  logic          rst_phy_rx_n,
  input  logic          rst_noc_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Scheduler
  input  logic          sch_cmd_valid,
  output logic          sch_cmd_ready,
  input  logic [63:0]   sch_cmd,
  input  logic          sch_wr_valid,
  output logic          sch_wr_ready,
  input  logic [511:0]  sch_wr_data,
  input  logic [63:0]   sch_wr_mask,
  output logic          sch_rd_valid,
  output logic [7:0]    sch_rd_tag,
  output logic [511:0]  sch_rd_data,
  output logic          sch_rd_error,
  output logic          sch_wr_done_valid,
  output logic [7:0]    sch_wr_done_tag,

  // PHY
  output logic [255:0]  tx_data,
  output logic          tx_valid,
  output logic          tx_start,
  output logic          tx_retrain,
  input  logic [255:0]  rx_data,
  input  logic          rx_valid,
  input  logic          rx_start,
  input  logic          rx_trained,

  // Control
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          cfg_irq,

  // Pass-through
  input  logic [575:0]  pass_in,
  output logic [575:0]  pass_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clock roots
  logic mc_clock;
  logic cfg_clock;
  logic phy_tx_clock;
  logic phy_rx_clock;
  logic noc_clock;

  clock_mux u_mc_clock_mux (
    .functional_clock (mc_clk),
    .scan_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (mc_clock)
  );

  clock_mux u_cfg_clock_mux (
    .functional_clock (cfg_clk),
    .scan_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (cfg_clock)
  );

  clock_mux u_phy_tx_clock_mux (
    .functional_clock (phy_tx_clk),
    .scan_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (phy_tx_clock)
  );

  clock_mux u_phy_rx_clock_mux (
    .functional_clock (phy_rx_clk),
    .scan_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (phy_rx_clock)
  );

  clock_mux u_noc_clock_mux (
    .functional_clock (noc_clk),
    .scan_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (noc_clock)
  );

  // Domain resets
  logic mc_reset;
  logic cfg_reset;
  logic phy_tx_reset;
  logic phy_rx_reset;
  logic noc_reset;

  sync_reset u_mc_reset (
    .clock      (mc_clock),
    .reset_n_in (rst_mc_n),
    .reset      (mc_reset)
  );

  sync_reset u_cfg_reset (
    .clock      (cfg_clock),
    .reset_n_in (rst_cfg_n),
    .reset      (cfg_reset)
  );

  sync_reset u_phy_tx_reset (
    .clock      (phy_tx_clock),
    .reset_n_in (rst_phy_tx_n),
    .reset      (phy_tx_reset)
  );

  sync_reset u_phy_rx_reset (
    .clock      (phy_rx_clock),
    .reset_n_in (rst_phy_rx_n),
    .reset      (phy_rx_reset)
  );

  sync_reset u_noc_reset (
    .clock      (noc_clock),
    .reset_n_in (rst_noc_n),
    .reset      (noc_reset)
  );

  // Sequencer
  link_state_t link_state;
  logic        normal_next;
  logic        cause_pending;
  logic        sync_request;
  logic [7:0]  sync_number;
  logic        framer_busy;
  logic        replay_queued;
  logic        replay_active;
  logic        replay_done;
  logic        count_enable;
  logic        tx_flush;
  logic        rx_flush;
  logic        retrain_request;
  logic        window_clear;
  logic        trained;
  logic        trained_rx;

  // Framer and log
  logic                      stage_read;
  logic [ADDRESS_WIDTH-1:0]  stage_address;
  logic                      read_hold;
  logic                      window_push;
  logic [ADDRESS_WIDTH-1:0]  window_push_address;
  logic [TAG_WIDTH-1:0]      window_push_tag;
  logic                      log_valid;
  command_body_t             log_command;
  logic [DATA_WIDTH-1:0]     log_data;
  logic [MASK_WIDTH-1:0]     log_mask;
  logic                      issue_allowed;
  logic                      data_read;
  logic [TAG_WIDTH-1:0]      data_read_tag;
  logic [DATA_WIDTH-1:0]     data_read_data;
  logic [MASK_WIDTH-1:0]     mask_read_data;
  logic [2:0]                sent_read;
  logic [2:0][TAG_WIDTH-1:0] sent_read_tag;
  logic                      sent_write;
  logic [TAG_WIDTH-1:0]      sent_write_tag;
  logic                      replay_valid;
  logic                      replay_ready;
  command_body_t             replay_command;
  logic                      replay_expiring;
  logic [1:0]                take_commands;
  logic                      take_write;
  logic [CREDIT_WIDTH-1:0]   command_credits;
  logic [CREDIT_WIDTH-1:0]   write_credits;

  // Replay walk
  logic [1:0]                replay_read;
  logic [1:0][TAG_WIDTH-1:0] replay_read_tag;
  log_word_t [1:0]           replay_read_word;
  logic [1:0][TAG_WIDTH-1:0] walk_tag;
  logic [1:0]                walk_valid;
  logic [1:0][TAG_WIDTH-1:0] walk_start;
  logic [1:0][8:0]           walk_length;

  // Checker
  logic [TAG_WIDTH-1:0]      check_read_tag;
  logic                      check_read_valid;
  logic                      check_read_retry;
  logic [1:0][TAG_WIDTH-1:0] check_write_tag;
  logic [1:0]                check_write_valid;
  logic [1:0]                check_write_retry;
  logic                      check_write_pair;
  logic [1:0]                check_write_behind;
  logic                      commit_read_retire;
  logic                      commit_read_retry;
  logic [TAG_WIDTH-1:0]      commit_read_tag;
  logic [1:0]                commit_write_retire;
  logic [1:0]                commit_write_retry;
  logic [1:0][TAG_WIDTH-1:0] commit_write_tag;
  logic                      expire_valid;
  logic                      expire_write;
  logic [TAG_WIDTH-1:0]      expire_tag;
  logic                      expire_allowed;
  logic                      expire_act;
  logic                      expire_fail;
  logic                      timeout_event;
  logic                      credit_load;
  logic                      credit_give;
  logic [CREDIT_WIDTH-1:0]   given_commands;
  logic [CREDIT_WIDTH-1:0]   given_writes;
  logic                      sync_ack;
  logic [ERROR_COUNT-1:0]    checker_event;
  logic                      checker_cause;
  logic                      write_failed;

  // Link FIFOs
  logic                  tx_fifo_write_valid;
  logic [BEAT_WIDTH-1:0] tx_fifo_write_data;
  logic                  tx_fifo_write_start;
  logic                  tx_fifo_write_clear;
  logic                  tx_fifo_peer_reset;
  logic [6:0]            tx_fifo_write_free;
  logic [6:0]            tx_fifo_write_position;
  logic [6:0]            tx_fifo_write_read_position;
  logic                  tx_fifo_read_valid;
  logic                  tx_fifo_read_ready;
  logic [BEAT_WIDTH-1:0] tx_fifo_read_data;
  logic                  tx_fifo_read_start;
  logic [6:0]            tx_fifo_read_count;
  logic                  tx_fifo_read_clear;
  logic                  rx_fifo_write_valid;
  logic                  rx_fifo_write_ready;
  logic [BEAT_WIDTH-1:0] rx_fifo_write_data;
  logic                  rx_fifo_write_start;
  logic                  rx_fifo_read_valid;
  logic                  rx_fifo_read_ready;
  logic [BEAT_WIDTH-1:0] rx_fifo_read_data;
  logic                  rx_fifo_read_start;
  logic                  rx_fifo_read_clear;
  logic                  rx_fifo_peer_reset;

  // Control registers
  logic                   retrain_pulse;
  logic [15:0]            timeout_period;
  logic                   reads_held;
  logic [ERROR_COUNT-1:0] error_events;
  logic                   recovery_event;
  logic                   write_failed_event;
  logic [TAG_WIDTH-1:0]   write_failed_tag;
  logic [7:0]             replay_writes_in_flight;
  logic                   inject_tx_toggle;
  logic                   inject_rx_toggle;
  logic                   inject_reset;
  logic                   inject_tx_pending;
  logic                   inject_rx_pending;

  tx_framer u_tx_framer (
    .clock               (mc_clock),
    .reset               (mc_reset),
    .scan_en             (scan_en),
    .sch_cmd_valid       (sch_cmd_valid),
    .sch_cmd_ready       (sch_cmd_ready),
    .sch_cmd             (sch_cmd),
    .sch_wr_valid        (sch_wr_valid),
    .sch_wr_ready        (sch_wr_ready),
    .sch_wr_data         (sch_wr_data),
    .sch_wr_mask         (sch_wr_mask),
    .link_state          (link_state),
    .normal_next         (normal_next),
    .sync_request        (sync_request),
    .sync_number         (sync_number),
    .busy                (framer_busy),
    .replay_queued       (replay_queued),
    .stage_read          (stage_read),
    .stage_address       (stage_address),
    .read_hold           (read_hold),
    .window_push         (window_push),
    .window_push_address (window_push_address),
    .window_push_tag     (window_push_tag),
    .log_valid           (log_valid),
    .log_command         (log_command),
    .log_data            (log_data),
    .log_mask            (log_mask),
    .issue_allowed       (issue_allowed),
    .data_read           (data_read),
    .data_read_tag       (data_read_tag),
    .data_read_data      (data_read_data),
    .mask_read_data      (mask_read_data),
    .sent_read           (sent_read),
    .sent_read_tag       (sent_read_tag),
    .sent_write          (sent_write),
    .sent_write_tag      (sent_write_tag),
    .expire_act          (expire_act),
    .expire_fail         (expire_fail),
    .expire_write        (expire_write),
    .expire_tag          (expire_tag),
    .replay_valid        (replay_valid),
    .replay_ready        (replay_ready),
    .replay_command      (replay_command),
    .replay_expiring     (replay_expiring),
    .command_credits     (command_credits),
    .write_credits       (write_credits),
    .take_commands       (take_commands),
    .take_write          (take_write),
    .inject_toggle       (inject_tx_toggle),
    .inject_reset        (inject_reset),
    .inject_pending      (inject_tx_pending),
    .fifo_write_valid    (tx_fifo_write_valid),
    .fifo_write_data     (tx_fifo_write_data),
    .fifo_write_start    (tx_fifo_write_start),
    .fifo_write_clear    (tx_fifo_write_clear),
    .fifo_write_free     (tx_fifo_write_free),
    .fifo_write_position (tx_fifo_write_position),
    .fifo_read_position  (tx_fifo_write_read_position)
  );

  command_log u_command_log (
    .clock               (mc_clock),
    .reset               (mc_reset),
    .log_valid           (log_valid),
    .log_command         (log_command),
    .log_data            (log_data),
    .log_mask            (log_mask),
    .issue_allowed       (issue_allowed),
    .data_read           (data_read),
    .data_read_tag       (data_read_tag),
    .data_read_data      (data_read_data),
    .mask_read_data      (mask_read_data),
    .sent_read           (sent_read),
    .sent_read_tag       (sent_read_tag),
    .sent_write          (sent_write),
    .sent_write_tag      (sent_write_tag),
    .replay_read         (replay_read),
    .replay_read_tag     (replay_read_tag),
    .replay_read_word    (replay_read_word),
    .walk_tag            (walk_tag),
    .walk_valid          (walk_valid),
    .walk_start          (walk_start),
    .walk_length         (walk_length),
    .check_read_tag      (check_read_tag),
    .check_read_valid    (check_read_valid),
    .check_read_retry    (check_read_retry),
    .check_write_tag     (check_write_tag),
    .check_write_valid   (check_write_valid),
    .check_write_retry   (check_write_retry),
    .check_write_pair    (check_write_pair),
    .check_write_behind  (check_write_behind),
    .commit_read_retire  (commit_read_retire),
    .commit_read_retry   (commit_read_retry),
    .commit_read_tag     (commit_read_tag),
    .commit_write_retire (commit_write_retire),
    .commit_write_retry  (commit_write_retry),
    .commit_write_tag    (commit_write_tag),
    .count_enable        (count_enable),
    .timeout_period      (timeout_period),
    .expire_valid        (expire_valid),
    .expire_write        (expire_write),
    .expire_tag          (expire_tag),
    .expire_allowed      (expire_allowed),
    .expire_act          (expire_act),
    .expire_fail         (expire_fail),
    .timeout_event       (timeout_event)
  );

  credit_counter u_credit_counter (
    .clock           (mc_clock),
    .reset           (mc_reset),
    .clear           (window_clear),
    .load            (credit_load),
    .give            (credit_give),
    .given_commands  (given_commands),
    .given_writes    (given_writes),
    .take_commands   (take_commands),
    .take_write      (take_write),
    .command_credits (command_credits),
    .write_credits   (write_credits)
  );

  rx_checker u_rx_checker (
    .clock               (mc_clock),
    .reset               (mc_reset),
    .scan_en             (scan_en),
    .fifo_read_valid     (rx_fifo_read_valid),
    .fifo_read_ready     (rx_fifo_read_ready),
    .fifo_read_data      (rx_fifo_read_data),
    .fifo_read_start     (rx_fifo_read_start),
    .fifo_read_clear     (rx_fifo_read_clear),
    .link_state          (link_state),
    .cause_pending       (cause_pending),
    .sync_number         (sync_number),
    .sync_ack            (sync_ack),
    .error_event         (checker_event),
    .cause               (checker_cause),
    .check_read_tag      (check_read_tag),
    .check_read_valid    (check_read_valid),
    .check_read_retry    (check_read_retry),
    .check_write_tag     (check_write_tag),
    .check_write_valid   (check_write_valid),
    .check_write_retry   (check_write_retry),
    .check_write_pair    (check_write_pair),
    .check_write_behind  (check_write_behind),
    .commit_read_retire  (commit_read_retire),
    .commit_read_retry   (commit_read_retry),
    .commit_read_tag     (commit_read_tag),
    .commit_write_retire (commit_write_retire),
    .commit_write_retry  (commit_write_retry),
    .commit_write_tag    (commit_write_tag),
    .expire_valid        (expire_valid),
    .expire_write        (expire_write),
    .expire_tag          (expire_tag),
    .expire_allowed      (expire_allowed),
    .expire_act          (expire_act),
    .expire_fail         (expire_fail),
    .credit_load         (credit_load),
    .credit_give         (credit_give),
    .given_commands      (given_commands),
    .given_writes        (given_writes),
    .sch_rd_valid        (sch_rd_valid),
    .sch_rd_tag          (sch_rd_tag),
    .sch_rd_data         (sch_rd_data),
    .sch_rd_error        (sch_rd_error),
    .sch_wr_done_valid   (sch_wr_done_valid),
    .sch_wr_done_tag     (sch_wr_done_tag),
    .write_failed        (write_failed),
    .inject_toggle       (inject_rx_toggle),
    .inject_reset        (inject_reset),
    .inject_pending      (inject_rx_pending)
  );

  recovery_sequencer u_recovery_sequencer (
    .clock              (mc_clock),
    .reset              (mc_reset),
    .trained            (trained),
    .retrain_command    (retrain_pulse),
    .tx_peer_reset      (tx_fifo_peer_reset),
    .rx_peer_reset      (rx_fifo_peer_reset),
    .tx_clear           (tx_fifo_write_clear),
    .rx_clear           (rx_fifo_read_clear),
    .tx_free            (tx_fifo_write_free),
    .framer_busy        (framer_busy),
    .checker_event      (checker_event),
    .checker_cause      (checker_cause),
    .sync_ack           (sync_ack),
    .timeout_event      (timeout_event),
    .write_failed       (write_failed),
    .write_done_tag     (sch_wr_done_tag),
    .replay_done        (replay_done),
    .replay_queued      (replay_queued),
    .link_state         (link_state),
    .normal_next        (normal_next),
    .cause_pending      (cause_pending),
    .count_enable       (count_enable),
    .sync_request       (sync_request),
    .sync_number        (sync_number),
    .replay_active      (replay_active),
    .window_clear       (window_clear),
    .tx_flush           (tx_flush),
    .rx_flush           (rx_flush),
    .retrain_request    (retrain_request),
    .error_events       (error_events),
    .recovery_event     (recovery_event),
    .write_failed_event (write_failed_event),
    .write_failed_tag   (write_failed_tag)
  );

  replay_engine u_replay_engine (
    .clock            (mc_clock),
    .reset            (mc_reset),
    .scan_en          (scan_en),
    .active           (replay_active),
    .done             (replay_done),
    .replay_read      (replay_read),
    .replay_read_tag  (replay_read_tag),
    .replay_read_word (replay_read_word),
    .walk_tag         (walk_tag),
    .walk_valid       (walk_valid),
    .walk_start       (walk_start),
    .walk_length      (walk_length),
    .expire_write     (expire_write),
    .expire_tag       (expire_tag),
    .replay_valid     (replay_valid),
    .replay_ready     (replay_ready),
    .replay_command   (replay_command),
    .replay_expiring  (replay_expiring)
  );

  match_window #(
    .DEPTH (MATCH_WINDOW_DEPTH)
  ) u_match_window (
    .clock            (mc_clock),
    .reset            (mc_reset),
    .scan_en          (scan_en),
    .clear            (window_clear),
    .push             (window_push),
    .push_address     (window_push_address),
    .push_tag         (window_push_tag),
    .done_valid       (sch_wr_done_valid),
    .done_tag         (sch_wr_done_tag),
    .stage_read       (stage_read),
    .stage_address    (stage_address),
    .read_hold        (read_hold),
    .reads_held       (reads_held),
    .writes_in_flight (replay_writes_in_flight)
  );

  // Transmit path
  link_fifo u_tx_fifo (
    .write_clock         (mc_clock),
    .write_reset         (mc_reset),
    .write_flush         (tx_flush),
    .write_clear         (tx_fifo_write_clear),
    .write_peer_reset    (tx_fifo_peer_reset),
    .write_valid         (tx_fifo_write_valid),
    .write_ready         (),
    .write_data          (tx_fifo_write_data),
    .write_start         (tx_fifo_write_start),
    .write_free          (tx_fifo_write_free),
    .write_position      (tx_fifo_write_position),
    .write_read_position (tx_fifo_write_read_position),
    .read_clock          (phy_tx_clock),
    .read_reset          (phy_tx_reset),
    .read_flush          (1'b0),
    .read_clear          (tx_fifo_read_clear),
    .read_peer_reset     (),
    .read_valid          (tx_fifo_read_valid),
    .read_ready          (tx_fifo_read_ready),
    .read_data           (tx_fifo_read_data),
    .read_start          (tx_fifo_read_start),
    .read_count          (tx_fifo_read_count),
    .scan_en             (scan_en)
  );

  phy_tx_port u_phy_tx_port (
    .clock           (phy_tx_clock),
    .reset           (phy_tx_reset),
    .fifo_valid      (tx_fifo_read_valid),
    .fifo_ready      (tx_fifo_read_ready),
    .fifo_data       (tx_fifo_read_data),
    .fifo_start      (tx_fifo_read_start),
    .fifo_count      (tx_fifo_read_count),
    .fifo_clear      (tx_fifo_read_clear),
    .retrain_request (retrain_request),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_start        (tx_start),
    .tx_retrain      (tx_retrain)
  );

  // Receive path
  phy_rx_port u_phy_rx_port (
    .clock      (phy_rx_clock),
    .reset      (phy_rx_reset),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_start   (rx_start),
    .rx_trained (rx_trained),
    .fifo_valid (rx_fifo_write_valid),
    .fifo_ready (rx_fifo_write_ready),
    .fifo_data  (rx_fifo_write_data),
    .fifo_start (rx_fifo_write_start),
    .trained    (trained_rx)
  );

  link_fifo u_rx_fifo (
    .write_clock         (phy_rx_clock),
    .write_reset         (phy_rx_reset),
    .write_flush         (1'b0),
    .write_clear         (),
    .write_peer_reset    (),
    .write_valid         (rx_fifo_write_valid),
    .write_ready         (rx_fifo_write_ready),
    .write_data          (rx_fifo_write_data),
    .write_start         (rx_fifo_write_start),
    .write_free          (),
    .write_position      (),
    .write_read_position (),
    .read_clock          (mc_clock),
    .read_reset          (mc_reset),
    .read_flush          (rx_flush),
    .read_clear          (rx_fifo_read_clear),
    .read_peer_reset     (rx_fifo_peer_reset),
    .read_valid          (rx_fifo_read_valid),
    .read_ready          (rx_fifo_read_ready),
    .read_data           (rx_fifo_read_data),
    .read_start          (rx_fifo_read_start),
    .read_count          (),
    .scan_en             (scan_en)
  );

  sync_bit u_trained_sync (
    .clock    (mc_clock),
    .data_in  (trained_rx),
    .data_out (trained)
  );

  // Control registers in cfg_clk, a divided copy of mc_clk
  csr_axi #(
    .MATCH_WINDOW_DEPTH (MATCH_WINDOW_DEPTH)
  ) u_csr_axi (
    .clock                   (cfg_clock),
    .reset                   (cfg_reset),
    .mc_reset                (mc_reset),
    .axi_awvalid             (axi_awvalid),
    .axi_awready             (axi_awready),
    .axi_awaddr              (axi_awaddr),
    .axi_wvalid              (axi_wvalid),
    .axi_wready              (axi_wready),
    .axi_wdata               (axi_wdata),
    .axi_wstrb               (axi_wstrb),
    .axi_bvalid              (axi_bvalid),
    .axi_bready              (axi_bready),
    .axi_bresp               (axi_bresp),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_araddr              (axi_araddr),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .cfg_irq                 (cfg_irq),
    .retrain_pulse           (retrain_pulse),
    .inject_tx_toggle        (inject_tx_toggle),
    .inject_rx_toggle        (inject_rx_toggle),
    .inject_reset            (inject_reset),
    .timeout_period          (timeout_period),
    .link_state              (link_state),
    .reads_held              (reads_held),
    .inject_tx_pending       (inject_tx_pending),
    .inject_rx_pending       (inject_rx_pending),
    .error_events            (error_events),
    .recovery_event          (recovery_event),
    .write_failed_event      (write_failed_event),
    .write_failed_tag        (write_failed_tag),
    .command_credits         (command_credits),
    .write_credits           (write_credits),
    .replay_writes_in_flight (replay_writes_in_flight)
  );

  // Neighbouring channel's read-return bus
  pass_through u_pass_through (
    .clock    (noc_clock),
    .reset    (noc_reset),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

endmodule
