// Asynchronous 64 x 256-bit FIFO between the mc_clk logic and a PHY clock.
//
// Words are held in four two-clock 64x64 SRAMs and the start-of-frame bit of
// each entry in flops. Pointers cross as Gray codes through sync_bit. The read
// side prefetches into an output register and a skid register, so the SRAM's
// one-cycle read latency costs no throughput. A reset or flush on either side
// clears both sides through link_fifo_clear, and each side holds ready or
// valid low while its clear output is high.
module link_fifo (
  input  logic         write_clock,
  input  logic         write_reset,
  input  logic         write_flush,
  output logic         write_clear,
  output logic         write_peer_reset,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [255:0] write_data,
  input  logic         write_start,
  output logic [6:0]   write_free,
  output logic [6:0]   write_position,
  output logic [6:0]   write_read_position,
  input  logic         read_clock,
  input  logic         read_reset,
  input  logic         read_flush,
  output logic         read_clear,
  output logic         read_peer_reset,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [255:0] read_data,
  output logic         read_start,
  output logic [6:0]   read_count,
  input  logic         scan_en
);

  function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Clear handshake
  logic write_request;
  logic write_cause;
  logic write_acknowledge;
  logic write_clearing;
  logic read_request;
  logic read_cause;
  logic read_acknowledge;
  logic read_clearing;

  link_fifo_clear u_write_clear (
    .clock               (write_clock),
    .reset               (write_reset),
    .flush               (write_flush),
    .peer_request_in     (read_request),
    .peer_cause_in       (read_cause),
    .peer_acknowledge_in (read_acknowledge),
    .request             (write_request),
    .cause               (write_cause),
    .acknowledge         (write_acknowledge),
    .clearing            (write_clearing),
    .clear               (write_clear),
    .peer_reset          (write_peer_reset)
  );

  link_fifo_clear u_read_clear (
    .clock               (read_clock),
    .reset               (read_reset),
    .flush               (read_flush),
    .peer_request_in     (write_request),
    .peer_cause_in       (write_cause),
    .peer_acknowledge_in (write_acknowledge),
    .request             (read_request),
    .cause               (read_cause),
    .acknowledge         (read_acknowledge),
    .clearing            (read_clearing),
    .clear               (read_clear),
    .peer_reset          (read_peer_reset)
  );

  // Write side
  logic [6:0]  read_gray;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  write_gray_stage;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_synced;
  logic [6:0]  read_pointer_seen;
  logic        write_full;
  logic        write_accept;
  logic [63:0] start_bits;

  assign write_full = (write_pointer[6] != read_pointer_seen[6]) && (write_pointer[5:0] == read_pointer_seen[5:0]);
  assign write_ready = !write_reset && !write_clear && !write_full;
  assign write_accept = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 7'(write_accept);

  assign write_position = write_pointer;
  assign write_read_position = read_pointer_seen;

  always_ff @(posedge write_clock) begin
    if (write_clearing) begin
      write_pointer <= '0;
      read_pointer_seen <= '0;
      write_free <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer_seen <= gray_to_binary(read_gray_synced);
      write_free <= 7'd64 - (write_pointer_next - read_pointer_seen);
    end
  end

  // The Gray pointer leaves two cycles after the binary one, so after a reset
  // the other side sees request before the pointer jump reaches it.
  always_ff @(posedge write_clock) begin
    write_gray_stage <= binary_to_gray(write_pointer);
    write_gray <= write_gray_stage;
  end

  sync_bit #(.WIDTH(7)) u_read_pointer_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Start-of-frame bits
  // A clear leaves them as they are. Entries become invalid with the pointers,
  // and clearing the bits here would race with a read side fetch in flight.
  always_ff @(posedge write_clock) begin
    if (write_accept) begin
      start_bits[write_pointer[5:0]] <= write_start;
    end
  end

  // Word storage
  logic         read_enable;
  logic [6:0]   read_pointer;
  logic [255:0] sram_read_data;

  for (genvar k = 0; k < 4; k++) begin : g_sram
    sram_64x64_2clk u_sram (
      .write_clock   (write_clock),
      .write_enable  (write_accept),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*k +: 64]),
      .read_clock    (read_clock),
      .read_enable   (read_enable),
      .read_address  (read_pointer[5:0]),
      .read_data     (sram_read_data[64*k +: 64])
    );
  end

  // Read side
  logic [6:0]   read_gray_stage;
  logic [6:0]   write_gray_synced;
  logic [6:0]   write_pointer_seen;
  logic [6:0]   write_pointer_lagged;
  logic [6:0]   taken;
  logic [6:0]   taken_next;
  logic         pop;
  logic [1:0]   occupancy;
  logic         room;
  logic         fetch;
  logic         in_flight;
  logic         in_flight_start;
  logic         output_free;
  logic         load_output;
  logic         load_skid;
  logic         skid_valid;
  logic         skid_start;
  logic [255:0] skid_data;
  logic         output_clock;
  logic         skid_clock;
  logic         output_valid;

  assign read_valid = output_valid && !read_reset;
  assign pop = read_valid && read_ready;
  assign taken_next = taken + 7'(pop);

  // The SRAM is read whenever a word is waiting. A read that finds no room is
  // repeated, which keeps read_ready out of the SRAM input timing.
  assign read_enable = read_pointer != write_pointer_seen;
  assign occupancy = 2'(output_valid) + 2'(skid_valid) + 2'(in_flight);
  assign room = (occupancy - 2'(pop)) <= 2'd1;
  assign fetch = read_enable && room;

  // The skid register fills only while the output register holds, and a
  // fetch waits for room, so skid_valid and in_flight are never both high.
  assign output_free = !output_valid || pop;
  assign load_output = output_free && (skid_valid || in_flight);
  assign load_skid = in_flight && !output_free;

  always_ff @(posedge read_clock) begin
    if (read_clearing) begin
      read_pointer <= '0;
      taken <= '0;
      in_flight <= 1'b0;
      output_valid <= 1'b0;
      read_start <= 1'b0;
      skid_valid <= 1'b0;
      skid_start <= 1'b0;
      write_pointer_seen <= '0;
      write_pointer_lagged <= '0;
      read_count <= '0;
    end else begin
      read_pointer <= read_pointer + 7'(fetch);
      taken <= taken_next;
      in_flight <= fetch;

      if (output_free) begin
        output_valid <= skid_valid || in_flight;
      end
      if (load_output) begin
        read_start <= skid_valid ? skid_start : in_flight_start;
      end

      skid_valid <= !output_free && (skid_valid || in_flight);
      if (load_skid) begin
        skid_start <= in_flight_start;
      end

      // Counted words have been visible for two cycles, so each is already in
      // the output register or will follow the previous one without a gap.
      write_pointer_seen <= gray_to_binary(write_gray_synced);
      write_pointer_lagged <= write_pointer_seen;
      read_count <= write_pointer_lagged - taken_next;
    end
  end

  always_ff @(posedge read_clock) begin
    in_flight_start <= start_bits[read_pointer[5:0]];
    read_gray_stage <= binary_to_gray(read_pointer);
    read_gray <= read_gray_stage;
  end

  sync_bit #(.WIDTH(7)) u_write_pointer_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Output and skid registers
  clock_gate u_output_clock_gate (
    .clock       (read_clock),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  clock_gate u_skid_clock_gate (
    .clock       (read_clock),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= skid_valid ? skid_data : sram_read_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= sram_read_data;
  end

endmodule
