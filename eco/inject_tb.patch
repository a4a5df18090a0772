diff -ruN a/tb/bise_eru_checks.sv b/tb/bise_eru_checks.sv
--- a/tb/bise_eru_checks.sv	2026-12-26 11:59:57.355105693 +0000
+++ b/tb/bise_eru_checks.sv	2026-12-26 13:07:36.930435768 +0000
@@ -21,8 +21,13 @@
   input logic         tx_valid,
   input logic         tx_start,
   input logic         tx_retrain,
+  input logic         axi_awvalid,
   input logic         axi_awready,
+  input logic [7:0]   axi_awaddr,
+  input logic         axi_wvalid,
   input logic         axi_wready,
+  input logic [31:0]  axi_wdata,
+  input logic [3:0]   axi_wstrb,
   input logic         axi_arready,
   input logic         axi_bvalid,
   input logic         axi_bready,
@@ -147,15 +152,26 @@
   int     tx_retrain_rise_mc = 0;
   bit     tx_retrain_seen = 0;
 
+  // READ and WRITE frames whose CRC has bit 0 inverted by INJECT_TX
+  int tx_injected = 0;
+  int tx_injected_mc = -1;
+
   function automatic void check_tx_frame(input frame_t frame, input int first, input int last);
     logic [3:0] kind;
     logic [63:0] slot;
+    logic [31:0] crc;
     bit empty;
     kind = frame_type(frame);
     tx_frames++;
     if (trace) $display("%0t tx type %0d seq %0d slots %h %h %h", $time, kind, frame_sequence(frame),
                         frame_slot(frame, 0), frame_slot(frame, 1), frame_slot(frame, 2));
