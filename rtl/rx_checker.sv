// Receive checker: takes one beat per cycle from the receive FIFO, runs the
// CRC over the frame and holds its slots until every check is known. A frame
// that passes retires its tags, returns credits and leaves on the scheduler
// ports, read data through a register stage halfway up to the north edge,
// except for good responses that would pass a failed or lost write
// completion, which are held back for the replay. Tags that the timeout sweep
// retires with an error share the same output stage.
module rx_checker
  import bise_eru_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_en,

  // Receive FIFO
  input  logic                        fifo_read_valid,
  output logic                        fifo_read_ready,
  input  logic [BEAT_WIDTH-1:0]       fifo_read_data,
  input  logic                        fifo_read_start,
  input  logic                        fifo_read_clear,

  // Recovery sequencer
  input  link_state_t                 link_state,
  input  logic                        cause_pending,
  input  logic [7:0]                  sync_number,
  output logic                        sync_ack,
  output logic [ERROR_COUNT-1:0]      error_event,
  output logic                        cause,

  // Command log
  output logic [TAG_WIDTH-1:0]        check_read_tag,
  input  logic                        check_read_valid,
  input  logic                        check_read_retry,
  output logic [1:0][TAG_WIDTH-1:0]   check_write_tag,
  input  logic [1:0]                  check_write_valid,
  input  logic [1:0]                  check_write_retry,
  output logic                        check_write_pair,
  input  logic [1:0]                  check_write_behind,
  output logic                        commit_read_retire,
  output logic                        commit_read_retry,
  output logic [TAG_WIDTH-1:0]        commit_read_tag,
  output logic [1:0]                  commit_write_retire,
  output logic [1:0]                  commit_write_retry,
  output logic [1:0][TAG_WIDTH-1:0]   commit_write_tag,
  input  logic                        expire_valid,
  input  logic                        expire_write,
  input  logic [TAG_WIDTH-1:0]        expire_tag,
  output logic                        expire_allowed,
  input  logic                        expire_act,
  input  logic                        expire_fail,

  // Credits
  output logic                        credit_load,
  output logic                        credit_give,
  output logic [CREDIT_WIDTH-1:0]     given_commands,
  output logic [CREDIT_WIDTH-1:0]     given_writes,

  // Scheduler
  output logic                        sch_rd_valid,
  output logic [TAG_WIDTH-1:0]        sch_rd_tag,
  output logic [DATA_WIDTH-1:0]       sch_rd_data,
  output logic                        sch_rd_error,
  output logic                        sch_wr_done_valid,
  output logic [TAG_WIDTH-1:0]        sch_wr_done_tag,
  output logic                        write_failed,

  // Control registers
  input  logic                        inject_toggle,
  input  logic                        inject_reset,
  output logic                        inject_pending
);

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [3:0]           status;
    logic [3:0]           kind;
  } response_t;

  logic link_live;
  logic link_resync;

  assign link_live = link_state == LINK_NORMAL || link_state == LINK_REPLAY;
  assign link_resync = link_state == LINK_RESYNC;

  // Beat stage
  logic                  beat_valid;
  logic                  beat_start;
  logic [BEAT_WIDTH-1:0] beat;
  logic [1:0]            beat_position;
  logic                  beat_first;
  logic                  beat_middle;
  logic                  beat_last;
  logic                  beat_misplaced;

  assign fifo_read_ready = !reset;

  always_ff @(posedge clock) begin
    if (reset || fifo_read_clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fifo_read_valid;
    end
  end

  logic beat_gated_clock;

  clock_gate u_beat_clock_gate (
    .clock       (clock),
    .enable      (fifo_read_valid),
    .test_enable (scan_en),
    .gated_clock (beat_gated_clock)
  );

  always_ff @(posedge beat_gated_clock) begin
    beat_start <= fifo_read_start;
    beat <= fifo_read_data;
  end

  // A start flag always begins a new frame. A partial frame before it, or a
  // beat with no frame to belong to, is dropped, and is a framing error in
  // normal operation and replay. Elsewhere the flush and the retrain leave
  // such pieces behind.
  assign beat_first = beat_valid && beat_start;
  assign beat_middle = beat_valid && !beat_start && beat_position == 2'd1;
  assign beat_last = beat_valid && !beat_start && beat_position == 2'd2;
  assign beat_misplaced = beat_valid && (beat_start ? beat_position != 2'd0 : beat_position == 2'd0);

  always_ff @(posedge clock) begin
    if (reset || fifo_read_clear) begin
      beat_position <= 2'd0;
    end else if (beat_first) begin
      beat_position <= 2'd1;
    end else if (beat_middle) begin
      beat_position <= 2'd2;
    end else if (beat_last) begin
      beat_position <= 2'd0;
    end
  end

  // Frame head, from the first beat
  logic                  check_valid;
  logic                  head_valid;
  frame_type_t           head_type;
  logic [7:0]            head_sequence;
  logic [CREDIT_WIDTH-1:0] head_commands;
  logic [CREDIT_WIDTH-1:0] head_writes;
  logic                  head_parity_ok;
  logic                  head_names_sync;
  response_t [2:0]       head_slot;
  logic [31:0]           data_first;
  logic [255:0]          data_middle;
  logic                  head_gated_clock;
  logic                  middle_gated_clock;

  always_ff @(posedge clock) begin
    if (reset || fifo_read_clear) begin
      head_valid <= 1'b0;
    end else if (beat_first) begin
      head_valid <= 1'b1;
    end else if (check_valid || beat_misplaced) begin
      head_valid <= 1'b0;
    end
  end

  clock_gate u_head_clock_gate (
    .clock       (clock),
    .enable      (beat_first),
    .test_enable (scan_en),
    .gated_clock (head_gated_clock)
  );

  always_ff @(posedge head_gated_clock) begin
    head_type <= frame_type_t'(beat[3:0]);
    head_sequence <= beat[11:4];
    head_commands <= beat[19:12];
    head_writes <= beat[27:20];
    head_parity_ok <= !(^beat[31:0]);
    head_names_sync <= beat[95:32] == {56'h0, sync_number};
    head_slot[0] <= beat[32 +: 16];
    head_slot[1] <= beat[96 +: 16];
    head_slot[2] <= beat[160 +: 16];
    data_first <= beat[224 +: DATA_IN_BEAT0];
  end

  clock_gate u_middle_clock_gate (
    .clock       (clock),
    .enable      (beat_middle),
    .test_enable (scan_en),
    .gated_clock (middle_gated_clock)
  );

  always_ff @(posedge middle_gated_clock) begin
    data_middle <= beat;
  end

  // CRC, one beat per cycle. The last beat runs with its CRC field zeroed.
  logic [31:0] crc_remainder;
  logic [31:0] crc_received;
  logic        inject_take;

  always_ff @(posedge clock) begin
    if (beat_first || beat_middle || beat_last) begin
      crc_remainder <= crc_update(beat_first ? CRC_START : crc_remainder, beat_last ? {32'h0, beat[DATA_IN_BEAT2-1:0]} : beat);
    end
  end

  // Read data climbs to a register stage halfway up the die
  logic [DATA_WIDTH-1:0] data_midway;
  logic                  midway_gated_clock;

  clock_gate u_midway_clock_gate (
    .clock       (clock),
    .enable      (beat_last),
    .test_enable (scan_en),
    .gated_clock (midway_gated_clock)
  );

  always_ff @(posedge midway_gated_clock) begin
    data_midway <= {beat[DATA_IN_BEAT2-1:0], data_middle, data_first};
    crc_received <= beat[BEAT_WIDTH-1 -: 32] ^ {31'h0, inject_take};
  end

  // Tag lookups in the log, taken while the last beat is in the beat stage.
  // An earlier frame has committed by then, and the timeout sweep leaves the
  // tags named here alone until this frame has committed.
  logic       lookup_read_valid;
  logic       lookup_read_retry;
  logic [1:0] lookup_write_valid;
  logic [1:0] lookup_write_retry;
  logic [1:0] lookup_write_behind;
  logic [1:0] write_behind;

  assign check_read_tag = head_slot[0].tag;
  assign check_write_tag[0] = head_slot[1].tag;
  assign check_write_tag[1] = head_slot[2].tag;

  always_ff @(posedge clock) begin
    if (reset || fifo_read_clear) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= beat_last && head_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_last) begin
      lookup_read_valid <= check_read_valid;
      lookup_read_retry <= check_read_retry;
      lookup_write_valid <= check_write_valid;
      lookup_write_retry <= check_write_retry;
      lookup_write_behind <= write_behind;
    end
  end

  // Frame checks
  logic [7:0] expected_sequence;
  logic       crc_ok;
  logic       type_response;
  logic       type_sync_ack;
  logic       type_nak;
  logic       type_stale;
  logic       type_ok;
  logic       sequence_ok;
  logic       kinds_ok;
  logic       tags_ok;
  logic       frame_ok;
  logic [2:0] slot_used;

  assign crc_ok = crc_finish(crc_remainder) == crc_received;
  assign type_response = head_type == FRAME_RESP;
  assign type_sync_ack = head_type == FRAME_SYNC_ACK;
  assign type_nak = head_type == FRAME_NAK;

  // While the SYNC_ACK is awaited, every other frame was sent before the DIMM
  // saw the SYNC, a SYNC_ACK of an earlier SYNC included, and is dropped
  // without an error.
  assign type_stale = link_resync && !(type_sync_ack && head_sequence == 8'd0 && head_names_sync);

  // The flush and the retrain cut frames and skip sequence numbers, so
  // sequence gaps count only while frames are taken.
  always_comb begin
    if (link_resync) begin
      type_ok = type_sync_ack || type_response || type_nak;
    end else begin
      type_ok = type_response || type_nak;
    end
    sequence_ok = !link_live || head_sequence == expected_sequence;
  end

  assign slot_used[0] = head_slot[0].kind == SLOT_READ_RESPONSE;
  assign slot_used[1] = head_slot[1].kind == SLOT_WRITE_COMPLETION;
  assign slot_used[2] = head_slot[2].kind == SLOT_WRITE_COMPLETION;

  // Write order. The DIMM completes writes in arrival order, so a completion
  // with an older write still outstanding means that the older completion was
  // lost. The command log finds older outstanding writes among its valid tags,
  // leaving out slot 1's tag for slot 2 when both are used.
  assign check_write_pair = slot_used[1];
  assign write_behind = check_write_behind;

  // Good responses held back. A completion behind a lost one is held, and so
  // is a completion in a later slot than a write that goes to replay, and the
  // read response beside such a write, because its issue order against the
  // write is not known here. A held response is replayed. An error status is
  // never held, so that a failing write starts its recovery before a later
  // response of its line can be taken.
  logic [2:0] slot_bad;
  logic [2:0] slot_retry;
  logic [2:0] slot_replaying;
  logic [2:1] slot_behind;
  logic [2:0] slot_held;
  logic [2:0] slot_retiring;

  for (genvar s = 0; s < 3; s++) begin : g_status
    assign slot_bad[s] = head_slot[s].status != 4'd0;
  end

  assign slot_retry = {lookup_write_retry, lookup_read_retry};
  assign slot_replaying = slot_used & slot_bad & ~slot_retry;
  assign slot_behind[1] = lookup_write_behind[0];
  assign slot_behind[2] = lookup_write_behind[1] || (slot_used[1] && lookup_write_behind[0]);
  assign slot_held[0] = slot_replaying[1] || slot_replaying[2];
  assign slot_held[1] = slot_behind[1];
  assign slot_held[2] = slot_behind[2] || (slot_used[1] && slot_replaying[1]);

  // What each slot does once the frame is accepted is decided here, so that
  // the accept term meets a register in the commit stage
  assign slot_retiring = slot_used & ((slot_bad & slot_retry) | (~slot_bad & ~slot_held));

  assign kinds_ok = !type_response || type_stale || ((slot_used[0] || head_slot[0].kind == SLOT_EMPTY) && (slot_used[1] || head_slot[1].kind == SLOT_EMPTY) && (slot_used[2] || head_slot[2].kind == SLOT_EMPTY));
  assign tags_ok = !type_response || type_stale || ((!slot_used[0] || lookup_read_valid) && (!slot_used[1] || lookup_write_valid[0]) && (!slot_used[2] || lookup_write_valid[1]) && !(slot_used[1] && slot_used[2] && head_slot[1].tag == head_slot[2].tag));
  assign frame_ok = crc_ok && head_parity_ok && type_ok && sequence_ok && kinds_ok && tags_ok;

  always_ff @(posedge clock) begin
    if (reset) begin
      expected_sequence <= 8'd0;
    end else if (check_valid && crc_ok) begin
      expected_sequence <= head_sequence + 8'd1;
    end
  end

  // Error injection
  // The next RESP frame checked while the link is live takes an armed
  // injection. Bit 0 of its received CRC is inverted on the way into
  // crc_received, so the frame fails as one received with a bad CRC would.
  logic inject_command;
  logic inject_seen;
  logic inject_armed;

  assign inject_command = (inject_toggle != inject_seen) && !inject_reset;
  assign inject_take = inject_armed && beat_last && head_valid && type_response && link_live;
  assign inject_pending = inject_armed;

  // inject_seen has no reset and follows the toggle through an mc_clk reset,
  // so the toggle's level is not taken for a command when the reset ends.
  always_ff @(posedge clock) begin
    inject_seen <= inject_toggle;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      inject_armed <= 1'b0;
    end else begin
      inject_armed <= (inject_armed && !inject_take) || inject_command;
    end
  end

  // Commit stage
  logic                  commit_valid;
  logic                  commit_sync_ack;
  logic [CREDIT_WIDTH-1:0] commit_commands;
  logic [CREDIT_WIDTH-1:0] commit_writes;
  response_t [2:0]       commit_slot;
  logic [2:0]            commit_used;
  logic [2:0]            commit_retiring;
  logic [2:0]            commit_replaying;
  logic                  accept_response;
  logic                  accept_sync_ack;
  logic [2:0]            slot_failed;
  logic [2:0]            slot_retried;
  logic [ERROR_COUNT-1:0] check_event;
  logic                  check_cause;

  always_ff @(posedge clock) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= check_valid && frame_ok && !type_nak && !type_stale;
    end
  end

  logic commit_gated_clock;

  clock_gate u_commit_clock_gate (
    .clock       (clock),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clock (commit_gated_clock)
  );

  always_ff @(posedge commit_gated_clock) begin
    commit_sync_ack <= type_sync_ack;
    commit_commands <= head_commands;
    commit_writes <= head_writes;
    commit_slot <= head_slot;
    commit_used <= slot_used;
    commit_retiring <= slot_retiring;
    commit_replaying <= slot_replaying;
  end

  assign accept_response = commit_valid && !commit_sync_ack && link_live && !cause_pending;
  assign accept_sync_ack = commit_valid && commit_sync_ack && link_resync && !cause_pending;

  // A response with an error status is retried once through recovery, and
  // retired with an error when it fails again.
  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign slot_failed[s] = accept_response && commit_retiring[s] && commit_slot[s].status != 4'd0;
    assign slot_retried[s] = accept_response && commit_replaying[s];
  end

  assign commit_read_tag = commit_slot[0].tag;
  assign commit_read_retire = accept_response && commit_retiring[0];
  assign commit_read_retry = slot_retried[0];
  assign commit_write_tag[0] = commit_slot[1].tag;
  assign commit_write_tag[1] = commit_slot[2].tag;
  assign commit_write_retire = {2{accept_response}} & commit_retiring[2:1];
  assign commit_write_retry = slot_retried[2:1];

  assign credit_load = accept_sync_ack;
  assign credit_give = accept_response;
  assign given_commands = commit_commands;
  assign given_writes = commit_writes;

  // Events, from the checks of the last beat and from the commit
  always_comb begin
    check_event = '0;
    if (check_valid) begin
      check_event[ERROR_CRC] = !crc_ok;
      check_event[ERROR_PARITY] = crc_ok && !head_parity_ok;
      check_event[ERROR_SEQUENCE] = crc_ok && !sequence_ok;
      check_event[ERROR_FRAMING] = crc_ok && !(type_ok && kinds_ok);
      check_event[ERROR_TAG] = crc_ok && !tags_ok;
      check_event[ERROR_NAK] = crc_ok && head_parity_ok && type_nak && !type_stale;
    end
    check_event[ERROR_FRAMING] = check_event[ERROR_FRAMING] || (beat_misplaced && link_live);
  end

  assign check_cause = |check_event;

  // Scheduler outputs
  logic                 read_return;
  logic                 expire_read;
  logic                 expire_write_out;
  logic                 write_second;
  logic [TAG_WIDTH-1:0] write_second_tag;
  logic                 write_second_failed;
  logic                 output_gated_clock;
  logic                 write_first;
  logic [TAG_WIDTH-1:0] write_first_tag;
  logic                 write_first_failed;
  logic                 write_busy;
  logic                 expire_conflict;

  assign read_return = commit_read_retire;
  assign write_busy = |commit_write_retire || write_second;

  // The sweep waits while a frame in flight names its tag, and for a free
  // output cycle in case it retires the tag with an error.
  always_comb begin
    if (expire_write) begin
      expire_conflict = (head_valid && head_slot[1].tag == expire_tag && slot_used[1]) || (head_valid && head_slot[2].tag == expire_tag && slot_used[2]) || (commit_valid && commit_used[1] && commit_slot[1].tag == expire_tag) || (commit_valid && commit_used[2] && commit_slot[2].tag == expire_tag);
    end else begin
      expire_conflict = (head_valid && slot_used[0] && head_slot[0].tag == expire_tag) || (commit_valid && commit_used[0] && commit_slot[0].tag == expire_tag);
    end
  end

  assign expire_allowed = expire_valid && !expire_conflict && !(expire_write ? write_busy : read_return);
  assign expire_read = expire_act && expire_fail && !expire_write;
  assign expire_write_out = expire_act && expire_fail && expire_write;

  assign write_first = commit_write_retire[0] || commit_write_retire[1];
  assign write_first_tag = commit_write_retire[0] ? commit_slot[1].tag : commit_slot[2].tag;
  assign write_first_failed = commit_write_retire[0] ? slot_failed[1] : slot_failed[2];

  clock_gate u_output_clock_gate (
    .clock       (clock),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clock (output_gated_clock)
  );

  always_ff @(posedge output_gated_clock) begin
    sch_rd_data <= data_midway;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sch_rd_valid <= 1'b0;
      sch_rd_tag <= '0;
      sch_rd_error <= 1'b0;
      sch_wr_done_valid <= 1'b0;
      sch_wr_done_tag <= '0;
      write_failed <= 1'b0;
      write_second <= 1'b0;
      write_second_tag <= '0;
      write_second_failed <= 1'b0;
      sync_ack <= 1'b0;
      error_event <= '0;
      cause <= 1'b0;
    end else begin
      sch_rd_valid <= read_return || expire_read;
      if (read_return || expire_read) begin
        sch_rd_tag <= read_return ? commit_slot[0].tag : expire_tag;
        sch_rd_error <= expire_read || slot_failed[0];
      end

      sch_wr_done_valid <= write_second || write_first || expire_write_out;
      write_failed <= write_second ? write_second_failed : write_first ? write_first_failed : expire_write_out;
      if (write_second) begin
        sch_wr_done_tag <= write_second_tag;
      end else if (write_first) begin
        sch_wr_done_tag <= write_first_tag;
      end else if (expire_write_out) begin
        sch_wr_done_tag <= expire_tag;
      end

      // Completions of one frame leave in slot order, the second a cycle later
      write_second <= &commit_write_retire;
      if (&commit_write_retire) begin
        write_second_tag <= commit_slot[2].tag;
        write_second_failed <= slot_failed[2];
      end

      sync_ack <= accept_sync_ack;
      error_event <= check_event;
      error_event[ERROR_STATUS] <= |(slot_failed | slot_retried);
      error_event[ERROR_READ_FAILED] <= slot_failed[0] || expire_read;
      error_event[ERROR_WRITE_FAILED] <= |slot_failed[2:1] || expire_write_out;
      cause <= check_cause || |slot_retried;
    end
  end

  // Read data must leave within six cycles of the FIFO read of its frame's
  // last beat. Here it takes four: one into the beat stage, two to the
  // commit and one to the port.
  always_ff @(posedge clock) begin
    if (!reset && $past(read_return)) begin
      read_return_bound: assert (sch_rd_valid && $past(beat_last, 3));
    end
  end

endmodule
