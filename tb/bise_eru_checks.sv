// Port checks: transmit frames, returns, resets, interrupt and pass-through
module bise_eru_checks (
  input logic         mc_clk,
  input logic         cfg_clk,
  input logic         phy_tx_clk,
  input logic         noc_clk,
  input logic         rst_mc_n,
  input logic         rst_cfg_n,
  input logic         rst_phy_tx_n,
  input logic         rst_phy_rx_n,
  input logic         rst_noc_n,
  input logic         sch_cmd_ready,
  input logic         sch_wr_ready,
  input logic         sch_rd_valid,
  input logic [7:0]   sch_rd_tag,
  input logic [511:0] sch_rd_data,
  input logic         sch_rd_error,
  input logic         sch_wr_done_valid,
  input logic [7:0]   sch_wr_done_tag,
  input logic [255:0] tx_data,
  input logic         tx_valid,
  input logic         tx_start,
  input logic         tx_retrain,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [7:0]   axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [31:0]  axi_wdata,
  input logic [3:0]   axi_wstrb,
  input logic         axi_arready,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [31:0]  axi_rdata,
  input logic         cfg_irq,
  output logic [575:0] pass_in,
  input logic [575:0] pass_out
);
  import bise_eru_tb_pkg::*;

  // Enabled once every reset has acted
  bit enabled = 0;

  // Cycles of each reset since it was asserted or released
  int mc_reset_edges = 0;
  int mc_release_edges = 100;
  int tx_reset_edges = 0;
  int tx_release_edges = 100;
  int cfg_reset_edges = 0;
  int noc_reset_edges = 0;
  int noc_release_edges = 100;

  always @(posedge mc_clk) begin
    if (!rst_mc_n) begin
      mc_reset_edges++;
      mc_release_edges = 0;
    end else begin
      mc_reset_edges = 0;
      mc_release_edges++;
    end
  end

  always @(posedge phy_tx_clk) begin
    if (!rst_phy_tx_n) begin
      tx_reset_edges++;
      tx_release_edges = 0;
    end else begin
      tx_reset_edges = 0;
      tx_release_edges++;
    end
  end

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n) cfg_reset_edges++;
    else cfg_reset_edges = 0;
  end

  always @(posedge noc_clk) begin
    if (!rst_noc_n) begin
      noc_reset_edges++;
      noc_release_edges = 0;
    end else begin
      noc_reset_edges = 0;
      noc_release_edges++;
    end
  end

  // Scheduler returns and readies
  int syncs_at_mc_release = 0;
  bit link_up_since_reset = 1;
  int retrain_high_samples = 0;
  int ready_in_reset = 0;

  always @(negedge mc_clk) begin
    if (enabled) begin
      if (mc_reset_edges >= 3 || (!rst_mc_n && mc_reset_edges >= 3)) begin
        if (sch_cmd_ready || sch_wr_ready) fail("scheduler ready high during rst_mc_n");
        if (sch_rd_valid || sch_wr_done_valid) fail("scheduler return during rst_mc_n");
      end else if (rst_mc_n) begin
        if (sch_rd_valid) bise_eru_tb.model.read_return(sch_rd_tag, sch_rd_data, sch_rd_error, bise_eru_tb.mc_cycle);
        if (sch_wr_done_valid) bise_eru_tb.model.write_return(sch_wr_done_tag, bise_eru_tb.mc_cycle);
      end
      if (!rst_mc_n) link_up_since_reset = 0;
      if (!link_up_since_reset && rst_mc_n && bise_eru_tb.model.syncs > syncs_at_mc_release) link_up_since_reset = 1;
      if (!link_up_since_reset && rst_mc_n && sch_cmd_ready)
        fail("sch_cmd_ready high after rst_mc_n before the link came up");
      retrain_high_samples = tx_retrain ? retrain_high_samples + 1 : 0;
      if (retrain_high_samples > 4 && sch_cmd_ready) fail("sch_cmd_ready high while tx_retrain is asserted");
    end
    if (!rst_mc_n) begin
      syncs_at_mc_release = bise_eru_tb.model.syncs;
      sync_number = 0;
    end
  end

  // Readies come from registers, so they never follow an input between clock edges
  logic cmd_ready_sampled = 0;
  logic wr_ready_sampled = 0;
  logic [2:0] axi_ready_sampled = '0;

  always @(negedge mc_clk) begin
    cmd_ready_sampled = sch_cmd_ready;
    wr_ready_sampled = sch_wr_ready;
    if (cfg_clk) axi_ready_sampled = {axi_awready, axi_wready, axi_arready};
  end

  always @(posedge mc_clk) begin
    if (enabled && (sch_cmd_ready !== cmd_ready_sampled || sch_wr_ready !== wr_ready_sampled))
      fail("a scheduler ready changed between mc_clk edges");
  end

  always @(posedge cfg_clk) begin
    if (enabled && {axi_awready, axi_wready, axi_arready} !== axi_ready_sampled)
      fail("an AXI ready changed between cfg_clk edges");
  end

  // Transmit frames
  frame_t tx_frame = '0;
  int     tx_beat = 0;
  int     tx_first_cycle = 0;
  int     tx_expect = -1;
  int     tx_frames = 0;
  bit     tx_relaxed = 0;
  bit     record_tx = 0;
  int     tx_first [$];
  int     tx_last [$];
  int     tx_sync_frames = 0;
  int     sync_number = 0;
  int     tx_retrain_rises = 0;
  int     tx_retrain_rise_mc = 0;
  bit     tx_retrain_seen = 0;

  // READ and WRITE frames whose CRC has bit 0 inverted by INJECT_TX
  int tx_injected = 0;
  int tx_injected_mc = -1;

  function automatic void check_tx_frame(input frame_t frame, input int first, input int last);
    logic [3:0] kind;
    logic [63:0] slot;
    logic [31:0] crc;
    bit empty;
    kind = frame_type(frame);
    tx_frames++;
    if (trace) $display("%0t tx type %0d seq %0d slots %h %h %h", $time, kind, frame_sequence(frame),
                        frame_slot(frame, 0), frame_slot(frame, 1), frame_slot(frame, 2));
    crc = frame_crc(frame);
    if (frame[767:736] == (crc ^ 32'h1) && kind inside {TYPE_READ, TYPE_WRITE}) begin
      tx_injected++;
      tx_injected_mc = bise_eru_tb.mc_cycle;
      if (trace) $display("%0t tx frame %0d carries an injected CRC", $time, tx_frames);
      bise_eru_tb.model.tx_frame_injected(tx_frames);
    end else if (frame[767:736] != crc) begin
      fail($sformatf("tx frame %0d has a bad CRC", tx_frames));
      return;
    end
    if (^frame[31:0] != 1'b0) fail($sformatf("tx frame %0d has bad header parity", tx_frames));
    if (frame[30:12] != 0) fail($sformatf("tx frame %0d has nonzero credit or reserved bits", tx_frames));
    if (!(kind inside {TYPE_READ, TYPE_WRITE, TYPE_SYNC})) begin
      fail($sformatf("tx frame %0d has type %0d", tx_frames, kind));
      return;
    end

    // Sequence numbers
    if (kind == TYPE_SYNC) begin
      if (frame_sequence(frame) != 0) fail("tx SYNC frame with a nonzero sequence number");
      tx_expect = 1;
      tx_sync_frames++;
      if (frame[735:40] != 0) fail("tx SYNC frame with nonzero bits beside the sync number");
      if (frame[39:32] != sync_number[7:0] && !tx_relaxed && sync_number >= 0)
        fail($sformatf("tx SYNC number %0d, expected %0d", frame[39:32], sync_number[7:0]));
      sync_number = (int'(frame[39:32]) + 1) % 256;
      tx_relaxed = 0;
      bise_eru_tb.model.sync_sent();
      return;
    end
    if (tx_expect < 0) begin
      if (!tx_relaxed && !bise_eru_tb.model.stale) fail("tx frame before any SYNC frame");
    end else begin
      if (frame_sequence(frame) != tx_expect[7:0] && !tx_relaxed)
        fail($sformatf("tx frame sequence %0d, expected %0d", frame_sequence(frame), tx_expect[7:0]));
      tx_expect = (frame_sequence(frame) + 1) % 256;
    end

    // Slots
    if (kind == TYPE_READ) begin
      empty = 0;
      if (frame_data(frame) != 0) fail("tx READ frame with nonzero data");
      for (int s = 0; s < 3; s++) begin
        slot = frame_slot(frame, s);
        if (slot == 0) begin
          if (s == 0) fail("tx READ frame with an empty slot 0");
          empty = 1;
        end else begin
          if (empty) fail("tx READ frame with a gap between slots");
          if (slot[3:0] != 4'd1 || slot[63:62] != 0) fail($sformatf("tx READ frame slot %0d is not a read", s));
          else bise_eru_tb.model.command_sent(slot, '0, '0, bise_eru_tb.mc_cycle, first, last);
        end
      end
    end else begin
      slot = frame_slot(frame, 0);
      if (slot[3:0] != 4'd2 || slot[63:62] != 0) fail("tx WRITE frame slot 0 is not a write");
      else bise_eru_tb.model.command_sent(slot, frame_slot(frame, 1), frame_data(frame), bise_eru_tb.mc_cycle,
                                          first, last);
      slot = frame_slot(frame, 2);
      if (slot != 0) begin
        if (slot[3:0] != 4'd1 || slot[63:62] != 0) fail("tx WRITE frame slot 2 is not a read");
        else bise_eru_tb.model.command_sent(slot, '0, '0, bise_eru_tb.mc_cycle, first, last);
      end
    end
  endfunction

  // Only rst_mc_n or rst_phy_tx_n may cut a frame, and only while asserted or in the few cycles its
  // synchronizer and the FIFO clear handshake take after the release. The link must then be retrained
  // before the next frame starts.
  localparam int CUT_AFTER_MC_RESET = 6;
  localparam int CUT_AFTER_TX_RESET = 4;
  int mc_release_tx_edges = 100;
  bit tx_cut_pending = 0;
  int tx_cuts = 0;

  always @(posedge phy_tx_clk) begin
    if (!rst_mc_n) mc_release_tx_edges = 0;
    else mc_release_tx_edges++;
  end

  function automatic bit cut_allowed();
    return !rst_mc_n || mc_release_tx_edges <= CUT_AFTER_MC_RESET || !rst_phy_tx_n ||
           tx_release_edges <= CUT_AFTER_TX_RESET;
  endfunction

  always @(negedge phy_tx_clk) begin
    if (tx_retrain && !tx_retrain_seen) begin
      tx_retrain_rises++;
      tx_retrain_rise_mc = bise_eru_tb.mc_cycle;
    end
    tx_retrain_seen = tx_retrain;
    if (tx_retrain) tx_cut_pending = 0;
    if (!rst_phy_tx_n || tx_release_edges < 2) begin
      tx_expect = -1;
      tx_relaxed = 1;
    end
    if (!enabled) begin
      tx_beat = 0;
    end else if (tx_valid) begin
      if (tx_reset_edges >= 3) fail("tx_valid high during rst_phy_tx_n");
      if (tx_start && tx_cut_pending) begin
        fail("tx frame started after a cut frame with no retrain between");
        tx_cut_pending = 0;
      end
      if (tx_start && tx_beat != 0) begin
        fail($sformatf("tx_start on beat %0d of a frame", tx_beat));
        tx_beat = 0;
      end
      if (!tx_start && tx_beat == 0) begin
        fail("tx beat without tx_start outside a frame");
      end else begin
        if (tx_beat == 0) tx_first_cycle = bise_eru_tb.tx_cycle;
        tx_frame[256 * tx_beat +: 256] = tx_data;
        tx_beat++;
        if (tx_beat == 3) begin
          tx_beat = 0;
          if (record_tx) begin
            tx_first.push_back(tx_first_cycle);
            tx_last.push_back(bise_eru_tb.tx_cycle);
          end
          check_tx_frame(tx_frame, tx_first_cycle, bise_eru_tb.tx_cycle);
        end
      end
    end else if (tx_beat != 0) begin
      if (cut_allowed()) begin
        tx_cuts++;
        tx_cut_pending = 1;
        bise_eru_tb.model.tx_frame_cut();
      end else begin
        fail($sformatf("tx frame not contiguous, tx_valid low on beat %0d", tx_beat));
      end
      tx_beat = 0;
    end
  end

  // AXI readies during rst_cfg_n, responses held until taken, and cfg_irq against its expected level
  int irq_expected = 0;
  bit irq_checked = 1;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [31:0] r_held = '0;

  always @(negedge mc_clk) begin
    if (enabled && cfg_clk) begin
      if (rst_cfg_n && cfg_reset_edges == 0) begin
        if (b_waiting && !axi_bvalid) fail("axi_bvalid dropped before axi_bready");
        if (r_waiting && (!axi_rvalid || axi_rdata != r_held)) fail("axi_rvalid or axi_rdata changed before axi_rready");
      end
      b_waiting = axi_bvalid && !axi_bready && rst_cfg_n;
      r_waiting = axi_rvalid && !axi_rready && rst_cfg_n;
      r_held = axi_rdata;
      if (cfg_reset_edges >= 3) begin
        if (axi_awready || axi_wready || axi_arready) fail("AXI ready high during rst_cfg_n");
        if (axi_bvalid || axi_rvalid) fail("AXI response valid during rst_cfg_n");
      end
      if (irq_checked && rst_cfg_n && cfg_reset_edges == 0 && cfg_irq !== irq_expected[0])
        fail($sformatf("cfg_irq is %b, expected %0d", cfg_irq, irq_expected));
    end
  end

  // CONTROL writes are carried out at the cfg_clk edge where axi_bvalid rises. The port is sampled a
  // little after each edge, where the bench's inputs still hold their values at the edge and the unit's
  // outputs already have their new ones, so a handshake at the edge pairs this valid with the ready of
  // the sample before. The AXI master drives later in the cycle, so nothing races here.
  bit          aw_ready_before = 0;
  bit          w_ready_before = 0;
  bit          b_valid_before = 0;
  bit          aw_held = 0;
  bit          w_held = 0;
  logic [7:0]  aw_address = '0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_strobe = '0;
  int          write_taken_mc = -1;
  int          control_writes = 0;
  int          control_write_mc = -1;

  always begin
    bit aw_taken;
    bit w_taken;
    @(posedge cfg_clk);
    #(0.2);
    aw_taken = axi_awvalid && aw_ready_before;
    w_taken = axi_wvalid && w_ready_before;
    if (aw_taken) begin
      aw_held = 1;
      aw_address = axi_awaddr;
      write_taken_mc = bise_eru_tb.mc_cycle;
    end
    if (w_taken) begin
      w_held = 1;
      w_data = axi_wdata;
      w_strobe = axi_wstrb;
      write_taken_mc = bise_eru_tb.mc_cycle;
    end
    if (trace && (aw_taken || w_taken || (axi_bvalid && !b_valid_before)))
      $display("%0t AXI write at mc_clk edge %0d: aw %b w %b bvalid rises %b, address %h data %h", $time,
               bise_eru_tb.mc_cycle, aw_taken, w_taken, axi_bvalid && !b_valid_before, axi_awaddr, axi_wdata);
    if (axi_bvalid && !b_valid_before) begin
      if (aw_held && w_held && aw_address[7:2] == REG_CONTROL[7:2]) begin
        control_writes++;
        control_write_mc = bise_eru_tb.mc_cycle;
        if (w_strobe[0])
          bise_eru_tb.model.inject_written(w_data[1], w_data[2], !rst_mc_n, mc_release_edges <= 3);
      end
      aw_held = 0;
      w_held = 0;
    end
    aw_ready_before = axi_awready;
    w_ready_before = axi_wready;
    b_valid_before = axi_bvalid;
  end

  // The write channel is held off from the first cfg_clk edge that sees the mc_clk logic in reset until
  // one cfg_clk cycle after the first edge that sees it out again. With two mc_clk edges of synchronizer
  // each way, the readies must be low after the fourth mc_clk edge of the reset and stay low up to the
  // fourth after its release. The check also runs through power-on, where rst_cfg_n is released at
  // least eight mc_clk cycles before rst_mc_n, so the cfg_clk logic leaves its reset while the mc_clk
  // logic is still in reset.
  bit powering_on = 0;

  always @(negedge mc_clk) begin
    if ((enabled || powering_on) && cfg_clk && rst_cfg_n && cfg_reset_edges == 0) begin
      if (((!rst_mc_n && mc_reset_edges >= 4) || (rst_mc_n && mc_release_edges <= 4)) && (axi_awready || axi_wready))
        fail("AXI write channel ready while the mc_clk logic is in reset");
    end
  end

  always @(negedge rst_phy_tx_n) bise_eru_tb.model.tx_fifo_reset();

  // Pass-through, two noc_clk stages
  logic [575:0] pass_history [4];
  logic [63:0]  pass_random = 64'h1234_5678_9ABC_DEF1;
  int           pass_checked = 0;
  bit           pass_fixed = 0;
  logic [575:0] pass_value = '0;

  initial begin
    pass_in = '0;
    for (int i = 0; i < 4; i++) pass_history[i] = '0;
  end

  always @(negedge noc_clk) begin
    logic [575:0] next;
    if (enabled) begin
      if (noc_reset_edges >= 4 || (rst_noc_n && noc_release_edges <= 2 && noc_release_edges > 0)) begin
        if (pass_out != 0) fail("pass_out not zero during rst_noc_n");
      end else if (rst_noc_n && noc_release_edges >= 6) begin
        if (pass_out != pass_history[1]) fail("pass_out is not pass_in two noc_clk cycles later");
        pass_checked++;
      end
    end
    for (int i = 0; i < 9; i++) begin
      pass_random = pass_random ^ (pass_random << 13);
      pass_random = pass_random ^ (pass_random >> 7);
      pass_random = pass_random ^ (pass_random << 17);
      next[64 * i +: 64] = pass_random;
    end
    pass_history[1] = pass_history[0];
    pass_history[0] = next;
    pass_in <= pass_fixed ? pass_value : next;
  end

endmodule
