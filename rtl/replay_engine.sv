// Replay engine: walks the read and write logs in ring order from their
// oldest outstanding slot to the next issue slot, and merges them by issue
// sequence number into the framer's queue. Each ring asks for one tag word
// per cycle, a cycle ahead of the SRAM read, and keeps up to four words in a
// small ring buffer. A head whose tag is not valid is dropped. The merge
// waits for both heads, or for the other ring to run out, so commands leave
// in issue order.
module replay_engine
  import bise_eru_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      active,
  output logic                      done,

  // Command log, each word two cycles after its request
  output logic [1:0]                replay_read,
  output logic [1:0][TAG_WIDTH-1:0] replay_read_tag,
  input  log_word_t [1:0]           replay_read_word,
  output logic [1:0][TAG_WIDTH-1:0] walk_tag,
  input  logic [1:0]                walk_valid,
  input  logic [1:0][TAG_WIDTH-1:0] walk_start,
  input  logic [1:0][8:0]           walk_length,
  input  logic                      expire_write,
  input  logic [TAG_WIDTH-1:0]      expire_tag,

  // Framer queue
  output logic                      replay_valid,
  input  logic                      replay_ready,
  output command_body_t             replay_command,
  output logic                      replay_expiring
);

  // A word asked for now lands two cycles later. The request does not wait
  // to see whether the head leaves in the same cycle, which keeps it off the
  // merge, so four places are needed for one word a cycle.
  localparam int BUFFER_DEPTH = 4;

  logic                               started;
  logic [1:0][TAG_WIDTH-1:0]          walk_next;
  logic [1:0][8:0]                    walk_left;
  logic [1:0]                         accessing;
  logic [1:0]                         reading;
  log_word_t [1:0][BUFFER_DEPTH-1:0]  buffer;
  logic [1:0][2:0]                    buffer_count;
  logic [1:0][1:0]                    write_place;
  logic [1:0][1:0]                    read_place;
  log_word_t [1:0]                    head;
  logic [1:0][TAG_WIDTH-1:0]          head_tag;
  logic [1:0]                         head_present;
  logic [1:0]                         head_live;
  logic [1:0]                         ring_done;
  logic                               read_older;
  logic [SEQUENCE_WIDTH-1:0]          sequence_gap;
  logic [1:0]                         pick;
  logic [1:0]                         pop;
  logic [1:0]                         room;

  // Heads, checked against the valid bits every cycle. Words arrive in walk
  // order, so the head's tag is a count from the walk's start.
  for (genvar r = 0; r < 2; r++) begin : g_head
    assign head_present[r] = buffer_count[r] != 3'd0;
    assign head[r] = buffer[r][read_place[r]];
    assign walk_tag[r] = head_tag[r];
    assign head_live[r] = head_present[r] && walk_valid[r];
    assign ring_done[r] = walk_left[r] == '0 && !accessing[r] && !reading[r] && !head_present[r];
  end

  // The read head goes first when its number is older modulo 1024
  assign sequence_gap = head[1].sequence_number - head[0].sequence_number;
  assign read_older = !sequence_gap[SEQUENCE_WIDTH-1];

  always_comb begin
    pick = 2'b00;
    if (head_live[0] && head_live[1]) begin
      pick = read_older ? 2'b01 : 2'b10;
    end else if (head_live[0] && ring_done[1]) begin
      pick = 2'b01;
    end else if (head_live[1] && ring_done[0]) begin
      pick = 2'b10;
    end
  end

  assign replay_valid = active && started && |pick;
  assign replay_command = pick[1] ? {head[1].address, head_tag[1], head[1].opcode} : {head[0].address, head_tag[0], head[0].opcode};

  // The command offered is the timeout sweep's candidate, compared ahead of
  // the merge
  logic [1:0] head_expiring;

  assign head_expiring[0] = !expire_write && head_tag[0] == expire_tag;
  assign head_expiring[1] = expire_write && head_tag[1] == expire_tag;
  assign replay_expiring = pick[1] ? head_expiring[1] : head_expiring[0];

  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic [TAG_WIDTH-1:0] next_now;
    logic [8:0]           left_now;

    assign pop[r] = (pick[r] && replay_ready) || (head_present[r] && !walk_valid[r]);

    // The first request goes out in the first cycle of the replay, straight
    // from the walk's start.
    assign next_now = started ? walk_next[r] : walk_start[r];
    assign left_now = started ? walk_left[r] : walk_length[r];

    // Words held, at the SRAM output and in the SRAM, with room for one more
    assign room[r] = buffer_count[r] + 3'(reading[r]) + 3'(accessing[r]) < 3'(BUFFER_DEPTH);
    assign replay_read[r] = active && left_now != '0 && room[r];
    assign replay_read_tag[r] = next_now;

    always_ff @(posedge clock) begin
      if (reset || !active) begin
        walk_next[r] <= '0;
        walk_left[r] <= '0;
        accessing[r] <= 1'b0;
        reading[r] <= 1'b0;
        buffer_count[r] <= '0;
        write_place[r] <= '0;
        read_place[r] <= '0;
        head_tag[r] <= '0;
      end else begin
        walk_next[r] <= next_now + TAG_WIDTH'(replay_read[r]);
        walk_left[r] <= left_now - 9'(replay_read[r]);
        accessing[r] <= replay_read[r];
        reading[r] <= accessing[r];
        buffer_count[r] <= buffer_count[r] + 3'(reading[r]) - 3'(pop[r]);
        write_place[r] <= write_place[r] + 2'(reading[r]);
        read_place[r] <= read_place[r] + 2'(pop[r]);
        if (!started) begin
          head_tag[r] <= walk_start[r];
        end else if (pop[r]) begin
          head_tag[r] <= head_tag[r] + 1'b1;
        end
      end
    end

    // Each word read is written at the next place of the ring buffer, so the
    // writes do not depend on the merge.
    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_place
      logic      place_gated_clock;
      log_word_t word;

      clock_gate u_place_clock_gate (
        .clock       (clock),
        .enable      (reading[r] && write_place[r] == 2'(i)),
        .test_enable (scan_en),
        .gated_clock (place_gated_clock)
      );

      always_ff @(posedge place_gated_clock) begin
        word <= replay_read_word[r];
      end

      assign buffer[r][i] = word;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || !active) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Done once both rings have run out, the last command being queued
  assign done = active && started && &ring_done;

endmodule
