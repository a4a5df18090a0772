// Match window: the newest replayed writes still in flight, by line address.
// Each replayed write enters when its frame starts and overwrites the oldest
// entry when the ring is full. A bit per write tag and a count keep every
// replayed write in flight, in or out of the ring, until it retires in any
// way. Live reads wait while any of them has lost its entry, or while their
// line matches an entry.
module match_window
  import bise_eru_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     clear,

  // Replayed writes sent, and write completions
  input  logic                     push,
  input  logic [ADDRESS_WIDTH-1:0] push_address,
  input  logic [TAG_WIDTH-1:0]     push_tag,
  input  logic                     done_valid,
  input  logic [TAG_WIDTH-1:0]     done_tag,

  // Live read in the input stage
  input  logic                     stage_read,
  input  logic [ADDRESS_WIDTH-1:0] stage_address,
  output logic                     read_hold,

  // Status
  output logic                     reads_held,
  output logic [7:0]               writes_in_flight
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0]                    entry_valid;
  logic [DEPTH-1:0][ADDRESS_WIDTH-1:0] entry_address;
  logic [DEPTH-1:0][TAG_WIDTH-1:0]     entry_tag;
  logic [INDEX_WIDTH-1:0]              next_entry;
  logic [8:0]                          in_flight;
  logic [8:0]                          outside;
  logic                                overwrite;
  logic [DEPTH-1:0]                    address_match;
  logic [DEPTH-1:0]                    tag_match;

  // Every entry is compared with the registered live read in one cycle
  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign address_match[i] = entry_valid[i] && entry_address[i] == stage_address;
    assign tag_match[i] = entry_valid[i] && entry_tag[i] == done_tag;
  end

  // A replayed write whose entry was overwritten is compared with nothing,
  // so every live read waits while one is in flight.
  assign read_hold = outside != '0 || |address_match;

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      entry_valid <= '0;
      next_entry <= '0;
    end else begin
      if (done_valid) begin
        entry_valid <= entry_valid & ~tag_match;
      end
      if (push) begin
        entry_valid[next_entry] <= 1'b1;
        next_entry <= next_entry == INDEX_WIDTH'(DEPTH - 1) ? '0 : next_entry + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ADDRESS_WIDTH-1:0] address;
    logic [TAG_WIDTH-1:0]     tag;
    logic                     entry_gated_clock;

    clock_gate u_entry_clock_gate (
      .clock       (clock),
      .enable      (push && next_entry == INDEX_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_gated_clock)
    );

    always_ff @(posedge entry_gated_clock) begin
      address <= push_address;
      tag <= push_tag;
    end

    assign entry_address[i] = address;
    assign entry_tag[i] = tag;
  end

  // Replayed writes in flight, and those of them without an entry. A tag is
  // in the ring once at most, because recovery clears the ring before a tag
  // can be replayed again.
  logic [255:0] replayed;
  logic         done_replayed;
  logic         done_outside;

  assign done_replayed = done_valid && replayed[done_tag];
  assign done_outside = done_replayed && !(|tag_match);
  assign overwrite = push && entry_valid[next_entry] && !(done_valid && tag_match[next_entry]);

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      replayed <= '0;
      in_flight <= '0;
      outside <= '0;
    end else begin
      if (done_valid) begin
        replayed[done_tag] <= 1'b0;
      end
      if (push) begin
        replayed[push_tag] <= 1'b1;
      end
      in_flight <= in_flight + 9'(push) - 9'(done_replayed);
      outside <= outside + 9'(overwrite) - 9'(done_outside);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      outside_exact: assert (outside == in_flight - 9'($countones(entry_valid)));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reads_held <= 1'b0;
      writes_in_flight <= '0;
    end else begin
      reads_held <= stage_read && read_hold;
      writes_in_flight <= in_flight[8] ? 8'hFF : in_flight[7:0];
    end
  end

endmodule
