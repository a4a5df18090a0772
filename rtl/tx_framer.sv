// Transmit framer: the command input stage, logging, frame packing and CRC.
// The input stage holds one command (and a write's data) until it is logged,
// and logged or replayed commands wait in a four-entry queue in issue order.
// A frame is decided in one cycle, its write data is read from the log SRAMs
// in the next and arrives for its first beat, and the three beats pass one
// per cycle through the CRC stage into the transmit FIFO, so frames follow
// each other every three cycles.
module tx_framer
  import bise_eru_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,

  // Scheduler
  input  logic                      sch_cmd_valid,
  output logic                      sch_cmd_ready,
  input  command_t                  sch_cmd,
  input  logic                      sch_wr_valid,
  output logic                      sch_wr_ready,
  input  logic [DATA_WIDTH-1:0]     sch_wr_data,
  input  logic [MASK_WIDTH-1:0]     sch_wr_mask,

  // Recovery sequencer
  input  link_state_t               link_state,
  input  logic                      normal_next,
  input  logic                      sync_request,
  input  logic [7:0]                sync_number,
  output logic                      busy,
  output logic                      replay_queued,

  // Match window
  output logic                      stage_read,
  output logic [ADDRESS_WIDTH-1:0]  stage_address,
  input  logic                      read_hold,
  output logic                      window_push,
  output logic [ADDRESS_WIDTH-1:0]  window_push_address,
  output logic [TAG_WIDTH-1:0]      window_push_tag,

  // Command log
  output logic                      log_valid,
  output command_body_t             log_command,
  output logic [DATA_WIDTH-1:0]     log_data,
  output logic [MASK_WIDTH-1:0]     log_mask,
  input  logic                      issue_allowed,
  output logic                      data_read,
  output logic [TAG_WIDTH-1:0]      data_read_tag,
  input  logic [DATA_WIDTH-1:0]     data_read_data,
  input  logic [MASK_WIDTH-1:0]     mask_read_data,
  output logic [2:0]                sent_read,
  output logic [2:0][TAG_WIDTH-1:0] sent_read_tag,
  output logic                      sent_write,
  output logic [TAG_WIDTH-1:0]      sent_write_tag,
  input  logic                      expire_act,
  input  logic                      expire_fail,
  input  logic                      expire_write,
  input  logic [TAG_WIDTH-1:0]      expire_tag,

  // Replay engine
  input  logic                      replay_valid,
  output logic                      replay_ready,
  input  command_body_t             replay_command,
  input  logic                      replay_expiring,

  // Credits
  input  logic [CREDIT_WIDTH-1:0]   command_credits,
  input  logic [CREDIT_WIDTH-1:0]   write_credits,
  output logic [1:0]                take_commands,
  output logic                      take_write,

  // Control registers
  input  logic                      inject_toggle,
  input  logic                      inject_reset,
  output logic                      inject_pending,

  // Transmit FIFO
  output logic                      fifo_write_valid,
  output logic [BEAT_WIDTH-1:0]     fifo_write_data,
  output logic                      fifo_write_start,
  input  logic                      fifo_write_clear,
  input  logic [6:0]                fifo_write_free,
  input  logic [6:0]                fifo_write_position,
  input  logic [6:0]                fifo_read_position
);

  localparam int QUEUE_DEPTH = 4;

  // A frame is decided with up to three earlier beats not yet written and a
  // free count that lags the write pointer by a cycle, so eight free entries
  // always cover the frame.
  localparam int FIFO_RESERVE = 8;

  logic link_normal;
  logic link_replay;
  logic link_resync;
  logic link_stopped;

  assign link_normal = link_state == LINK_NORMAL;
  assign link_replay = link_state == LINK_REPLAY;
  assign link_resync = link_state == LINK_RESYNC;
  assign link_stopped = !(link_normal || link_replay || link_resync);

  // Input stage
  logic                  stage_full;
  logic                  stage_write;
  logic                  stage_data_taken;
  command_body_t         stage_command;
  logic [DATA_WIDTH-1:0] stage_data;
  logic [MASK_WIDTH-1:0] stage_mask;
  logic                  command_accept;
  logic                  data_accept;
  logic                  queue_room;
  logic                  log_read;
  logic                  log_write;
  logic                  stage_full_next;
  logic                  stage_write_next;
  logic                  stage_data_taken_next;
  logic                  data_gated_clock;

  assign command_accept = sch_cmd_valid && sch_cmd_ready;
  assign data_accept = sch_wr_valid && sch_wr_ready;

  assign log_read = stage_full && !stage_write && link_normal && !read_hold && queue_room;
  assign log_write = stage_full && stage_write && stage_data_taken && link_normal && queue_room;
  assign log_valid = log_read || log_write;

  assign stage_full_next = command_accept || (stage_full && !log_valid);
  assign stage_write_next = command_accept ? sch_cmd.body.opcode[1] : stage_write;
  assign stage_data_taken_next = !command_accept && (stage_data_taken || data_accept);

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_full <= 1'b0;
      stage_write <= 1'b0;
      stage_data_taken <= 1'b0;
      sch_cmd_ready <= 1'b0;
      sch_wr_ready <= 1'b0;
    end else begin
      stage_full <= stage_full_next;
      stage_write <= stage_write_next;
      stage_data_taken <= stage_data_taken_next;
      sch_cmd_ready <= !stage_full_next && normal_next && issue_allowed;
      sch_wr_ready <= stage_full_next && stage_write_next && !stage_data_taken_next;
    end
  end

  logic command_gated_clock;

  clock_gate u_command_clock_gate (
    .clock       (clock),
    .enable      (command_accept),
    .test_enable (scan_en),
    .gated_clock (command_gated_clock)
  );

  always_ff @(posedge command_gated_clock) begin
    stage_command <= sch_cmd.body;
  end

  clock_gate u_data_clock_gate (
    .clock       (clock),
    .enable      (data_accept),
    .test_enable (scan_en),
    .gated_clock (data_gated_clock)
  );

  always_ff @(posedge data_gated_clock) begin
    stage_data <= sch_wr_data;
    stage_mask <= sch_wr_mask;
  end

  assign stage_read = stage_full && !stage_write;
  assign stage_address = stage_command.address;
  assign log_command = stage_command;
  assign log_data = stage_data;
  assign log_mask = stage_mask;

  // Frame queue
  command_body_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [1:0]                      queue_head;
  logic [2:0]                      queue_count;
  logic                            queue_push;
  command_body_t                   queue_push_entry;
  logic [1:0]                      queue_pop_count;
  command_body_t [2:0]             head_entry;
  logic [2:0]                      head_valid;
  logic [2:0]                      head_write;
  logic [QUEUE_DEPTH-1:0]          entry_retired;
  logic [2:0]                      head_retired;
  logic                            drop_head;

  assign queue_room = queue_count != 3'(QUEUE_DEPTH);
  assign replay_ready = link_replay && queue_room;
  assign queue_push = log_valid || (replay_valid && replay_ready);
  assign queue_push_entry = log_valid ? stage_command : replay_command;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      head_entry[k] = queue_entry[2'(queue_head + 2'(k))];
      head_valid[k] = queue_count > 3'(k);
      head_write[k] = head_entry[k].opcode[1];
      head_retired[k] = entry_retired[2'(queue_head + 2'(k))];
    end
  end

  // Replayed commands still waiting for their frame. Live traffic resumes
  // only when they have all started, so that every replayed write in flight
  // is already in the match window. Only replayed commands are queued in
  // REPLAY, and NORMAL starts with the queue empty, so the link state tells
  // the two kinds apart.
  assign replay_queued = link_replay && queue_count != '0;

  // Frame decision
  logic             decided_delay;
  logic [2:0]       beat_active;
  logic             sync_pending;
  logic             slot_free;
  logic             fifo_room;
  logic             credit_one;
  logic             credit_two;
  logic             credit_three;
  logic             write_credit;
  logic             queue_frames;
  logic             send_sync;
  logic             send_write;
  logic             send_read;
  logic             second_read;
  logic             third_read;
  logic             decide;
  frame_type_t      decided_type;
  logic [7:0]       frame_sequence;
  logic [31:0]      header;
  logic [SLOT_WIDTH-1:0] slot0;
  logic [SLOT_WIDTH-1:0] slot1;
  logic [SLOT_WIDTH-1:0] slot2;
  logic             queue_frame;
  logic             decided_write;
  logic [1:0]       frame_commands;

  assign slot_free = !decided_delay && !beat_active[0];
  assign fifo_room = fifo_write_free >= 7'(FIFO_RESERVE) && !fifo_write_clear;
  assign credit_one = command_credits != '0;
  assign credit_two = command_credits > 8'd1;
  assign credit_three = command_credits > 8'd2;
  assign write_credit = write_credits != '0;
  assign queue_frames = link_normal || link_replay;

  // A live write being logged takes the data SRAMs' next cycle, so a write
  // frame waits one cycle rather than read them. A retired command at the
  // head leaves the queue without a frame, and one further back ends the
  // frame before it.
  assign drop_head = head_valid[0] && head_retired[0];
  assign send_sync = link_resync && sync_pending;
  assign send_write = queue_frames && head_valid[0] && !head_retired[0] && head_write[0] && credit_one && write_credit && !log_write;
  assign send_read = queue_frames && head_valid[0] && !head_retired[0] && !head_write[0] && credit_one;
  assign second_read = head_valid[1] && !head_retired[1] && !head_write[1] && credit_two;
  assign third_read = send_read && second_read && head_valid[2] && !head_retired[2] && !head_write[2] && credit_three;
  assign decide = slot_free && fifo_room && (send_sync || send_write || send_read);

  always_comb begin
    if (send_sync) begin
      decided_type = FRAME_SYNC;
    end else if (head_write[0]) begin
      decided_type = FRAME_WRITE;
    end else begin
      decided_type = FRAME_READ;
    end
  end

  assign header = frame_header(decided_type, frame_sequence);

  // The SYNC names itself with the sync number, which its SYNC_ACK echoes
  assign slot0 = send_sync ? {56'h0, sync_number} : {2'b00, head_entry[0]};
  assign slot1 = (send_read && second_read) ? {2'b00, head_entry[1]} : '0;

  always_comb begin
    if (send_sync) begin
      slot2 = '0;
    end else if (send_write) begin
      slot2 = second_read ? {2'b00, head_entry[1]} : '0;
    end else begin
      slot2 = third_read ? {2'b00, head_entry[2]} : '0;
    end
  end

  always_comb begin
    if (!queue_frame) begin
      frame_commands = 2'd0;
    end else if (third_read) begin
      frame_commands = 2'd3;
    end else if (second_read) begin
      frame_commands = 2'd2;
    end else begin
      frame_commands = 2'd1;
    end
  end

  assign queue_frame = decide && !send_sync;
  assign queue_pop_count = drop_head ? 2'd1 : frame_commands;
  assign decided_write = queue_frame && send_write;
  assign take_commands = frame_commands;
  assign take_write = decided_write;

  // Queue storage
  always_ff @(posedge clock) begin
    if (reset || link_stopped) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + queue_pop_count;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop_count);
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    command_body_t entry;
    logic          entry_gated_clock;

    clock_gate u_entry_clock_gate (
      .clock       (clock),
      .enable      (queue_push && 2'(queue_head + 2'(queue_count)) == 2'(k)),
      .test_enable (scan_en),
      .gated_clock (entry_gated_clock)
    );

    always_ff @(posedge entry_gated_clock) begin
      entry <= queue_push_entry;
    end

    assign queue_entry[k] = entry;
  end

  // Retired commands in the queue. A replayed command waits here for credits,
  // and its tag can be retired meanwhile by its second timeout, which must
  // keep it off the link. Nothing else retires a tag that has not been sent
  // since the SYNC. A send in the same cycle wins, because the log then
  // takes no timeout. Only replayed commands are queued in REPLAY.
  logic timeout_retire;
  logic push_retiring;

  assign timeout_retire = expire_act && expire_fail;
  assign push_retiring = timeout_retire && link_replay && replay_expiring;

  always_ff @(posedge clock) begin
    if (reset || link_stopped) begin
      entry_retired <= '0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue_push && 2'(queue_head + 2'(queue_count)) == 2'(k)) begin
          entry_retired[k] <= push_retiring;
        end else if (timeout_retire && queue_entry[k].opcode[1] == expire_write && queue_entry[k].tag == expire_tag) begin
          entry_retired[k] <= 1'b1;
        end
      end
    end
  end

  // Reports of the commands sent
  assign data_read = decided_write;
  assign data_read_tag = head_entry[0].tag;

  assign sent_read[0] = queue_frame && send_read;
  assign sent_read[1] = queue_frame && send_read && second_read;
  assign sent_read[2] = queue_frame && (send_read ? third_read : second_read);
  assign sent_read_tag[0] = head_entry[0].tag;
  assign sent_read_tag[1] = head_entry[1].tag;
  assign sent_read_tag[2] = send_read ? head_entry[2].tag : head_entry[1].tag;
  assign sent_write = decided_write;
  assign sent_write_tag = head_entry[0].tag;

  assign window_push = decided_write && link_replay;
  assign window_push_address = head_entry[0].address;
  assign window_push_tag = head_entry[0].tag;

  // Frame header, slots and sequence
  logic [31:0]           header_q;
  logic [SLOT_WIDTH-1:0] slot0_q;
  logic [SLOT_WIDTH-1:0] slot1_q;
  logic [SLOT_WIDTH-1:0] slot2_q;
  logic                  frame_write;
  logic                  head_gated_clock;
  logic                  frame_gated_clock;

  // The SYNC is the first frame after every stop, so it carries sequence 0
  always_ff @(posedge clock) begin
    if (reset || link_stopped) begin
      sync_pending <= 1'b0;
      frame_sequence <= 8'd0;
    end else begin
      sync_pending <= sync_request || (sync_pending && !(decide && send_sync));
      if (decide) begin
        frame_sequence <= frame_sequence + 8'd1;
      end
    end
  end

  clock_gate u_head_clock_gate (
    .clock       (clock),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clock (head_gated_clock)
  );

  always_ff @(posedge head_gated_clock) begin
    header_q <= header;
    slot0_q <= slot0;
    slot1_q <= slot1;
    slot2_q <= slot2;
    frame_write <= decided_write;
  end

  // A write's mask and data leave the SRAMs in the cycle of its first beat,
  // two cycles after the decision. That beat takes the mask and the first
  // data bits straight from the SRAM outputs, and the rest of the data slot
  // is held for the next two beats.
  logic [SLOT_WIDTH-1:0]             slot1_sent;
  logic [DATA_IN_BEAT0-1:0]          data_first;
  logic [DATA_WIDTH-1:DATA_IN_BEAT0] frame_data;

  assign slot1_sent = frame_write ? mask_read_data : slot1_q;
  assign data_first = frame_write ? data_read_data[DATA_IN_BEAT0-1:0] : '0;

  clock_gate u_frame_clock_gate (
    .clock       (clock),
    .enable      (beat_active[0]),
    .test_enable (scan_en),
    .gated_clock (frame_gated_clock)
  );

  always_ff @(posedge frame_gated_clock) begin
    frame_data <= frame_write ? data_read_data[DATA_WIDTH-1:DATA_IN_BEAT0] : '0;
  end

  // Beat sequence. A frame already decided is finished when the link stops,
  // so the transmit FIFO only ever holds whole frames.
  logic [BEAT_WIDTH-1:0] beat;

  always_ff @(posedge clock) begin
    if (reset) begin
      decided_delay <= 1'b0;
      beat_active <= '0;
    end else begin
      decided_delay <= decide;
      beat_active <= {beat_active[1:0], decided_delay};
    end
  end

  always_comb begin
    beat = '0;
    if (beat_active[0]) begin
      beat = {data_first, slot2_q, slot1_sent, slot0_q, header_q};
    end
    if (beat_active[1]) begin
      beat = frame_data[DATA_IN_BEAT0 +: DATA_IN_BEAT1];
    end
    if (beat_active[2]) begin
      beat = {32'h0, frame_data[DATA_WIDTH-1 -: DATA_IN_BEAT2]};
    end
  end

  // CRC stage
  logic                  crc_valid;
  logic                  crc_start;
  logic                  crc_last;
  logic [BEAT_WIDTH-1:0] crc_beat;
  logic [31:0]           crc_remainder;
  logic                  crc_inject;
  logic                  inject_take;

  always_ff @(posedge clock) begin
    if (reset) begin
      crc_valid <= 1'b0;
      crc_start <= 1'b0;
      crc_last <= 1'b0;
    end else begin
      crc_valid <= |beat_active;
      crc_start <= beat_active[0];
      crc_last <= beat_active[2];
    end
  end

  logic crc_gated_clock;

  clock_gate u_crc_clock_gate (
    .clock       (clock),
    .enable      (|beat_active),
    .test_enable (scan_en),
    .gated_clock (crc_gated_clock)
  );

  // crc_inject shares the CRC registers' gated clock, because its path into
  // the FIFO SRAM's write data needs that branch's clock lead for hold.
  always_ff @(posedge crc_gated_clock) begin
    crc_beat <= beat;
    crc_remainder <= crc_update(beat_active[0] ? CRC_START : crc_remainder, beat);
    if (beat_active[0]) begin
      crc_inject <= inject_take;
    end
  end

  assign busy = decided_delay || |beat_active || crc_valid;

  // Error injection
  // The next READ or WRITE frame to start after a command takes the
  // injection, and it stays pending until the frame's CRC beat has left the
  // transmit FIFO. A clear of the FIFO before then drops the frame, so the
  // injection is armed again for the next one.
  logic       inject_command;
  logic       frame_read_write;
  logic       inject_seen;
  logic       inject_armed;
  logic       inject_taken;
  logic       inject_queued;
  logic       inject_sent;
  logic       inject_written;
  logic       inject_left;
  logic       inject_lost;
  logic [6:0] inject_position;
  logic [6:0] inject_distance;

  assign inject_command = (inject_toggle != inject_seen) && !inject_reset;

  // A frame starts as its first beat enters the CRC stage, with its type
  // still in header_q. Only SYNC (3) has both low bits of the type set. A
  // frame that starts after the link has stopped goes out while the DIMM may
  // still ignore everything until the SYNC, so it takes no injection.
  assign frame_read_write = header_q[1:0] != 2'b11;
  assign inject_take = beat_active[0] && queue_frames && frame_read_write && inject_armed && !inject_taken && !inject_queued && !inject_sent;
  assign inject_written = crc_last && crc_inject;

  // The read pointer seen is at most 63 entries behind the CRC beat's entry,
  // so the difference wraps to 64 or more until the pointer has passed it
  assign inject_distance = 7'(fifo_read_position - inject_position - 7'd1);
  assign inject_left = inject_distance < 7'd64;
  assign inject_lost = (inject_taken || inject_queued) && fifo_write_clear;
  assign inject_pending = inject_armed || inject_taken || inject_queued;

  // inject_seen has no reset and follows the toggle through an mc_clk reset,
  // so the toggle's level is not taken for a command when the reset ends.
  always_ff @(posedge clock) begin
    inject_seen <= inject_toggle;
  end

  // The flags run on the ungated clock, so a command is seen while the link is idle
  always_ff @(posedge clock) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_taken <= 1'b0;
      inject_queued <= 1'b0;
      inject_sent <= 1'b0;
    end else begin
      inject_armed <= (inject_armed && !inject_take) || inject_command || inject_lost;
      inject_taken <= (inject_taken && !inject_written && !fifo_write_clear) || inject_take;
      inject_queued <= (inject_queued && !inject_left && !fifo_write_clear) || (inject_taken && inject_written && !fifo_write_clear);

      // The DIMM ignores every frame after the bad one until the next SYNC,
      // so a second injection waits until the link has stopped
      inject_sent <= (inject_sent && queue_frames) || (inject_queued && inject_left && !fifo_write_clear);
    end
  end

  always_ff @(posedge clock) begin
    if (inject_written) begin
      inject_position <= fifo_write_position;
    end
  end

  // Transmit FIFO write
  // An injected frame goes out with bit 0 of its CRC inverted
  assign fifo_write_valid = crc_valid;
  assign fifo_write_start = crc_start;
  assign fifo_write_data = crc_last ? {crc_finish(crc_remainder) ^ {31'h0, crc_inject}, crc_beat[DATA_IN_BEAT2-1:0]} : crc_beat;

endmodule
