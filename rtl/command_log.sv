// Command log: every command issued, by tag, until the DIMM completes it.
// Tag words sit in two 256x64 SRAMs, write data and masks in five more, and
// each tag's valid bit, retry bit and two-bit timeout age are flops. Every
// SRAM access is decided a cycle ahead and driven from flops, so read data
// comes two cycles after a request. The issue sequence number and a register
// with each ring's oldest number keep issue within 511 of the oldest
// outstanding command, and a timeout sweep after every prescaler tick hands
// expired tags to the receive checker.
module command_log
  import bise_eru_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,

  // Logging from the input stage
  input  logic                        log_valid,
  input  command_body_t               log_command,
  input  logic [DATA_WIDTH-1:0]       log_data,
  input  logic [MASK_WIDTH-1:0]       log_mask,
  output logic                        issue_allowed,

  // Write data for the framer, two cycles after the request
  input  logic                        data_read,
  input  logic [TAG_WIDTH-1:0]        data_read_tag,
  output logic [DATA_WIDTH-1:0]       data_read_data,
  output logic [MASK_WIDTH-1:0]       mask_read_data,

  // Commands sent
  input  logic [2:0]                  sent_read,
  input  logic [2:0][TAG_WIDTH-1:0]   sent_read_tag,
  input  logic                        sent_write,
  input  logic [TAG_WIDTH-1:0]        sent_write_tag,

  // Replay walk, index 0 the read ring and 1 the write ring. A word comes
  // two cycles after its request.
  input  logic [1:0]                  replay_read,
  input  logic [1:0][TAG_WIDTH-1:0]   replay_read_tag,
  output log_word_t [1:0]             replay_read_word,
  input  logic [1:0][TAG_WIDTH-1:0]   walk_tag,
  output logic [1:0]                  walk_valid,
  output logic [1:0][TAG_WIDTH-1:0]   walk_start,
  output logic [1:0][8:0]             walk_length,

  // Receive checker lookups and commits
  input  logic [TAG_WIDTH-1:0]        check_read_tag,
  output logic                        check_read_valid,
  output logic                        check_read_retry,
  input  logic [1:0][TAG_WIDTH-1:0]   check_write_tag,
  output logic [1:0]                  check_write_valid,
  output logic [1:0]                  check_write_retry,
  input  logic                        check_write_pair,
  output logic [1:0]                  check_write_behind,
  input  logic                        commit_read_retire,
  input  logic                        commit_read_retry,
  input  logic [TAG_WIDTH-1:0]        commit_read_tag,
  input  logic [1:0]                  commit_write_retire,
  input  logic [1:0]                  commit_write_retry,
  input  logic [1:0][TAG_WIDTH-1:0]   commit_write_tag,

  // Timeouts
  input  logic                        count_enable,
  input  logic [15:0]                 timeout_period,
  output logic                        expire_valid,
  output logic                        expire_write,
  output logic [TAG_WIDTH-1:0]        expire_tag,
  input  logic                        expire_allowed,
  output logic                        expire_act,
  output logic                        expire_fail,
  output logic                        timeout_event
);

  localparam int TAGS = 256;

  // Tag state, index 0 the read ring and 1 the write ring
  logic [1:0][TAGS-1:0]      tag_valid;
  logic [1:0][TAGS-1:0]      tag_retry;
  logic [1:0][TAGS-1:0][1:0] tag_age;

  logic                      log_write;
  logic [TAG_WIDTH-1:0]      log_tag;
  logic [1:0]                log_ring;
  logic [SEQUENCE_WIDTH-1:0] next_sequence;

  assign log_write = log_command.opcode[1];
  assign log_tag = log_command.tag;
  assign log_ring = {log_valid && log_write, log_valid && !log_write};

  always_ff @(posedge clock) begin
    if (reset) begin
      next_sequence <= '0;
    end else if (log_valid) begin
      next_sequence <= next_sequence + 1'b1;
    end
  end

  // Tag log SRAMs, shared by logging, the replay walk and oldest reloads.
  // A log is written in the cycle after it is decided, and the tag's state
  // follows in the same cycle. The input stage still holds the command then,
  // because it takes the next one a cycle later at the earliest, so only the
  // sequence number needs a copy. The tag state has its own copy of the log
  // tag, which keeps the wide decode off the SRAM address.
  logic [1:0][TAG_WIDTH-1:0] oldest_tag;
  logic [1:0]                reload_read;
  logic [SEQUENCE_WIDTH-1:0] log_sequence;
  logic [1:0]                logged_ring;
  logic [TAG_WIDTH-1:0]      logged_tag;
  logic [1:0]                tag_log_enable;
  // A ring's tag log is written on the edge after the command is logged,
  // which is when logged_ring holds it
  logic [1:0]                tag_log_write;
  assign tag_log_write = logged_ring;
  logic [1:0][TAG_WIDTH-1:0] tag_log_address;
  log_word_t [1:0]           tag_log_read_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      logged_ring <= '0;
    end else begin
      logged_ring <= log_ring;
    end
  end

  always_ff @(posedge clock) begin
    if (log_valid) begin
      log_sequence <= next_sequence;
      logged_tag <= log_tag;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_tag_log
    always_ff @(posedge clock) begin
      if (reset) begin
        tag_log_enable[r] <= 1'b0;
      end else begin
        tag_log_enable[r] <= log_ring[r] || replay_read[r] || reload_read[r];
      end
    end

    always_ff @(posedge clock) begin
      if (log_ring[r]) begin
        tag_log_address[r] <= log_tag;
      end else if (replay_read[r]) begin
        tag_log_address[r] <= replay_read_tag[r];
      end else begin
        tag_log_address[r] <= oldest_tag[r];
      end
    end

    sram_256x64 u_tag_log (
      .clock      (clock),
      .enable     (tag_log_enable[r]),
      .write      (tag_log_write[r]),
      .address    (tag_log_address[r]),
      .write_data ({log_sequence, log_command.opcode, log_command.address}),
      .read_data  (tag_log_read_data[r])
    );
  end

  assign replay_read_word = tag_log_read_data;

  // Write data and mask SRAMs, written a cycle after the log like the tag
  // words. The framer never asks for them in a cycle that logs a write.
  logic                 data_log;
  logic                 data_enable;
  logic                 data_write;
  logic [TAG_WIDTH-1:0] data_address;

  assign data_log = log_ring[1];
  // Written on the edge after a write is logged, when logged_ring holds it
  assign data_write = logged_ring[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      data_enable <= 1'b0;
    end else begin
      data_enable <= data_log || data_read;
    end
  end

  always_ff @(posedge clock) begin
    data_address <= data_log ? log_tag : data_read_tag;
  end

  for (genvar k = 0; k < 4; k++) begin : g_data_log
    sram_256x128 u_data_log (
      .clock      (clock),
      .enable     (data_enable),
      .write      (data_write),
      .address    (data_address),
      .write_data (log_data[128*k +: 128]),
      .read_data  (data_read_data[128*k +: 128])
    );
  end

  sram_256x64 u_mask_log (
    .clock      (clock),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (log_mask),
    .read_data  (mask_read_data)
  );

  // Logging and the reads it shares a port with never meet
  always_ff @(posedge clock) begin
    if (!reset) begin
      data_port_shared: assert (!(data_log && data_read));
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_tag_port
    always_ff @(posedge clock) begin
      if (!reset) begin
        tag_port_shared: assert (!(log_ring[r] && replay_read[r]));
      end
    end
  end

  // Oldest outstanding command of each ring. Reads retire in any order, so
  // the pointer steps over retired tags one per cycle while the ring holds
  // any, and the sequence number is reloaded from the SRAM when the port is
  // free. Until then the old number stands, which is older than the true one
  // and so only stalls issue earlier.
  logic [1:0][TAG_WIDTH-1:0]      issue_tag;
  logic [1:0][SEQUENCE_WIDTH-1:0] oldest_sequence;
  logic [1:0]                     oldest_current;
  logic [1:0]                     oldest_valid;
  logic [1:0]                     ring_empty;
  logic [1:0]                     ring_active;
  logic [1:0]                     reload_access;
  logic [1:0]                     reload_pending;
  logic [1:0][TAG_WIDTH-1:0]      reload_tag;

  for (genvar r = 0; r < 2; r++) begin : g_oldest
    assign oldest_valid[r] = tag_valid[r][oldest_tag[r]];
    assign ring_empty[r] = !(|tag_valid[r]);
    assign reload_read[r] = !oldest_current[r] && oldest_valid[r] && !reload_access[r] && !reload_pending[r] && !log_ring[r] && !replay_read[r];

    always_ff @(posedge clock) begin
      if (reset) begin
        oldest_tag[r] <= '0;
        issue_tag[r] <= '0;
        oldest_sequence[r] <= '0;
        oldest_current[r] <= 1'b0;
        ring_active[r] <= 1'b0;
        reload_access[r] <= 1'b0;
        reload_pending[r] <= 1'b0;
        reload_tag[r] <= '0;
      end else begin
        ring_active[r] <= !ring_empty[r];
        reload_access[r] <= reload_read[r];
        reload_pending[r] <= reload_access[r];
        // The tag follows the pointer until a reload is in flight
        if (!reload_access[r] && !reload_pending[r]) begin
          reload_tag[r] <= oldest_tag[r];
        end
        if (reload_pending[r]) begin
          oldest_sequence[r] <= tag_log_read_data[r].sequence_number;
          oldest_current[r] <= reload_tag[r] == oldest_tag[r];
        end
        if (!oldest_valid[r] && !ring_empty[r]) begin
          oldest_tag[r] <= oldest_tag[r] + 1'b1;
          oldest_current[r] <= 1'b0;
        end
        if (logged_ring[r]) begin
          issue_tag[r] <= logged_tag + 1'b1;
        end
        if (logged_ring[r] && ring_empty[r]) begin
          oldest_tag[r] <= logged_tag;
          oldest_sequence[r] <= log_sequence;
          oldest_current[r] <= 1'b1;
        end
      end
    end
  end

  // Issue check for the next command, with and without a log this cycle.
  // The activity flags lag the log by two cycles, which is safe because a
  // ring that has just filled holds only the newest commands.
  logic [SEQUENCE_WIDTH-1:0] following_sequence;
  logic [1:0]                room_now;
  logic [1:0]                room_after_log;

  assign following_sequence = next_sequence + 1'b1;

  for (genvar r = 0; r < 2; r++) begin : g_issue
    logic [SEQUENCE_WIDTH-1:0] distance_now;
    logic [SEQUENCE_WIDTH-1:0] distance_after_log;
    assign distance_now = next_sequence - oldest_sequence[r];
    assign distance_after_log = following_sequence - oldest_sequence[r];
    assign room_now[r] = !ring_active[r] || !distance_now[SEQUENCE_WIDTH-1];
    assign room_after_log[r] = !ring_active[r] || !distance_after_log[SEQUENCE_WIDTH-1];
  end

  assign issue_allowed = log_valid ? &room_after_log : &room_now;

  // Replay walk over the ring. The oldest pointer never passes a valid tag,
  // so every valid tag lies between it and the next issue slot, and a ring
  // that holds any tag with the pointer on the issue slot is full. The walk
  // is taken in the first cycle of REPLAY, and no tag is logged or retired
  // in RESYNC before it, so the registered activity flag is current then.
  for (genvar r = 0; r < 2; r++) begin : g_walk
    logic [TAG_WIDTH-1:0] span;
    assign span = issue_tag[r] - oldest_tag[r];
    assign walk_start[r] = oldest_tag[r];
    assign walk_length[r] = !ring_active[r] ? 9'd0 : span == '0 ? 9'd256 : {1'b0, span};
    assign walk_valid[r] = tag_valid[r][walk_tag[r]];
  end

  assign check_read_valid = tag_valid[0][check_read_tag];
  assign check_read_retry = tag_retry[0][check_read_tag];

  for (genvar p = 0; p < 2; p++) begin : g_check
    assign check_write_valid[p] = tag_valid[1][check_write_tag[p]];
    assign check_write_retry[p] = tag_retry[1][check_write_tag[p]];
  end

  // Prescaler, reloaded at every tick so that a new period starts cleanly
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_SEARCH,
    SWEEP_ACT
  } sweep_state_t;

  sweep_state_t   sweep_state;
  logic [15:0]    prescaler;
  logic           tick;

  assign tick = sweep_state == SWEEP_IDLE && count_enable && prescaler == 16'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      prescaler <= '0;
    end else if (sweep_state == SWEEP_IDLE && count_enable) begin
      if (prescaler <= 16'd1) begin
        prescaler <= timeout_period;
      end else begin
        prescaler <= prescaler - 1'b1;
      end
    end
  end

  // Timeout sweep. After a tick, expired tags are handled one at a time,
  // reads first and lowest tag first, then writes in issue order from the
  // write ring's oldest tag. A write whose good completion is held behind a
  // lost one was sent after it, so the lost write's timeout always comes
  // first, even where the tag numbers wrap between them. The ages of the rest
  // count up only when none is left, so a tag that has just reached 3 is never
  // taken for one that was already there. A tag sent in the cycle of its
  // timeout keeps going, because the send clears its age.
  logic [1:0][TAGS-1:0]  expired;
  logic [1:0]            expired_any;
  logic [1:0][7:0]       expired_lowest;
  logic [TAGS-1:0]       expired_from_oldest;
  logic [7:0]            expired_first_write;
  logic                  candidate_write;
  logic [TAG_WIDTH-1:0]  candidate_tag;
  logic                  candidate_live;
  logic                  candidate_sent;
  logic                  candidate_retry;
  logic                  age_increment;

  function automatic logic [7:0] lowest_set(input logic [TAGS-1:0] bits);
    logic [TAGS-1:0]      any;
    logic [TAGS-1:0][7:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (TAGS >> (level + 1)); node++) begin
        index[node] = any[2*node] ? index[2*node] : index[2*node+1] | 8'(1 << level);
        any[node] = any[2*node] || any[2*node+1];
      end
    end
    return index[0];
  endfunction

  for (genvar r = 0; r < 2; r++) begin : g_expired
    for (genvar i = 0; i < TAGS; i++) begin : g_tag
      assign expired[r][i] = tag_valid[r][i] && tag_age[r][i] == 2'd3;
    end
    assign expired_any[r] = |expired[r];
    assign expired_lowest[r] = lowest_set(expired[r]);
  end

  // Every valid write tag lies from the oldest pointer up to the issue slot,
  // so the expired writes at or above the pointer are the older ones
  assign expired_from_oldest = expired[1] & ({TAGS{1'b1}} << oldest_tag[1]);
  assign expired_first_write = |expired_from_oldest ? lowest_set(expired_from_oldest) : expired_lowest[1];

  assign candidate_live = expired[candidate_write][candidate_tag];
  assign candidate_retry = tag_retry[candidate_write][candidate_tag];
  assign candidate_sent = candidate_write ? sent_write && sent_write_tag == candidate_tag : |(sent_read & {sent_read_tag[2] == candidate_tag, sent_read_tag[1] == candidate_tag, sent_read_tag[0] == candidate_tag});
  assign expire_valid = sweep_state == SWEEP_ACT && count_enable;
  assign expire_write = candidate_write;
  assign expire_tag = candidate_tag;
  assign expire_fail = candidate_retry;
  assign expire_act = expire_valid && candidate_live && !candidate_sent && expire_allowed;
  assign age_increment = sweep_state == SWEEP_SEARCH && count_enable && !(|expired_any);

  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_state <= SWEEP_IDLE;
      candidate_write <= 1'b0;
      candidate_tag <= '0;
      timeout_event <= 1'b0;
    end else begin
      timeout_event <= expire_act;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (tick) begin
            sweep_state <= SWEEP_SEARCH;
          end
        end
        SWEEP_SEARCH: begin
          candidate_write <= !expired_any[0];
          candidate_tag <= expired_any[0] ? expired_lowest[0] : expired_first_write;
          if (!count_enable || !(|expired_any)) begin
            sweep_state <= SWEEP_IDLE;
          end else begin
            sweep_state <= SWEEP_ACT;
          end
        end
        default: begin
          if (!count_enable || !candidate_live || expire_act) begin
            sweep_state <= count_enable ? SWEEP_SEARCH : SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  // Per-tag state, from one decoder per tag bus. The timeout is applied
  // with each tag's own expired, sent and retry bits rather than through
  // expire_act, which keeps the lookups and the frame decision out of the
  // wide fanout to every tag.
  function automatic logic [TAGS-1:0] decode(input logic enable, input logic [TAG_WIDTH-1:0] tag);
    return {{(TAGS-1){1'b0}}, enable} << tag;
  endfunction

  logic [TAGS-1:0]      commit_read_hit;
  logic [1:0][TAGS-1:0] commit_write_hit;
  logic [TAGS-1:0]      candidate_hit;
  logic [1:0]           expire_ring;
  logic [1:0][TAGS-1:0] send_hit;
  logic [1:0][TAGS-1:0] expire_hit;
  logic [1:0][TAGS-1:0] logged;
  logic [1:0][TAGS-1:0] retired;
  logic [1:0][TAGS-1:0] retried;
  logic [1:0][TAGS-1:0] sent;

  assign commit_read_hit = decode(1'b1, commit_read_tag);
  assign commit_write_hit[0] = decode(1'b1, commit_write_tag[0]);
  assign commit_write_hit[1] = decode(1'b1, commit_write_tag[1]);
  assign candidate_hit = decode(1'b1, candidate_tag);
  assign expire_ring[0] = expire_valid && expire_allowed && !candidate_write;
  assign expire_ring[1] = expire_valid && expire_allowed && candidate_write;
  assign send_hit[0] = decode(sent_read[0], sent_read_tag[0]) | decode(sent_read[1], sent_read_tag[1]) | decode(sent_read[2], sent_read_tag[2]);
  assign send_hit[1] = decode(sent_write, sent_write_tag);

  for (genvar r = 0; r < 2; r++) begin : g_hit
    assign expire_hit[r] = {TAGS{expire_ring[r]}} & candidate_hit & expired[r] & ~send_hit[r];
    assign logged[r] = decode(logged_ring[r], logged_tag);
  end

  assign retired[0] = (commit_read_hit & {TAGS{commit_read_retire}}) | (expire_hit[0] & tag_retry[0]);
  assign retired[1] = (commit_write_hit[0] & {TAGS{commit_write_retire[0]}}) | (commit_write_hit[1] & {TAGS{commit_write_retire[1]}}) | (expire_hit[1] & tag_retry[1]);
  assign retried[0] = (commit_read_hit & {TAGS{commit_read_retry}}) | (expire_hit[0] & ~tag_retry[0]);
  assign retried[1] = (commit_write_hit[0] & {TAGS{commit_write_retry[0]}}) | (commit_write_hit[1] & {TAGS{commit_write_retry[1]}}) | (expire_hit[1] & ~tag_retry[1]);

  // A timeout with the retry bit clear restarts the tag's age like a send
  for (genvar r = 0; r < 2; r++) begin : g_sent
    assign sent[r] = send_hit[r] | logged[r] | (expire_hit[r] & ~tag_retry[r]);
  end

  // Retry bits and ages count only while a tag is valid and are cleared when
  // it is logged, so they need no reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        tag_valid[r] <= logged[r] | (tag_valid[r] & ~retired[r]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int r = 0; r < 2; r++) begin
      tag_retry[r] <= retried[r] | (tag_retry[r] & ~logged[r]);
      for (int i = 0; i < TAGS; i++) begin
        if (sent[r][i]) begin
          tag_age[r][i] <= '0;
        end else if (age_increment) begin
          tag_age[r][i] <= tag_age[r][i] + 1'b1;
        end
      end
    end
  end

  // Older writes outstanding for the checker. The oldest pointer never passes
  // a valid tag, so any valid tag from the pointer up to a completion's own tag
  // is an older write. A second completion beside a first leaves the first's
  // tag out, because the frame settles that one.
  function automatic logic [TAGS-1:0] older_than(input logic [TAG_WIDTH-1:0] oldest, input logic [TAG_WIDTH-1:0] tag);
    logic [TAGS-1:0] from_oldest;
    logic [TAGS-1:0] below_tag;
    from_oldest = {TAGS{1'b1}} << oldest;
    below_tag = ~({TAGS{1'b1}} << tag);
    return tag >= oldest ? from_oldest & below_tag : from_oldest | below_tag;
  endfunction

  logic [TAGS-1:0] pair_hit;

  assign pair_hit = decode(check_write_pair, check_write_tag[0]);
  assign check_write_behind[0] = |(tag_valid[1] & older_than(oldest_tag[1], check_write_tag[0]));
  assign check_write_behind[1] = |(tag_valid[1] & older_than(oldest_tag[1], check_write_tag[1]) & ~pair_hit);

endmodule
