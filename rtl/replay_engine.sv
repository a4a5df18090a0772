// Replay engine: walks the read and write logs in ring order from their
// oldest outstanding slot to the next issue slot, and merges them by issue
// sequence number into the framer's queue. Each ring reads one tag word per
// cycle into a two-entry buffer, and a head whose tag is not valid is
// dropped. The merge waits for both heads, or for the other ring to run out,
// so commands leave in issue order.
module replay_engine
  import bise_eru_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      active,
  output logic                      done,

  // Command log
  output logic [1:0]                replay_read,
  output logic [1:0][TAG_WIDTH-1:0] replay_read_tag,
  input  log_word_t [1:0]           replay_read_word,
  output logic [1:0][TAG_WIDTH-1:0] walk_tag,
  input  logic [1:0]                walk_valid,
  input  logic [1:0][TAG_WIDTH-1:0] walk_start,
  input  logic [1:0][8:0]           walk_length,

  // Framer queue
  output logic                      replay_valid,
  input  logic                      replay_ready,
  output command_body_t             replay_command
);

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    log_word_t            word;
  } head_t;

  logic                       started;
  logic [1:0][TAG_WIDTH-1:0]  walk_next;
  logic [1:0][8:0]            walk_left;
  logic [1:0]                 reading;
  logic [1:0][TAG_WIDTH-1:0]  reading_tag;
  head_t [1:0][1:0]           buffer;
  logic [1:0][1:0]            buffer_count;
  logic [1:0]                 head_present;
  logic [1:0]                 head_live;
  logic [1:0]                 ring_done;
  logic                       read_older;
  logic [SEQUENCE_WIDTH-1:0]  sequence_gap;
  logic [1:0]                 pick;
  logic [1:0]                 pop;
  logic [1:0]                 room;

  // Heads, checked against the valid bits every cycle
  for (genvar r = 0; r < 2; r++) begin : g_head
    assign head_present[r] = buffer_count[r] != 2'd0;
    assign walk_tag[r] = buffer[r][0].tag;
    assign head_live[r] = head_present[r] && walk_valid[r];
    assign ring_done[r] = walk_left[r] == '0 && !reading[r] && !head_present[r];
  end

  // The read head goes first when its number is older modulo 1024
  assign sequence_gap = buffer[1][0].word.sequence_number - buffer[0][0].word.sequence_number;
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
  assign replay_command = pick[1] ? {buffer[1][0].word.address, buffer[1][0].tag, buffer[1][0].word.opcode} : {buffer[0][0].word.address, buffer[0][0].tag, buffer[0][0].word.opcode};

  for (genvar r = 0; r < 2; r++) begin : g_ring
    assign pop[r] = (pick[r] && replay_ready) || (head_present[r] && !walk_valid[r]);

    // One word may be in the SRAM and one in the buffer behind the head
    assign room[r] = 2'(buffer_count[r]) + 2'(reading[r]) - 2'(pop[r]) < 2'd2;
    assign replay_read[r] = active && started && walk_left[r] != '0 && room[r];
    assign replay_read_tag[r] = walk_next[r];

    always_ff @(posedge clock) begin
      if (reset || !active) begin
        walk_next[r] <= '0;
        walk_left[r] <= '0;
        reading[r] <= 1'b0;
        buffer_count[r] <= '0;
      end else if (!started) begin
        walk_next[r] <= walk_start[r];
        walk_left[r] <= walk_length[r];
      end else begin
        reading[r] <= replay_read[r];
        if (replay_read[r]) begin
          walk_next[r] <= walk_next[r] + 1'b1;
          walk_left[r] <= walk_left[r] - 1'b1;
        end
        buffer_count[r] <= buffer_count[r] + 2'(reading[r]) - 2'(pop[r]);
      end
    end

    always_ff @(posedge clock) begin
      if (replay_read[r]) begin
        reading_tag[r] <= walk_next[r];
      end
    end

    // The word read goes behind the head, or becomes the head when the
    // buffer empties in the same cycle
    logic  fill_head;
    logic  head_gated_clock;
    logic  second_gated_clock;
    head_t arriving;
    head_t first;
    head_t second;

    assign fill_head = reading[r] && buffer_count[r] - 2'(pop[r]) == 2'd0;
    assign arriving = '{tag: reading_tag[r], word: replay_read_word[r]};

    clock_gate u_head_clock_gate (
      .clock       (clock),
      .enable      (pop[r] || fill_head),
      .test_enable (scan_en),
      .gated_clock (head_gated_clock)
    );

    clock_gate u_second_clock_gate (
      .clock       (clock),
      .enable      (reading[r] && !fill_head),
      .test_enable (scan_en),
      .gated_clock (second_gated_clock)
    );

    always_ff @(posedge head_gated_clock) begin
      first <= fill_head ? arriving : second;
    end

    always_ff @(posedge second_gated_clock) begin
      second <= arriving;
    end

    assign buffer[r] = {second, first};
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