-    if (frame[767:736] != frame_crc(frame)) begin
+    crc = frame_crc(frame);
+    if (frame[767:736] == (crc ^ 32'h1) && kind inside {TYPE_READ, TYPE_WRITE}) begin
+      tx_injected++;
+      tx_injected_mc = bise_eru_tb.mc_cycle;
+      if (trace) $display("%0t tx frame %0d carries an injected CRC", $time, tx_frames);
+      bise_eru_tb.model.tx_frame_injected(tx_frames);
+    end else if (frame[767:736] != crc) begin
       fail($sformatf("tx frame %0d has a bad CRC", tx_frames));
       return;
     end
@@ -276,6 +292,7 @@
       if (cut_allowed()) begin
         tx_cuts++;
         tx_cut_pending = 1;
+        bise_eru_tb.model.tx_frame_cut();
       end else begin
         fail($sformatf("tx frame not contiguous, tx_valid low on beat %0d", tx_beat));
       end
@@ -308,6 +325,71 @@
     end
   end
 
+  // CONTROL writes are carried out at the cfg_clk edge where axi_bvalid rises. The port is sampled a
+  // little after each edge, where the bench's inputs still hold their values at the edge and the unit's
+  // outputs already have their new ones, so a handshake at the edge pairs this valid with the ready of
+  // the sample before. The AXI master drives later in the cycle, so nothing races here.
+  bit          aw_ready_before = 0;
+  bit          w_ready_before = 0;
+  bit          b_valid_before = 0;
+  bit          aw_held = 0;
+  bit          w_held = 0;
+  logic [7:0]  aw_address = '0;
+  logic [31:0] w_data = '0;
+  logic [3:0]  w_strobe = '0;
+  int          write_taken_mc = -1;
+  int          control_writes = 0;
+  int          control_write_mc = -1;
+
+  always begin
+    bit aw_taken;
+    bit w_taken;
+    @(posedge cfg_clk);
+    #(0.2);
+    aw_taken = axi_awvalid && aw_ready_before;
+    w_taken = axi_wvalid && w_ready_before;
+    if (aw_taken) begin
+      aw_held = 1;
+      aw_address = axi_awaddr;
+      write_taken_mc = bise_eru_tb.mc_cycle;
+    end
+    if (w_taken) begin
+      w_held = 1;
+      w_data = axi_wdata;
+      w_strobe = axi_wstrb;
+      write_taken_mc = bise_eru_tb.mc_cycle;
+    end
+    if (trace && (aw_taken || w_taken || (axi_bvalid && !b_valid_before)))
+      $display("%0t AXI write at mc_clk edge %0d: aw %b w %b bvalid rises %b, address %h data %h", $time,
+               bise_eru_tb.mc_cycle, aw_taken, w_taken, axi_bvalid && !b_valid_before, axi_awaddr, axi_wdata);
+    if (axi_bvalid && !b_valid_before) begin
+      if (aw_held && w_held && aw_address[7:2] == REG_CONTROL[7:2]) begin
+        control_writes++;
+        control_write_mc = bise_eru_tb.mc_cycle;
+        if (w_strobe[0])
+          bise_eru_tb.model.inject_written(w_data[1], w_data[2], !rst_mc_n, mc_release_edges <= 3);
+      end
+      aw_held = 0;
+      w_held = 0;
+    end
+    aw_ready_before = axi_awready;
+    w_ready_before = axi_wready;
+    b_valid_before = axi_bvalid;
+  end
+
+  // The write channel is held off from the first cfg_clk edge that sees the mc_clk logic in reset until
+  // one cfg_clk cycle after the first edge that sees it out again. With two mc_clk edges of synchronizer
+  // each way, the readies must be low after the fourth mc_clk edge of the reset and stay low up to the
+  // fourth after its release.
+  always @(negedge mc_clk) begin
+    if (enabled && cfg_clk && rst_cfg_n && cfg_reset_edges == 0) begin
+      if (((!rst_mc_n && mc_reset_edges >= 4) || (rst_mc_n && mc_release_edges <= 4)) && (axi_awready || axi_wready))
+        fail("AXI write channel ready while the mc_clk logic is in reset");
+    end
+  end
+
+  always @(negedge rst_phy_tx_n) bise_eru_tb.model.tx_fifo_reset();
+
   // Pass-through, two noc_clk stages
   logic [575:0] pass_history [4];
   logic [63:0]  pass_random = 64'h1234_5678_9ABC_DEF1;
diff -ruN a/tb/bise_eru_dimm.sv b/tb/bise_eru_dimm.sv
--- a/tb/bise_eru_dimm.sv	2026-12-26 11:59:57.355183382 +0000
+++ b/tb/bise_eru_dimm.sv	2026-12-26 12:04:04.399252630 +0000
@@ -45,6 +45,8 @@
   int     frames_received = 0;
   int     bad_frames = 0;
   int     naks_sent = 0;
+  int     crc_frames = 0;
+  int     crc_naks = 0;
   int     syncs_seen = 0;
   int     syncs_answered = 0;
   int     ignore_sync = 0;
@@ -166,6 +168,7 @@
     if (!ignoring) begin
       nak_pending = 1;
       naks_sent++;
+      if (reason == "CRC") crc_naks++;
     end
     ignoring = 1;
   endfunction
@@ -288,6 +291,7 @@
     kind = frame_type(frame);
     crc_good = frame[767:736] == frame_crc(frame);
     parity_good = ^frame[31:0] == 1'b0;
+    if (!crc_good) crc_frames++;
     // A good SYNC is taken in any state and whatever its sequence number
     if (crc_good && parity_good && kind == TYPE_SYNC) begin
       handle_sync(frame_slot(frame, 0));
@@ -296,7 +300,11 @@
     if (ignoring) return;
     if (crc_good && parity_good && sync_ack_pending && kind inside {TYPE_READ, TYPE_WRITE})
       fail("unit sent a command frame after its SYNC before the DIMM sent the SYNC_ACK");
-    if (!crc_good || !parity_good || !(kind inside {TYPE_READ, TYPE_WRITE})) begin
+    if (!crc_good) begin
+      reject("CRC");
+      return;
+    end
+    if (!parity_good || !(kind inside {TYPE_READ, TYPE_WRITE})) begin
       reject("check");
       return;
     end
@@ -658,6 +666,7 @@
     logic [63:0] slot_word;
     if (capture_pending) begin
       capture_pending = 0;
+      if (frame_type(capture_frame) == TYPE_RESP) bise_eru_tb.model.response_frame_captured();
       if (capture_good && frame_type(capture_frame) == TYPE_RESP) begin
         if (capture_frame[35:32] == KIND_READ)
           bise_eru_tb.model.read_response(capture_frame[47:40], capture_frame[39:36], bise_eru_tb.mc_cycle);
diff -ruN a/tb/bise_eru_model.sv b/tb/bise_eru_model.sv
--- a/tb/bise_eru_model.sv	2026-12-26 11:59:57.355303320 +0000
+++ b/tb/bise_eru_model.sv	2026-12-26 13:07:36.929850678 +0000
@@ -80,6 +80,19 @@
   int skip_index [$];
   int skip_deadline [$];
 
+  // Link error injections. A write made while the same injection is still armed merges with it, and
+  // the ports do not show whether a frame has taken the flag yet, so the TX count is kept between the
+  // injected frames that must still come and those that may.
+  int tx_inject_writes = 0;
+  int tx_inject_frames = 0;
+  int tx_inject_least = 0;
+  int tx_inject_most = 0;
+  int tx_inject_last_mc = -1000;
+  int rx_inject_writes = 0;
+  bit rx_inject_due = 0;
+  bit rx_inject_may = 0;
+  int read_sends_at_return [256];
+
   initial begin
     for (int t = 0; t < 256; t++) begin
       read_outstanding[t] = 0;
@@ -111,6 +124,7 @@
       replay_line[t] = '0;
       read_tx_seen[t] = 0;
       write_tx_seen[t] = 0;
+      read_sends_at_return[t] = 0;
     end
   end
 
@@ -213,6 +227,77 @@
     last_sent_index = -1;
     replay_top = -1;
     stale = 1;
+
+    // Both injections are disarmed. A frame that took one before the reset may still finish on tx_*.
+    tx_inject_least = tx_inject_frames;
+    if (tx_inject_most > tx_inject_frames) tx_inject_most = tx_inject_frames + 1;
+    rx_inject_due = 0;
+    rx_inject_may = 0;
+  endfunction
+
+  // A CONTROL write carried out, at the cfg_clk edge where axi_bvalid rose. One made while rst_mc_n is
+  // low is cleared with the armed flags, and one made in the few cycles after its release, while the
+  // mc_clk logic may still be in reset, may be.
+  function automatic void inject_written(input bit tx, input bit rx, input bit mc_in_reset, input bit doubtful);
+    if (mc_in_reset) return;
+    if (tx) begin
+      tx_inject_writes++;
+      tx_inject_most++;
+      if (tx_inject_least < tx_inject_frames + 1 && !doubtful) tx_inject_least = tx_inject_frames + 1;
+    end
+    if (rx) begin
+      rx_inject_writes++;
+      rx_inject_due = !doubtful;
+      rx_inject_may = 1;
+    end
+  endfunction
+
+  function automatic void tx_frame_injected(input int number);
+    tx_inject_frames++;
+    tx_inject_last_mc = bise_eru_tb.mc_cycle;
+    if (tx_inject_frames > tx_inject_most)
+      fail($sformatf("tx frame %0d carries an injected CRC with no INJECT_TX write left to account for it", number));
+  endfunction
+
+  // A frame cut by a reset after its last beat was fetched uses up its injection without reaching the
+  // DIMM
+  function automatic void tx_frame_cut();
+    if (tx_inject_least > tx_inject_frames) tx_inject_least--;
+  endfunction
+
+  // The read pointer reaches mc_clk a few cycles after the fetch, so rst_phy_tx_n just after an injected
+  // frame went out may arm its injection again
+  function automatic void tx_fifo_reset();
+    if (bise_eru_tb.mc_cycle - tx_inject_last_mc <= 16) tx_inject_most++;
+  endfunction
+
+  // Until a RESP frame arrives, an armed RX injection cannot have been taken
+  function automatic void response_frame_captured();
+    rx_inject_due = 0;
+  endfunction
+
+  // Expected STATUS[4] and STATUS[5], with 2 for either value
+  function automatic int tx_pending_expected();
+    if (tx_inject_least > tx_inject_frames) return 1;
+    if (tx_inject_most > tx_inject_frames) return 2;
+    return 0;
+  endfunction
+
+  function automatic int rx_pending_expected();
+    if (rx_inject_due) return 1;
+    if (rx_inject_may) return 2;
+    return 0;
+  endfunction
+
+  // Called once every injection written must have been used: each write that did not merge gave one frame
+  function automatic void inject_settle(input string what);
+    if (tx_inject_frames < tx_inject_least)
+      fail($sformatf("%s: %0d injected tx frames, at least %0d expected from the INJECT_TX writes", what,
+                     tx_inject_frames, tx_inject_least));
+    tx_inject_least = tx_inject_frames;
+    tx_inject_most = tx_inject_frames;
+    if (rx_inject_due) fail($sformatf("%s: INJECT_RX written but no RESP frame came", what));
+    rx_inject_may = 0;
   endfunction
 
   // Responses as the DIMM model delivers them in frames without faults
@@ -265,6 +350,7 @@
       return_tag.push_back(int'(tag));
       return_mc.push_back(mc);
     end
+    read_sends_at_return[tag] = read_sends[tag];
     read_outstanding[tag] = 0;
     read_may_fail[tag] = 0;
     read_must_fail[tag] = 0;
diff -ruN a/tb/bise_eru_tb.sv b/tb/bise_eru_tb.sv
--- a/tb/bise_eru_tb.sv	2026-12-26 11:59:57.355453216 +0000
+++ b/tb/bise_eru_tb.sv	2026-12-26 13:19:13.857631239 +0000
@@ -222,8 +222,13 @@
     .tx_valid         (tx_valid),
     .tx_start         (tx_start),
     .tx_retrain       (tx_retrain),
+    .axi_awvalid      (axi_awvalid),
     .axi_awready      (axi_awready),
+    .axi_awaddr       (axi_awaddr),
+    .axi_wvalid       (axi_wvalid),
     .axi_wready       (axi_wready),
+    .axi_wdata        (axi_wdata),
+    .axi_wstrb        (axi_wstrb),
     .axi_arready      (axi_arready),
     .axi_bvalid       (axi_bvalid),
     .axi_bready       (axi_bready),
@@ -317,9 +322,13 @@
   task automatic finish_run();
     if (model.outstanding() != 0 && failures == 0)
       fail($sformatf("%0d commands still outstanding at the end", model.outstanding()));
+    if (failures == 0) model.inject_settle("end of the run");
     $display("run %s: %0d reads and %0d writes returned, %0d read errors, %0d failed writes, %0d SYNC frames",
              test_name, model.reads_returned, model.writes_done, model.read_errors, model.write_failures,
              model.syncs);
+    if (model.tx_inject_writes + model.rx_inject_writes > 0)
+      $display("run %s: %0d INJECT_TX writes gave %0d injected frames, %0d INJECT_RX writes", test_name,
+               model.tx_inject_writes, model.tx_inject_frames, model.rx_inject_writes);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -549,7 +558,9 @@
     CAUSE_TRAINED,
     CAUSE_RETRAIN,
     CAUSE_TX_RESET,
-    CAUSE_RX_RESET
+    CAUSE_RX_RESET,
+    CAUSE_INJECT_TX,
+    CAUSE_INJECT_RX
   } cause_t;
 
   function automatic string cause_name(input cause_t cause);
@@ -570,6 +581,8 @@
       CAUSE_TRAINED: return "rx_trained falling";
       CAUSE_RETRAIN: return "CONTROL.RETRAIN";
       CAUSE_TX_RESET: return "rst_phy_tx_n";
+      CAUSE_INJECT_TX: return "CONTROL.INJECT_TX";
+      CAUSE_INJECT_RX: return "CONTROL.INJECT_RX";
       default: return "rst_phy_rx_n";
     endcase
   endfunction
@@ -587,6 +600,8 @@
       CAUSE_TIMEOUT: return 32'(1) << ERR_TIMEOUT;
       CAUSE_TRAINED: return 32'(1) << ERR_TRAINED;
       CAUSE_TX_RESET, CAUSE_RX_RESET: return 32'(1) << ERR_PHY_RESET;
+      CAUSE_INJECT_TX: return 32'(1) << ERR_NAK;
+      CAUSE_INJECT_RX: return 32'(1) << ERR_CRC;
       default: return 32'h0;
     endcase
   endfunction
@@ -634,6 +649,8 @@
       end
       CAUSE_RETRAIN: control_port::write(REG_CONTROL, 32'h1, 4'hF);
       CAUSE_TX_RESET: reset_pulse(2, 4);
+      CAUSE_INJECT_TX: control_port::write(REG_CONTROL, CONTROL_INJECT_TX, 4'hF);
+      CAUSE_INJECT_RX: control_port::write(REG_CONTROL, CONTROL_INJECT_RX, 4'hF);
       default: reset_pulse(3, 4);
     endcase
   endtask
@@ -729,6 +746,564 @@
     end
   endtask
 
+  // Link error injection
+
+  task automatic inject(input logic [31:0] bits);
+    control_port::write(REG_CONTROL, bits, 4'hF);
+  endtask
+
+  // Pending bits against the model, where it knows them before and after the read
+  task automatic expect_pending(input string what);
+    logic [31:0] value;
+    int tx;
+    int rx;
+    tx = model.tx_pending_expected();
+    rx = model.rx_pending_expected();
+    control_port::read(REG_STATUS, value);
+    if (tx != model.tx_pending_expected()) tx = 2;
+    if (rx != model.rx_pending_expected()) rx = 2;
+    if (tx != 2 && value[4] !== tx[0]) fail($sformatf("%s: STATUS[4] is %b, expected %0d", what, value[4], tx));
+    if (rx != 2 && value[5] !== rx[0]) fail($sformatf("%s: STATUS[5] is %b, expected %0d", what, value[5], rx));
+  endtask
+
+  function automatic int outstanding_of(input bit write);
+    int count;
+    count = 0;
+    for (int t = 0; t < 256; t++) count += write ? model.write_outstanding[t] : model.read_outstanding[t];
+    return count;
+  endfunction
+
+  // Counts at the start of an injection case
+  int inject_recoveries = 0;
+  int inject_frames = 0;
+  int inject_naks = 0;
+  int inject_crc_frames = 0;
+
+  task automatic inject_begin();
+    control_port::recoveries(inject_recoveries);
+    inject_frames = checks.tx_injected;
+    inject_naks = dimm.crc_naks;
+    inject_crc_frames = dimm.crc_frames;
+  endtask
+
+  // Outcome of an injection case, once every command has returned
+  task automatic inject_end(input int frames, input int naks, input int least_recoveries,
+                            input int most_recoveries, input logic [31:0] must, input logic [31:0] may,
+                            input string what);
+    int count;
+    drain(20000, what);
+    wait_normal(20000, what);
+    mc_wait(64);
+    if (checks.tx_injected - inject_frames != frames)
+      fail($sformatf("%s: %0d frames with an injected CRC at tx_*, expected %0d", what,
+                     checks.tx_injected - inject_frames, frames));
+    if (dimm.crc_frames - inject_crc_frames != frames)
+      fail($sformatf("%s: %0d frames with a bad CRC reached the DIMM, expected %0d", what,
+                     dimm.crc_frames - inject_crc_frames, frames));
+    if (dimm.crc_naks - inject_naks != naks)
+      fail($sformatf("%s: the DIMM sent %0d NAKs for a bad CRC, expected %0d", what, dimm.crc_naks - inject_naks,
+                     naks));
+    control_port::recoveries(count);
+    if (count - inject_recoveries < least_recoveries || count - inject_recoveries > most_recoveries)
+      fail($sformatf("%s: RECOVERIES went up by %0d, expected %0d to %0d", what, count - inject_recoveries,
+                     least_recoveries, most_recoveries));
+    control_port::check_errors(must, may, what);
+    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", STATUS at the end"});
+    model.inject_settle(what);
+  endtask
+
+  // Injections in traffic and on an idle link, together and repeated
+  task automatic injection_cases();
+    string what;
+    logic [7:0] tag;
+    int tx_frames;
+    int responses;
+    int naks;
+    int spaced_before_tx;
+    int start;
+
+    // INJECT_TX with reads and writes in flight
+    what = "INJECT_TX in traffic";
+    random_traffic(60, 50, 400);
+    inject_begin();
+    naks = dimm.naks_sent;
+    if (outstanding_of(0) == 0 || outstanding_of(1) == 0)
+      fail($sformatf("%s: %0d reads and %0d writes in flight", what, outstanding_of(0), outstanding_of(1)));
+    inject(CONTROL_INJECT_TX);
+    mc_wait(800);
+    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
+    if (dimm.naks_sent - naks != 1) fail($sformatf("%s: the DIMM sent %0d NAKs", what, dimm.naks_sent - naks));
+
+    what = "INJECT_RX in traffic";
+    random_traffic(60, 50, 400);
+    inject_begin();
+    inject(CONTROL_INJECT_RX);
+    mc_wait(800);
+    inject_end(0, 0, 1, 1, 32'(1) << ERR_CRC, 32'(1) << ERR_SEQUENCE, what);
+
+    // On an idle link each injection waits, TX for the next command and RX for the next response
+    what = "INJECT_TX on an idle link";
+    mc_wait(100);
+    inject_begin();
+    tx_frames = checks.tx_frames;
+    inject(CONTROL_INJECT_TX);
+    expect_pending(what);
+    mc_wait(400);
+    if (checks.tx_frames != tx_frames) fail($sformatf("%s: frames at tx_* with no command", what));
+    expect_pending(what);
+    control_port::expect_recoveries(inject_recoveries, 0, what);
+    tag = sched.next_read_tag;
+    sched.push_read(sched.pool_line(9000));
+    wait_issued(0, tag, 2000, what);
+    wait_returned(0, tag, 8000, what);
+    if (model.read_sends_at_return[tag] != 2)
+      fail($sformatf("%s: read tag %0d returned after %0d sends, expected after its replay", what, tag,
+                     model.read_sends_at_return[tag]));
+    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);
+
+    // The next RESP frame carries the read's data, which comes back only after the replay
+    what = "INJECT_RX on a read response";
+    mc_wait(100);
+    inject_begin();
+    responses = dimm.resp_frames;
+    inject(CONTROL_INJECT_RX);
+    expect_pending(what);
+    mc_wait(400);
+    if (dimm.resp_frames != responses) fail($sformatf("%s: RESP frames on an idle link", what));
+    expect_pending(what);
+    control_port::expect_recoveries(inject_recoveries, 0, what);
+    tag = sched.next_read_tag;
+    sched.push_read(sched.pool_line(9001));
+    wait_issued(0, tag, 2000, what);
+    wait_returned(0, tag, 8000, what);
+    if (model.read_sends_at_return[tag] != 2)
+      fail($sformatf("%s: read tag %0d returned after %0d sends, expected after its replay", what, tag,
+                     model.read_sends_at_return[tag]));
+    inject_end(0, 0, 1, 1, 32'(1) << ERR_CRC, 32'h0, what);
+
+    // Both at once on an idle link. The read's frame takes TX and its replayed response RX.
+    what = "CONTROL = 0x6 on an idle link";
+    mc_wait(100);
+    inject_begin();
+    inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
+    expect_pending(what);
+    tag = sched.next_read_tag;
+    sched.push_read(sched.pool_line(9002));
+    wait_issued(0, tag, 2000, what);
+    wait_returned(0, tag, 8000, what);
+    if (model.read_sends_at_return[tag] != 3)
+      fail($sformatf("%s: read tag %0d returned after %0d sends, expected 3", what, tag,
+                     model.read_sends_at_return[tag]));
+    inject_end(1, 1, 2, 2, (32'(1) << ERR_NAK) | (32'(1) << ERR_CRC), 32'h0, what);
+
+    // Both at once in traffic, giving one recovery or two and exactly one NAK
+    for (int round = 0; round < 3; round++) begin
+      what = "CONTROL = 0x6 in traffic";
+      random_traffic(40 + 30 * round, 50, 300);
+      inject_begin();
+      inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
+      mc_wait(800);
+      inject_end(1, 1, 1, 2, 32'(1) << ERR_CRC, (32'(1) << ERR_NAK) | (32'(1) << ERR_SEQUENCE), what);
+    end
+
+    // RETRAIN with INJECT_TX, where the first replayed frame carries the injection
+    what = "CONTROL = 0x3 with commands logged";
+    dimm.hold_responses = 1;
+    for (int i = 0; i < 8; i++) begin
+      sched.push_read(sched.pool_line(9010 + i));
+      if (i % 3 == 0) sched.push_write(sched.pool_line(9020 + i), '1);
+    end
+    start = mc_cycle;
+    while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 2000) @(negedge mc_clk);
+    mc_wait(20);
+    inject_begin();
+    inject(CONTROL_RETRAIN | CONTROL_INJECT_TX);
+    inject_end(1, 1, 2, 2, 32'(1) << ERR_NAK, 32'h0, what);
+
+    // In traffic a frame may start before the framer stops, and its NAK then comes in QUIESCE
+    what = "CONTROL = 0x3 in traffic";
+    random_traffic(60, 50, 300);
+    inject_begin();
+    inject(CONTROL_RETRAIN | CONTROL_INJECT_TX);
+    mc_wait(800);
+    inject_end(1, 1, 1, 2, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
+
+    // Two writes with no frame between them leave one injection armed
+    what = "INJECT_TX written twice on an idle link";
+    mc_wait(100);
+    inject_begin();
+    inject(CONTROL_INJECT_TX);
+    inject(CONTROL_INJECT_TX);
+    expect_pending(what);
+    sched.push_read(sched.pool_line(9030));
+    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);
+
+    // With the read's frame between two writes, the second waits until that frame has left the FIFO and
+    // is then taken by the replay, so two NAKs come. The gap grows until the second write comes after the
+    // first frame has been seen at tx_*.
+    spaced_before_tx = 0;
+    for (int gap = 0; gap <= 40; gap += 4) begin
+      int frames;
+      bit after_tx;
+      what = $sformatf("INJECT_TX twice, %0d cycles after the read is taken", gap);
+      mc_wait(100);
+      inject_begin();
+      inject(CONTROL_INJECT_TX);
+      tag = sched.next_read_tag;
+      sched.push_read(sched.pool_line(9040 + gap));
+      wait_issued(0, tag, 2000, what);
+      mc_wait(gap);
+      inject(CONTROL_INJECT_TX);
+      after_tx = checks.tx_injected > inject_frames && checks.tx_injected_mc <= checks.control_write_mc;
+      wait_returned(0, tag, 8000, what);
+      frames = checks.tx_injected - inject_frames;
+      if (frames == 2 && !after_tx) spaced_before_tx++;
+      if (after_tx && frames != 2)
+        fail($sformatf("%s: the second write came after the injected frame, yet %0d frames", what, frames));
+      inject_end(frames, frames, frames, frames, 32'(1) << ERR_NAK, 32'h0, what);
+      if (frames < 1 || frames > 2) fail($sformatf("%s: %0d injected frames", what, frames));
+    end
+    $display("INJECT_TX twice: %0d of 11 gaps gave a second injection from a write made before the first frame %s",
+             spaced_before_tx, "reached tx_*");
+    if (spaced_before_tx == 0)
+      fail("no second INJECT_TX written while the first injected frame was still on its way gave a second injection");
+
+    // In traffic the second injection waits for the recovery that the first one's NAK starts, because
+    // the DIMM ignores every frame after a bad one until the next SYNC. Written back to back, the first
+    // may still be armed, so the two can merge.
+    for (int round = 0; round < 4; round++) begin
+      int frames;
+      what = round < 2 ? "INJECT_TX again once its frame is out, in traffic" :
+                         "INJECT_TX twice back to back, in traffic";
+      random_traffic(60 + 20 * round, 50, 300);
+      inject_begin();
+      inject(CONTROL_INJECT_TX);
+      if (round < 2) begin
+        start = mc_cycle;
+        while (checks.tx_injected == inject_frames && mc_cycle - start < 2000) @(negedge mc_clk);
+      end
+      inject(CONTROL_INJECT_TX);
+      mc_wait(1200);
+      drain(20000, what);
+      frames = checks.tx_injected - inject_frames;
+      if (frames < 1 || frames > 2 || (round < 2 && frames != 2))
+        fail($sformatf("%s: %0d injected frames", what, frames));
+      inject_end(frames, frames, frames, frames, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
+    end
+  endtask
+
+  // An injection written in each state of a recovery waits for its frame. The framer sends READ and WRITE
+  // frames and the checker takes RESP frames only in REPLAY and NORMAL, so each starts a second recovery.
+  // The log is filled first, so that the replay lasts long enough to be written in.
+  task automatic inject_in_state(input int state, input logic [31:0] bits, input string what);
+    logic [31:0] value;
+    int seen;
+    int start;
+    bit landed;
+    landed = 0;
+    for (int attempt = 0; attempt < 3 && !landed; attempt++) begin
+      drain(20000, what);
+      dimm.hold_responses = 1;
+      for (int i = 0; i < 60; i++) begin
+        sched.push_write(sched.pool_line(9100 + i), '1);
+        sched.push_read(sched.pool_line(9200 + i));
+      end
+      start = mc_cycle;
+      while ((!sched.idle() || model.unsent() != 0) && mc_cycle - start < 4000) @(negedge mc_clk);
+      mc_wait(20);
+      inject_begin();
+      control_port::write(REG_CONTROL, CONTROL_RETRAIN, 4'hF);
+
+      // QUIESCE lasts at least 32 cycles, so the write follows at once. The later states are polled for.
+      if (state != STATE_QUIESCE) begin
+        start = mc_cycle;
+        do begin
+          read_status(seen);
+        end while (seen != state && mc_cycle - start < 4000);
+      end
+
+      // The read beside the write is served first, and shows the state the write lands in
+      control_port::access(1, REG_CONTROL, bits, 4'hF, 1, REG_STATUS, value);
+      landed = int'(value[2:0]) == state;
+      if (!landed) $display("%s: the write landed in state %0d, trying again", what, value[2:0]);
+
+      // Past the replay there may be nothing left to carry the injection
+      if (int'(value[2:0]) == STATE_NORMAL) sched.push_read(sched.pool_line(9300));
+      if (bits[1]) inject_end(1, 1, 2, 2, 32'(1) << ERR_NAK, 32'(1) << ERR_SEQUENCE, what);
+      else inject_end(0, 0, 2, 2, 32'(1) << ERR_CRC, 32'(1) << ERR_SEQUENCE, what);
+    end
+    if (!landed) fail($sformatf("%s: the write never landed in state %0d", what, state));
+  endtask
+
+  task automatic inject_in_every_state();
+    int states [] = '{STATE_QUIESCE, STATE_RETRAIN, STATE_RESYNC, STATE_REPLAY};
+    foreach (states[i]) begin
+      inject_in_state(states[i], CONTROL_INJECT_TX, $sformatf("INJECT_TX in state %0d", states[i]));
+      inject_in_state(states[i], CONTROL_INJECT_RX, $sformatf("INJECT_RX in state %0d", states[i]));
+    end
+  endtask
+
+  // STATUS[4] stays set until the injected frame has been read out of the transmit FIFO, which is a few
+  // cycles before it shows on tx_*, and STATUS[5] until a RESP frame has been checked in REPLAY or NORMAL.
+  // One read on an idle link takes both: its frame the TX injection, its replayed response the RX one.
+  task automatic inject_registers();
+    string what = "injection pending bits";
+    logic [31:0] value;
+    logic [7:0] tag;
+    int start;
+    int before_mc;
+    int tx_clear_mc;
+    int rx_clear_mc;
+    bit rx_due;
+    drain(20000, what);
+    mc_wait(100);
+    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", nothing armed"});
+
+    // Byte 0 must be enabled
+    control_port::write(REG_CONTROL, CONTROL_INJECT_TX | CONTROL_INJECT_RX, 4'hE);
+    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", after a write without byte 0"});
+
+    // The master holds off its readies for a few cycles, so the responses must wait for them
+    inject_begin();
+    axi.response_delay = 3;
+    inject(CONTROL_INJECT_TX);
+    control_port::expect_value(REG_STATUS, 32'h15, 32'h3F, {what, ", after INJECT_TX"});
+    control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ", CONTROL after INJECT_TX"});
+    inject(CONTROL_INJECT_RX);
+    control_port::expect_value(REG_STATUS, 32'h35, 32'h3F, {what, ", after INJECT_RX"});
+    inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
+    control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ", CONTROL after both"});
+    axi.response_delay = 0;
+    mc_wait(400);
+    control_port::expect_value(REG_STATUS, 32'h35, 32'h3F, {what, ", both armed on an idle link"});
+    control_port::expect_recoveries(inject_recoveries, 0, what);
+
+    tag = sched.next_read_tag;
+    sched.push_read(sched.pool_line(9400));
+    wait_issued(0, tag, 2000, what);
+    tx_clear_mc = -1;
+    rx_clear_mc = -1;
+    start = mc_cycle;
+    while (model.read_outstanding[tag] || mc_cycle - start < 100) begin
+      if (mc_cycle - start > 8000) begin
+        fail($sformatf("%s: read tag %0d never returned", what, tag));
+        break;
+      end
+      before_mc = mc_cycle;
+      rx_due = model.rx_inject_due;
+      control_port::read(REG_STATUS, value);
+      if (!value[4] && tx_clear_mc < 0) tx_clear_mc = before_mc;
+      if (value[4] && tx_clear_mc >= 0) fail($sformatf("%s: STATUS[4] set again", what));
+      if (value[4] && checks.tx_injected > inject_frames && before_mc - checks.tx_injected_mc > 16)
+        fail($sformatf("%s: STATUS[4] still set %0d cycles after the injected frame left", what,
+                       before_mc - checks.tx_injected_mc));
+      if (!value[5] && rx_due && model.rx_inject_due)
+        fail($sformatf("%s: STATUS[5] clear before any RESP frame came", what));
+      if (!value[5] && rx_clear_mc < 0) rx_clear_mc = before_mc;
+      if (value[5] && rx_clear_mc >= 0) fail($sformatf("%s: STATUS[5] set again", what));
+      mc_wait(2);
+    end
+    if (checks.tx_injected == inject_frames) fail($sformatf("%s: no injected frame at tx_*", what));
+    else if (tx_clear_mc < 0 || tx_clear_mc < checks.tx_injected_mc - 24)
+      fail($sformatf("%s: STATUS[4] cleared at cycle %0d, the injected frame left at %0d", what, tx_clear_mc,
+                     checks.tx_injected_mc));
+    if (rx_clear_mc < 0) fail($sformatf("%s: STATUS[5] never cleared", what));
+    if (model.read_sends_at_return[tag] != 3)
+      fail($sformatf("%s: read tag %0d returned after %0d sends, expected 3", what, tag,
+                     model.read_sends_at_return[tag]));
+    inject_end(1, 1, 2, 2, (32'(1) << ERR_NAK) | (32'(1) << ERR_CRC), 32'h0, what);
+  endtask
+
+  // INJECT_TX offered in each cfg_clk cycle around the release of a 16-cycle rst_mc_n, from the third
+  // cfg_clk edge of the reset, by which the write channel must be held. The readies rise one cfg_clk cycle
+  // after the first edge that sees the mc_clk logic out of reset, which puts the handshake on the
+  // seventh or eighth mc_clk edge after the release, and the injection then happens on the first READ
+  // frame.
+  task automatic inject_around_mc_release();
+    string what;
+    logic [31:0] value;
+    int release_mc;
+    int taken;
+    int earliest;
+    int latest;
+    earliest = 1000;
+    latest = -1000;
+    for (int offset = -5; offset <= 3; offset++) begin
+      what = $sformatf("INJECT_TX offered %0d cfg_clk cycles from the release of rst_mc_n", offset);
+      drain(20000, what);
+      fork
+        begin
+          @(posedge mc_clk);
+          #(0.1);
+          rst_mc_n = 0;
+          model.forget_all();
+          repeat (16) @(posedge mc_clk);
+          #(0.1);
+          rst_mc_n = 1;
+          release_mc = mc_cycle;
+        end
+        begin
+          @(negedge rst_mc_n);
+          repeat (8 + offset) @(posedge cfg_clk);
+          inject(CONTROL_INJECT_TX);
+        end
+      join
+      taken = checks.write_taken_mc - release_mc;
+      if (taken < earliest) earliest = taken;
+      if (taken > latest) latest = taken;
+      if (taken < 7 || taken > 8)
+        fail($sformatf("%s: write taken %0d mc_clk edges after the release", what, taken));
+      wait_link_up(20000, what);
+      mc_wait(64);
+      control_port::read(REG_ERROR, value);
+      control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
+      inject_begin();
+      expect_pending(what);
+      sched.push_read(sched.pool_line(9500 + offset));
+      inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);
+    end
+    $display("INJECT_TX around the release of rst_mc_n: writes taken %0d to %0d mc_clk edges after the release",
+             earliest, latest);
+  endtask
+
+  // Traffic after a reset must carry no injection
+  task automatic expect_no_injection(input string what);
+    int frames;
+    int naks;
+    int recoveries;
+    frames = checks.tx_injected;
+    naks = dimm.crc_naks;
+    control_port::recoveries(recoveries);
+    random_traffic(40, 50, 400);
+    drain(20000, what);
+    mc_wait(64);
+    if (checks.tx_injected != frames)
+      fail($sformatf("%s: %0d injected frames", what, checks.tx_injected - frames));
+    if (dimm.crc_naks != naks) fail($sformatf("%s: %0d NAKs for a bad CRC", what, dimm.crc_naks - naks));
+    control_port::expect_recoveries(recoveries, 0, what);
+    control_port::check_errors(32'h0, 32'h0, what);
+    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, {what, ", STATUS"});
+  endtask
+
+  // rst_mc_n and rst_cfg_n alone, each with injections armed and with a CONTROL write in flight
+  task automatic inject_resets();
+    string what;
+    logic [31:0] value;
+    logic [31:0] armed [2] = '{CONTROL_INJECT_TX | CONTROL_INJECT_RX, CONTROL_INJECT_TX};
+    logic [31:0] flying [2] = '{CONTROL_INJECT_TX, CONTROL_INJECT_RX};
+    int writes;
+    int carried;
+
+    // rst_mc_n disarms both, and a write carried out just before the reset is cleared with them. The two
+    // rounds leave each toggle at both parities across the reset. The read channel works during the
+    // reset and in the first cycle after it.
+    for (int round = 0; round < 2; round++) begin
+      what = $sformatf("rst_mc_n with injections armed, round %0d", round);
+      drain(20000, what);
+      mc_wait(64);
+      inject(armed[round]);
+      expect_pending(what);
+      writes = checks.control_writes;
+      fork
+        inject(flying[round]);
+        begin
+          wait (checks.control_writes != writes);
+          @(posedge mc_clk);
+          #(0.1);
+          rst_mc_n = 0;
+          model.forget_all();
+          repeat (16) @(posedge mc_clk);
+          #(0.1);
+          rst_mc_n = 1;
+        end
+        begin
+          wait (!rst_mc_n);
+          control_port::read(REG_ID, value);
+          if (value != BLOCK_ID) fail($sformatf("%s: ID read during the reset gave %h", what, value));
+          if (rst_mc_n) fail($sformatf("%s: an ID read took the whole of the reset", what));
+        end
+      join
+      control_port::expect_value(REG_STATUS, 32'h0, 32'h30, {what, ", first read after the reset"});
+      wait_link_up(20000, what);
+      mc_wait(64);
+      control_port::read(REG_ERROR, value);
+      control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
+      expect_no_injection(what);
+      model.inject_settle(what);
+    end
+
+    // A write in the first cfg_clk cycle after the reset waits for the mc_clk logic and is carried out
+    what = "INJECT_TX in the first cycle after rst_mc_n";
+    reset_pulse(0, 4);
+    inject(CONTROL_INJECT_TX);
+    wait_link_up(20000, what);
+    mc_wait(64);
+    control_port::read(REG_ERROR, value);
+    control_port::write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
+    inject_begin();
+    sched.push_read(sched.pool_line(9600));
+    inject_end(1, 1, 1, 1, 32'(1) << ERR_NAK, 32'h0, what);
+
+    // rst_cfg_n leaves both armed and arms nothing, and RECOVERIES starts again from 0
+    what = "rst_cfg_n with injections armed";
+    mc_wait(64);
+    inject(CONTROL_INJECT_TX | CONTROL_INJECT_RX);
+    reset_pulse(1, 4);
+    control_port::expect_value(REG_STATUS, 32'h35, 32'h3F, {what, ", first read after the reset"});
+    inject_begin();
+    if (inject_recoveries != 0) fail($sformatf("%s: RECOVERIES %0d after the reset", what, inject_recoveries));
+    sched.push_read(sched.pool_line(9601));
+    inject_end(1, 1, 2, 2, (32'(1) << ERR_NAK) | (32'(1) << ERR_CRC), 32'h0, what);
+
+    // That write left both toggles at 1 with nothing armed, and the reset returns them to 0, which must
+    // not arm
+    what = "rst_cfg_n with both toggles set";
+    reset_pulse(1, 4);
+    expect_no_injection(what);
+    model.inject_settle(what);
+
+    // rst_cfg_n from a little before an INJECT_TX write to a few cfg_clk edges into it. The write arms
+    // exactly when it is carried out, which axi_bvalid rising shows.
+    carried = 0;
+    for (int phase = -3; phase < 4; phase++) begin
+      int expected;
+      what = $sformatf("INJECT_TX with rst_cfg_n at cfg_clk edge %0d of the access", phase);
+      mc_wait(64);
+      writes = checks.control_writes;
+      fork
+        begin
+          if (phase < 0) begin
+            wait (!rst_cfg_n);
+            repeat (-phase - 1) @(posedge cfg_clk);
+          end
+          inject(CONTROL_INJECT_TX);
+        end
+        begin
+          if (phase >= 0) begin
+            wait (axi_awvalid);
+            repeat (phase) @(posedge cfg_clk);
+          end else begin
+            @(posedge cfg_clk);
+          end
+          #(0.1);
+          rst_cfg_n = 0;
+          repeat (4) @(posedge cfg_clk);
+          #(0.1);
+          rst_cfg_n = 1;
+        end
+      join
+      wait (!control_port::request);
+      expected = checks.control_writes - writes;
+      carried += expected;
+      inject_begin();
+      sched.push_read(sched.pool_line(9610 + phase));
+      inject_end(expected, expected, expected, expected, expected ? 32'(1) << ERR_NAK : 32'h0, 32'h0, what);
+    end
+    $display("INJECT_TX cut by rst_cfg_n: %0d of 7 writes carried out", carried);
+    if (carried == 0 || carried == 7)
+      fail("rst_cfg_n never fell between a write that was carried out and one that was not");
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -835,7 +1410,8 @@
   task automatic test_errors();
     cause_t causes [] = '{CAUSE_CRC, CAUSE_PARITY, CAUSE_SEQUENCE, CAUSE_NO_START, CAUSE_LATE_START,
                           CAUSE_TYPE_SYNC_ACK, CAUSE_TYPE_UNKNOWN, CAUSE_TAG_READ, CAUSE_TAG_WRITE, CAUSE_NAK,
-                          CAUSE_STATUS_READ, CAUSE_STATUS_WRITE, CAUSE_TRAINED, CAUSE_RETRAIN};
+                          CAUSE_STATUS_READ, CAUSE_STATUS_WRITE, CAUSE_TRAINED, CAUSE_RETRAIN, CAUSE_INJECT_TX,
+                          CAUSE_INJECT_RX};
     int prior;
     int syncs;
     bring_up();
@@ -927,6 +1503,7 @@
 
     drain(20000, "errors end");
     control_port::expect_value(REG_FAILED_WRITE, 32'h0, 32'hFFFF, "no failed writes");
+    injection_cases();
   endtask
 
   // Replayed writes in flight against live reads
@@ -1074,10 +1651,10 @@
     bring_up();
 
     // Reset values
-    control_port::expect_value(REG_ID, 32'hB15E_0100, 32'hFFFF_FFFF, "ID");
+    control_port::expect_value(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
     control_port::expect_value(REG_CONFIG, 32'd16, 32'hFF, "CONFIG");
     control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
-    control_port::expect_value(REG_STATUS, 32'h5, 32'hF, "STATUS");
+    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, "STATUS");
     control_port::expect_value(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR");
     control_port::expect_value(REG_IRQ_ENABLE, 32'h600, 32'h1FFF, "IRQ_ENABLE");
     control_port::expect_value(REG_RECOVERIES, 32'h0, 32'hFFFF, "RECOVERIES");
@@ -1091,14 +1668,14 @@
     // Read-only registers ignore writes
     control_port::write(REG_ID, 32'h0, 4'hF);
     control_port::write(REG_CONFIG, 32'hFF, 4'hF);
-    control_port::write(REG_STATUS, 32'h0, 4'hF);
+    control_port::write(REG_STATUS, 32'h3F, 4'hF);
     control_port::write(REG_RECOVERIES, 32'h1234, 4'hF);
     control_port::write(REG_FAILED_WRITE, 32'hFFFF, 4'hF);
     control_port::write(REG_CREDITS, 32'h0, 4'hF);
     control_port::write(8'h40, 32'hFFFF_FFFF, 4'hF);
-    control_port::expect_value(REG_ID, 32'hB15E_0100, 32'hFFFF_FFFF, "ID after a write");
+    control_port::expect_value(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after a write");
     control_port::expect_value(REG_CONFIG, 32'd16, 32'hFF, "CONFIG after a write");
-    control_port::expect_value(REG_STATUS, 32'h5, 32'hF, "STATUS after a write");
+    control_port::expect_value(REG_STATUS, 32'h5, 32'h3F, "STATUS after a write");
     control_port::expect_value(REG_RECOVERIES, 32'h0, 32'hFFFF, "RECOVERIES after a write");
     control_port::expect_value(REG_FAILED_WRITE, 32'h0, 32'hFFFF, "FAILED_WRITE after a write");
     control_port::expect_value(REG_CREDITS, 32'h0000_80FF, 32'hFF_FFFF, "CREDITS after a write");
@@ -1124,7 +1701,7 @@
     if (value[12:0] != 13'h00FF) fail($sformatf("read beside a write returned %h, expected the old 00FF", value));
     control_port::expect_value(REG_IRQ_ENABLE, 32'h0601, 32'h1FFF, "IRQ_ENABLE after the paired write");
     control_port::access(1, REG_TIMEOUT, 32'h0000_0900, 4'hF, 1, REG_ID, value);
-    if (value != 32'hB15E_0100) fail("ID read beside a write");
+    if (value != BLOCK_ID) fail("ID read beside a write");
     control_port::expect_value(REG_TIMEOUT, 32'h900, 32'hFFFF, "TIMEOUT after the paired write");
     control_port::write(REG_TIMEOUT, 32'h800, 4'hF);
 
@@ -1147,6 +1724,7 @@
     if (states.size() < 3) fail($sformatf("STATUS showed only %0d states in a recovery", states.size()));
     control_port::expect_recoveries(prior, 1, "CONTROL.RETRAIN");
     control_port::expect_value(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads zero");
+    control_port::expect_value(REG_STATUS, 32'h0, 32'h30, "STATUS after CONTROL.RETRAIN");
     control_port::expect_value(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after CONTROL.RETRAIN");
 
     // W1C and byte strobes on ERROR, with cfg_irq following ERROR AND IRQ_ENABLE
@@ -1208,6 +1786,7 @@
 
     random_traffic(30, 50, 500);
     drain(20000, "registers end");
+    inject_registers();
     scan_mode_pass_through();
   endtask
 
@@ -1527,6 +2106,7 @@
                    "error during replay");
     end
     drain(20000, "replay errors end");
+    inject_in_every_state();
   endtask
 
   // Each reset alone in traffic, at its minimum length, then all together
@@ -1552,7 +2132,7 @@
         control_port::write(REG_IRQ_ENABLE, 32'h1FFF, 4'hF);
         reset_pulse(1, 4);
         control_port::read(REG_ID, value);
-        if (value != 32'hB15E_0100) fail($sformatf("%s: first read after the reset gave %h", what, value));
+        if (value != BLOCK_ID) fail($sformatf("%s: first read after the reset gave %h", what, value));
         control_port::expect_value(REG_TIMEOUT, 32'h800, 32'hFFFF, what);
         control_port::expect_value(REG_IRQ_ENABLE, 32'h600, 32'h1FFF, what);
         control_port::expect_value(REG_RECOVERIES, 32'h0, 32'hFFFF, what);
@@ -1614,6 +2194,7 @@
       reset_case(which, "random reset");
     end
     drain(20000, "resets end");
+    inject_resets();
   endtask
 
   // Resets at each beat of a frame and each phase of a transfer between clocks
@@ -1653,6 +2234,8 @@
       control_port::check_errors(32'(1) << ERR_PHY_RESET, FRAME_ERRORS | (32'(1) << ERR_NAK), "rst_phy_rx_n in a frame");
     end
 
+    inject_around_mc_release();
+
     // rst_mc_n at each mc_clk cycle of a frame and of a write data transfer
     for (int offset = 0; offset < 4; offset++) begin
       random_traffic(60, 40, 300);
@@ -1695,7 +2278,7 @@
       join
       wait (!control_port::request);
       control_port::read(REG_ID, value);
-      if (value != 32'hB15E_0100) fail($sformatf("first read after rst_cfg_n phase %0d gave %h", phase, value));
+      if (value != BLOCK_ID) fail($sformatf("first read after rst_cfg_n phase %0d gave %h", phase, value));
       control_port::expect_value(REG_IRQ_ENABLE, 32'h600, 32'h1FFF, "IRQ_ENABLE after rst_cfg_n in an access");
     end
     drain(20000, "reset offsets end");
@@ -1743,6 +2326,51 @@
       control_port::check_errors(32'(1) << ERR_TRAINED, FRAME_ERRORS, "rx_trained falling in a frame");
     end
     drain(30000, "FIFO resets end");
+    inject_fifo_reset();
+  endtask
+
+  // rst_phy_tx_n alone while the injected frame waits in a full transmit FIFO, cutting the frame on tx_*.
+  // The injection is armed again and taken by the replay, so exactly one frame with the injected CRC
+  // reaches the DIMM and draws a NAK, besides the NAK for the cut frame.
+  task automatic inject_fifo_reset();
+    string what = "rst_phy_tx_n with an injected frame in the transmit FIFO";
+    int naks;
+    int rejects;
+    int syncs;
+    random_traffic(100, 40, 600);
+    inject_begin();
+    naks = dimm.naks_sent;
+    rejects = dimm.bad_frames;
+    inject(CONTROL_INJECT_TX);
+    control_port::expect_value(REG_STATUS, 32'h10, 32'h10, {what, ", STATUS before the reset"});
+    mc_wait(24);
+    do @(negedge phy_tx_clk); while (!(tx_valid && tx_start));
+    @(negedge phy_tx_clk);
+    rst_phy_tx_n = 0;
+    if (checks.tx_injected != inject_frames)
+      fail($sformatf("%s: the injected frame left before the reset", what));
+    repeat (4) @(posedge phy_tx_clk);
+    #(0.2);
+    rst_phy_tx_n = 1;
+    sched.rate = 40;
+    mc_wait(1500);
+    inject_end(1, 1, 2, 2, (32'(1) << ERR_PHY_RESET) | (32'(1) << ERR_NAK), FRAME_ERRORS, what);
+    $display("%s: the DIMM rejected %0d frames and sent %0d NAKs, %0d of them for a bad CRC", what,
+             dimm.bad_frames - rejects, dimm.naks_sent - naks, dimm.crc_naks - inject_naks);
+
+    // rst_phy_rx_n leaves an armed RX injection for the first RESP frame after its own recovery
+    what = "rst_phy_rx_n with INJECT_RX armed";
+    mc_wait(100);
+    inject_begin();
+    syncs = model.syncs;
+    inject(CONTROL_INJECT_RX);
+    reset_pulse(3, 4);
+    wait_sync(syncs, 20000, what);
+    wait_normal(20000, what);
+    mc_wait(64);
+    control_port::expect_value(REG_STATUS, 32'h25, 32'h3F, {what, ", STATUS after the recovery"});
+    sched.push_read(sched.pool_line(9700));
+    inject_end(0, 0, 2, 2, (32'(1) << ERR_PHY_RESET) | (32'(1) << ERR_CRC), FRAME_ERRORS, what);
   endtask
 
   // Directed cases from the counterexamples of the protocol models
@@ -2403,6 +3031,7 @@
     if (test_name == "fifo_resets") tx_period = 2.56;
     if (test_name == "model_cases") watchdog_ns = 200000.0;
     if (test_name == "persistent") watchdog_ns = 150000.0;
+    if (test_name == "errors") watchdog_ns = 120000.0;
     dimm.tx_period = tx_period;
     sched.seed(seed);
     clocks_ready = 1;
diff -ruN a/tb/bise_eru_tb_pkg.sv b/tb/bise_eru_tb_pkg.sv
--- a/tb/bise_eru_tb_pkg.sv	2026-12-26 11:59:57.355586289 +0000
+++ b/tb/bise_eru_tb_pkg.sv	2026-12-26 12:04:04.398187613 +0000
@@ -32,6 +32,13 @@
   localparam logic [7:0] REG_FAILED_WRITE = 8'h20;
   localparam logic [7:0] REG_CREDITS      = 8'h24;
 
+  localparam logic [31:0] BLOCK_ID = 32'hB15E_0102;
+
+  // CONTROL fields
+  localparam logic [31:0] CONTROL_RETRAIN   = 32'h1;
+  localparam logic [31:0] CONTROL_INJECT_TX = 32'h2;
+  localparam logic [31:0] CONTROL_INJECT_RX = 32'h4;
+
   // ERROR bits
   localparam int ERR_CRC          = 0;
   localparam int ERR_PARITY       = 1;
