diff -ruN a/rtl/bise_eru.sv b/rtl/bise_eru.sv
--- a/rtl/bise_eru.sv	2026-12-26 11:57:08.322040643 +0000
+++ b/rtl/bise_eru.sv	2026-12-26 12:11:57.132259212 +0000
@@ -245,6 +245,8 @@
   logic                  tx_fifo_write_clear;
   logic                  tx_fifo_peer_reset;
   logic [6:0]            tx_fifo_write_free;
+  logic [6:0]            tx_fifo_write_position;
+  logic [6:0]            tx_fifo_write_read_position;
   logic                  tx_fifo_read_valid;
   logic                  tx_fifo_read_ready;
   logic [BEAT_WIDTH-1:0] tx_fifo_read_data;
@@ -271,6 +273,11 @@
   logic                   write_failed_event;
   logic [TAG_WIDTH-1:0]   write_failed_tag;
   logic [7:0]             replay_writes_in_flight;
+  logic                   inject_tx_toggle;
+  logic                   inject_rx_toggle;
+  logic                   inject_reset;
+  logic                   inject_tx_pending;
+  logic                   inject_rx_pending;
 
   tx_framer u_tx_framer (
     .clock               (mc_clock),
@@ -320,11 +327,16 @@
     .write_credits       (write_credits),
     .take_commands       (take_commands),
     .take_write          (take_write),
+    .inject_toggle       (inject_tx_toggle),
+    .inject_reset        (inject_reset),
+    .inject_pending      (inject_tx_pending),
     .fifo_write_valid    (tx_fifo_write_valid),
     .fifo_write_data     (tx_fifo_write_data),
     .fifo_write_start    (tx_fifo_write_start),
     .fifo_write_clear    (tx_fifo_write_clear),
-    .fifo_write_free     (tx_fifo_write_free)
+    .fifo_write_free     (tx_fifo_write_free),
+    .fifo_write_position (tx_fifo_write_position),
+    .fifo_read_position  (tx_fifo_write_read_position)
   );
 
   command_log u_command_log (
@@ -430,7 +442,10 @@
     .sch_rd_error        (sch_rd_error),
     .sch_wr_done_valid   (sch_wr_done_valid),
     .sch_wr_done_tag     (sch_wr_done_tag),
-    .write_failed        (write_failed)
+    .write_failed        (write_failed),
+    .inject_toggle       (inject_rx_toggle),
+    .inject_reset        (inject_reset),
+    .inject_pending      (inject_rx_pending)
   );
 
   recovery_sequencer u_recovery_sequencer (
@@ -511,27 +526,29 @@
 
   // Transmit path
   link_fifo u_tx_fifo (
-    .write_clock      (mc_clock),
-    .write_reset      (mc_reset),
-    .write_flush      (tx_flush),
-    .write_clear      (tx_fifo_write_clear),
-    .write_peer_reset (tx_fifo_peer_reset),
-    .write_valid      (tx_fifo_write_valid),
-    .write_ready      (),
-    .write_data       (tx_fifo_write_data),
-    .write_start      (tx_fifo_write_start),
-    .write_free       (tx_fifo_write_free),
-    .read_clock       (phy_tx_clock),
-    .read_reset       (phy_tx_reset),
-    .read_flush       (1'b0),
-    .read_clear       (tx_fifo_read_clear),
-    .read_peer_reset  (),
-    .read_valid       (tx_fifo_read_valid),
-    .read_ready       (tx_fifo_read_ready),
-    .read_data        (tx_fifo_read_data),
-    .read_start       (tx_fifo_read_start),
-    .read_count       (tx_fifo_read_count),
-    .scan_en          (scan_en)
+    .write_clock         (mc_clock),
+    .write_reset         (mc_reset),
+    .write_flush         (tx_flush),
+    .write_clear         (tx_fifo_write_clear),
+    .write_peer_reset    (tx_fifo_peer_reset),
+    .write_valid         (tx_fifo_write_valid),
+    .write_ready         (),
+    .write_data          (tx_fifo_write_data),
+    .write_start         (tx_fifo_write_start),
+    .write_free          (tx_fifo_write_free),
+    .write_position      (tx_fifo_write_position),
+    .write_read_position (tx_fifo_write_read_position),
+    .read_clock          (phy_tx_clock),
+    .read_reset          (phy_tx_reset),
+    .read_flush          (1'b0),
+    .read_clear          (tx_fifo_read_clear),
+    .read_peer_reset     (),
+    .read_valid          (tx_fifo_read_valid),
+    .read_ready          (tx_fifo_read_ready),
+    .read_data           (tx_fifo_read_data),
+    .read_start          (tx_fifo_read_start),
+    .read_count          (tx_fifo_read_count),
+    .scan_en             (scan_en)
   );
 
   phy_tx_port u_phy_tx_port (
@@ -566,27 +583,29 @@
   );
 
   link_fifo u_rx_fifo (
-    .write_clock      (phy_rx_clock),
-    .write_reset      (phy_rx_reset),
-    .write_flush      (1'b0),
-    .write_clear      (),
-    .write_peer_reset (),
-    .write_valid      (rx_fifo_write_valid),
-    .write_ready      (rx_fifo_write_ready),
-    .write_data       (rx_fifo_write_data),
-    .write_start      (rx_fifo_write_start),
-    .write_free       (),
-    .read_clock       (mc_clock),
-    .read_reset       (mc_reset),
-    .read_flush       (rx_flush),
-    .read_clear       (rx_fifo_read_clear),
-    .read_peer_reset  (rx_fifo_peer_reset),
-    .read_valid       (rx_fifo_read_valid),
-    .read_ready       (rx_fifo_read_ready),
-    .read_data        (rx_fifo_read_data),
-    .read_start       (rx_fifo_read_start),
-    .read_count       (),
-    .scan_en          (scan_en)
+    .write_clock         (phy_rx_clock),
+    .write_reset         (phy_rx_reset),
+    .write_flush         (1'b0),
+    .write_clear         (),
+    .write_peer_reset    (),
+    .write_valid         (rx_fifo_write_valid),
+    .write_ready         (rx_fifo_write_ready),
+    .write_data          (rx_fifo_write_data),
+    .write_start         (rx_fifo_write_start),
+    .write_free          (),
+    .write_position      (),
+    .write_read_position (),
+    .read_clock          (mc_clock),
+    .read_reset          (mc_reset),
+    .read_flush          (rx_flush),
+    .read_clear          (rx_fifo_read_clear),
+    .read_peer_reset     (rx_fifo_peer_reset),
+    .read_valid          (rx_fifo_read_valid),
+    .read_ready          (rx_fifo_read_ready),
+    .read_data           (rx_fifo_read_data),
+    .read_start          (rx_fifo_read_start),
+    .read_count          (),
+    .scan_en             (scan_en)
   );
 
   sync_bit u_trained_sync (
@@ -601,6 +620,7 @@
   ) u_csr_axi (
     .clock                   (cfg_clock),
     .reset                   (cfg_reset),
+    .mc_reset                (mc_reset),
     .axi_awvalid             (axi_awvalid),
     .axi_awready             (axi_awready),
     .axi_awaddr              (axi_awaddr),
@@ -620,9 +640,14 @@
     .axi_rresp               (axi_rresp),
     .cfg_irq                 (cfg_irq),
     .retrain_pulse           (retrain_pulse),
+    .inject_tx_toggle        (inject_tx_toggle),
+    .inject_rx_toggle        (inject_rx_toggle),
+    .inject_reset            (inject_reset),
     .timeout_period          (timeout_period),
     .link_state              (link_state),
     .reads_held              (reads_held),
+    .inject_tx_pending       (inject_tx_pending),
+    .inject_rx_pending       (inject_rx_pending),
     .error_events            (error_events),
     .recovery_event          (recovery_event),
     .write_failed_event      (write_failed_event),
diff -ruN a/rtl/csr_axi.sv b/rtl/csr_axi.sv
--- a/rtl/csr_axi.sv	2026-12-26 11:57:08.322588709 +0000
+++ b/rtl/csr_axi.sv	2026-12-26 12:43:49.479779241 +0000
@@ -11,6 +11,7 @@
 ) (
   input  logic        clock,
   input  logic        reset,
+  input  logic        mc_reset,
 
   // Address bits 1:0 and the upper half of write data reach no register
   /* verilator lint_off UNUSEDSIGNAL */
@@ -35,10 +36,15 @@
   output logic        cfg_irq,
 
   output logic        retrain_pulse,
+  output logic        inject_tx_toggle,
+  output logic        inject_rx_toggle,
+  output logic        inject_reset,
   output logic [15:0] timeout_period,
 
   input  logic [2:0]  link_state,
   input  logic        reads_held,
+  input  logic        inject_tx_pending,
+  input  logic        inject_rx_pending,
   input  logic [12:0] error_events,
   input  logic        recovery_event,
   input  logic        write_failed_event,
@@ -59,7 +65,7 @@
   localparam logic [5:0] FAILED_WRITE = 6'h08;
   localparam logic [5:0] CREDITS = 6'h09;
 
-  localparam logic [31:0] ID_VALUE = 32'hB15E0100;
+  localparam logic [31:0] ID_VALUE = 32'hB15E0102;
   localparam logic [12:0] IRQ_ENABLE_RESET = 13'h0600;
   localparam logic [15:0] TIMEOUT_RESET = 16'h0800;
 
@@ -82,6 +88,7 @@
 
   logic        address_free;
   logic        data_free;
+  logic        mc_reset_seen;
 
   // The readies drop in the first cycle of reset, so nothing is taken while the registers clear
   assign axi_awready = address_free && !reset;
@@ -102,9 +109,22 @@
     end else begin
       address_held <= address_held_next;
       data_held <= data_held_next;
-      address_free <= !address_held_next;
-      data_free <= !data_held_next;
       axi_bvalid <= write_now || (axi_bvalid && !axi_bready);
+
+      // Writes are held off from the first edge that sees the mc_clk reset
+      // until a cycle after it ends, because an INJECT write carried out then
+      // would be lost
+      address_free <= !address_held_next && !mc_reset && !mc_reset_seen;
+      data_free <= !data_held_next && !mc_reset && !mc_reset_seen;
+    end
+  end
+
+  // mc_clk reset status
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      mc_reset_seen <= 1'b1;
+    end else begin
+      mc_reset_seen <= mc_reset;
     end
   end
 
@@ -135,7 +155,7 @@
     case (axi_araddr[7:2])
       ID:           read_value = ID_VALUE;
       CONFIG:       read_value[7:0] = 8'(MATCH_WINDOW_DEPTH);
-      STATUS:       read_value[3:0] = {reads_held, link_state};
+      STATUS:       read_value[5:0] = {inject_rx_pending, inject_tx_pending, reads_held, link_state};
       ERROR:        read_value[12:0] = error_bits;
       IRQ_ENABLE:   read_value[12:0] = irq_enable;
       RECOVERIES:   read_value[15:0] = recoveries;
@@ -182,10 +202,20 @@
       failed_tag <= '0;
       failed_writes <= '0;
       retrain_pulse <= 1'b0;
+      inject_tx_toggle <= 1'b0;
+      inject_rx_toggle <= 1'b0;
       cfg_irq <= 1'b0;
     end else begin
       retrain_pulse <= write_control && write_strobe[0] && write_data[0];
 
+      // Each INJECT write flips its toggle, and mc_clk arms on every change
+      if (write_control && write_strobe[0] && write_data[1]) begin
+        inject_tx_toggle <= !inject_tx_toggle;
+      end
+      if (write_control && write_strobe[0] && write_data[2]) begin
+        inject_rx_toggle <= !inject_rx_toggle;
+      end
+
       // A cause in the cycle of its clear keeps the bit set
       if (write_error) begin
         error_bits <= (error_bits & ~(write_data[12:0] & write_mask[12:0])) | error_events;
@@ -214,4 +244,11 @@
     end
   end
 
+  // The reset returns the toggles to 0, and mc_clk ignores their changes
+  // while this is high. It is a cycle late, so that a write carried out at
+  // the edge where the reset rises still arms its injection.
+  always_ff @(posedge clock) begin
+    inject_reset <= reset;
+  end
+
 endmodule
diff -ruN a/rtl/link_fifo.sv b/rtl/link_fifo.sv
--- a/rtl/link_fifo.sv	2026-12-26 11:57:08.322653429 +0000
+++ b/rtl/link_fifo.sv	2026-12-26 11:57:26.270663771 +0000
@@ -17,6 +17,8 @@
   input  logic [255:0] write_data,
   input  logic         write_start,
   output logic [6:0]   write_free,
+  output logic [6:0]   write_position,
+  output logic [6:0]   write_read_position,
   input  logic         read_clock,
   input  logic         read_reset,
   input  logic         read_flush,
@@ -100,6 +102,9 @@
   assign write_accept = write_valid && write_ready;
   assign write_pointer_next = write_pointer + 7'(write_accept);
 
+  assign write_position = write_pointer;
+  assign write_read_position = read_pointer_seen;
+
   always_ff @(posedge write_clock) begin
     if (write_clearing) begin
       write_pointer <= '0;
diff -ruN a/rtl/rx_checker.sv b/rtl/rx_checker.sv
--- a/rtl/rx_checker.sv	2026-12-26 11:57:08.323243858 +0000
+++ b/rtl/rx_checker.sv	2026-12-26 12:11:57.131625632 +0000
@@ -58,7 +58,12 @@
   output logic                        sch_rd_error,
   output logic                        sch_wr_done_valid,
   output logic [TAG_WIDTH-1:0]        sch_wr_done_tag,
-  output logic                        write_failed
+  output logic                        write_failed,
+
+  // Control registers
+  input  logic                        inject_toggle,
+  input  logic                        inject_reset,
+  output logic                        inject_pending
 );
 
   typedef struct packed {
@@ -187,6 +192,7 @@
   // CRC, one beat per cycle. The last beat runs with its CRC field zeroed.
   logic [31:0] crc_remainder;
   logic [31:0] crc_received;
+  logic        inject_take;
 
   always_ff @(posedge clock) begin
     if (beat_first || beat_middle || beat_last) begin
@@ -207,7 +213,7 @@
 
   always_ff @(posedge midway_gated_clock) begin
     data_midway <= {beat[DATA_IN_BEAT2-1:0], data_middle, data_first};
-    crc_received <= beat[BEAT_WIDTH-1 -: 32];
+    crc_received <= beat[BEAT_WIDTH-1 -: 32] ^ {31'h0, inject_take};
   end
 
   // Tag lookups in the log, taken while the last beat is in the beat stage.
@@ -290,6 +296,32 @@
     end
   end
 
+  // Error injection
+  // The next RESP frame checked while the link is live takes an armed
+  // injection. Bit 0 of its received CRC is inverted on the way into
+  // crc_received, so the frame fails as one received with a bad CRC would.
+  logic inject_command;
+  logic inject_seen;
+  logic inject_armed;
+
+  assign inject_command = (inject_toggle != inject_seen) && !inject_reset;
+  assign inject_take = inject_armed && beat_last && head_valid && type_response && link_live;
+  assign inject_pending = inject_armed;
+
+  // inject_seen has no reset and follows the toggle through an mc_clk reset,
+  // so the toggle's level is not taken for a command when the reset ends.
+  always_ff @(posedge clock) begin
+    inject_seen <= inject_toggle;
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      inject_armed <= 1'b0;
+    end else begin
+      inject_armed <= (inject_armed && !inject_take) || inject_command;
+    end
+  end
+
   // Commit stage
   logic                  commit_valid;
   logic                  commit_sync_ack;
diff -ruN a/rtl/tx_framer.sv b/rtl/tx_framer.sv
--- a/rtl/tx_framer.sv	2026-12-26 11:57:08.323642097 +0000
+++ b/rtl/tx_framer.sv	2026-12-26 13:31:41.274400165 +0000
@@ -68,12 +68,19 @@
   output logic [1:0]                take_commands,
   output logic                      take_write,
 
+  // Control registers
+  input  logic                      inject_toggle,
+  input  logic                      inject_reset,
+  output logic                      inject_pending,
+
   // Transmit FIFO
   output logic                      fifo_write_valid,
   output logic [BEAT_WIDTH-1:0]     fifo_write_data,
   output logic                      fifo_write_start,
   input  logic                      fifo_write_clear,
-  input  logic [6:0]                fifo_write_free
+  input  logic [6:0]                fifo_write_free,
+  input  logic [6:0]                fifo_write_position,
+  input  logic [6:0]                fifo_read_position
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -457,6 +464,8 @@
   logic                  crc_last;
   logic [BEAT_WIDTH-1:0] crc_beat;
   logic [31:0]           crc_remainder;
+  logic                  crc_inject;
+  logic                  inject_take;
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -479,16 +488,87 @@
     .gated_clock (crc_gated_clock)
   );
 
+  // crc_inject shares the CRC registers' gated clock, because its path into
+  // the FIFO SRAM's write data needs that branch's clock lead for hold.
   always_ff @(posedge crc_gated_clock) begin
     crc_beat <= beat;
     crc_remainder <= crc_update(beat_active[0] ? CRC_START : crc_remainder, beat);
+    if (beat_active[0]) begin
+      crc_inject <= inject_take;
+    end
   end
 
   assign busy = decided_delay || |beat_active || crc_valid;
 
+  // Error injection
+  // The next READ or WRITE frame to start after a command takes the
+  // injection, and it stays pending until the frame's CRC beat has left the
+  // transmit FIFO. A clear of the FIFO before then drops the frame, so the
+  // injection is armed again for the next one.
+  logic       inject_command;
+  logic       frame_read_write;
+  logic       inject_seen;
+  logic       inject_armed;
+  logic       inject_taken;
+  logic       inject_queued;
+  logic       inject_sent;
+  logic       inject_written;
+  logic       inject_left;
+  logic       inject_lost;
+  logic [6:0] inject_position;
+  logic [6:0] inject_distance;
+
+  assign inject_command = (inject_toggle != inject_seen) && !inject_reset;
+
+  // A frame starts as its first beat enters the CRC stage, with its type
+  // still in header_q. Only SYNC (3) has both low bits of the type set. A
+  // frame that starts after the link has stopped goes out while the DIMM may
+  // still ignore everything until the SYNC, so it takes no injection.
+  assign frame_read_write = header_q[1:0] != 2'b11;
+  assign inject_take = beat_active[0] && queue_frames && frame_read_write && inject_armed && !inject_taken && !inject_queued && !inject_sent;
+  assign inject_written = crc_last && crc_inject;
+
+  // The read pointer seen is at most 63 entries behind the CRC beat's entry,
+  // so the difference wraps to 64 or more until the pointer has passed it
+  assign inject_distance = 7'(fifo_read_position - inject_position - 7'd1);
+  assign inject_left = inject_distance < 7'd64;
+  assign inject_lost = (inject_taken || inject_queued) && fifo_write_clear;
+  assign inject_pending = inject_armed || inject_taken || inject_queued;
+
+  // inject_seen has no reset and follows the toggle through an mc_clk reset,
+  // so the toggle's level is not taken for a command when the reset ends.
+  always_ff @(posedge clock) begin
+    inject_seen <= inject_toggle;
+  end
+
+  // The flags run on the ungated clock, so a command is seen while the link is idle
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      inject_armed <= 1'b0;
+      inject_taken <= 1'b0;
+      inject_queued <= 1'b0;
+      inject_sent <= 1'b0;
+    end else begin
+      inject_armed <= (inject_armed && !inject_take) || inject_command || inject_lost;
+      inject_taken <= (inject_taken && !inject_written && !fifo_write_clear) || inject_take;
+      inject_queued <= (inject_queued && !inject_left && !fifo_write_clear) || (inject_taken && inject_written && !fifo_write_clear);
+
+      // The DIMM ignores every frame after the bad one until the next SYNC,
+      // so a second injection waits until the link has stopped
+      inject_sent <= (inject_sent && queue_frames) || (inject_queued && inject_left && !fifo_write_clear);
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (inject_written) begin
+      inject_position <= fifo_write_position;
+    end
+  end
+
   // Transmit FIFO write
+  // An injected frame goes out with bit 0 of its CRC inverted
   assign fifo_write_valid = crc_valid;
   assign fifo_write_start = crc_start;
-  assign fifo_write_data = crc_last ? {crc_finish(crc_remainder), crc_beat[DATA_IN_BEAT2-1:0]} : crc_beat;
+  assign fifo_write_data = crc_last ? {crc_finish(crc_remainder) ^ {31'h0, crc_inject}, crc_beat[DATA_IN_BEAT2-1:0]} : crc_beat;
 
 endmodule
