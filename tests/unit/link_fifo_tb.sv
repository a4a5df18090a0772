// Self-checking testbench for link_fifo with unrelated clocks, random traffic,
// resets and flushes
`timescale 1ps / 1ps

module link_fifo_tb;

  // Settings
  int unsigned seed = 1;
  int unsigned write_period = 1250;
  int unsigned read_period = 1280;
  int unsigned random_cycles = 200000;

  // Clocks and port resets
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  logic write_reset_n = 1'b0;
  logic read_reset_n = 1'b0;
  logic write_reset;
  logic read_reset;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("write_period=%d", write_period));
    void'($value$plusargs("read_period=%d", read_period));
    void'($value$plusargs("cycles=%d", random_cycles));
    $display("link_fifo_tb seed %0d write period %0d ps read period %0d ps", seed, write_period, read_period);
    void'($urandom(seed));
  end

  initial begin
    #(13 + seed % 97);
    forever #(write_period / 2) write_clock = !write_clock;
  end

  initial begin
    #(7 + seed % 211);
    forever #(read_period / 2) read_clock = !read_clock;
  end

  sync_reset u_write_sync_reset (
    .clock      (write_clock),
    .reset_n_in (write_reset_n),
    .reset      (write_reset)
  );

  sync_reset u_read_sync_reset (
    .clock      (read_clock),
    .reset_n_in (read_reset_n),
    .reset      (read_reset)
  );

  // Device under test
  logic         write_flush = 1'b0;
  logic         write_clear;
  logic         write_peer_reset;
  logic         write_valid = 1'b0;
  logic         write_ready;
  logic [255:0] write_data = '0;
  logic         write_start = 1'b0;
  logic [6:0]   write_free;
  logic [6:0]   write_position;
  logic [6:0]   write_read_position;
  logic         read_flush = 1'b0;
  logic         read_clear;
  logic         read_peer_reset;
  logic         read_valid;
  logic         read_ready = 1'b0;
  logic [255:0] read_data;
  logic         read_start;
  logic [6:0]   read_count;

  link_fifo u_dut (
    .write_clock         (write_clock),
    .write_reset         (write_reset),
    .write_flush         (write_flush),
    .write_clear         (write_clear),
    .write_peer_reset    (write_peer_reset),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_data          (write_data),
    .write_start         (write_start),
    .write_free          (write_free),
    .write_position      (write_position),
    .write_read_position (write_read_position),
    .read_clock          (read_clock),
    .read_reset          (read_reset),
    .read_flush          (read_flush),
    .read_clear          (read_clear),
    .read_peer_reset     (read_peer_reset),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_data           (read_data),
    .read_start          (read_start),
    .read_count          (read_count),
    .scan_en             (1'b0)
  );

  // Word contents follow from the sequence number
  function automatic logic [255:0] word_of(input int unsigned number);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = number ^ (32'h9E3779B9 * (i + 1));
    end
    word[31:0] = number;
    return word;
  endfunction

  function automatic logic start_of(input int unsigned number);
    return (number % 3) == 0 || (number % 7) == 5;
  endfunction

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Stimulus controls
  bit          write_flush_wanted = 1'b0;
  bit          read_flush_wanted = 1'b0;
  int unsigned write_probability = 50;
  int unsigned read_probability = 50;
  bit          frame_reader = 1'b0;
  bit          writer_enabled = 1'b1;
  int unsigned write_budget = 0;
  bit          limit_writes = 1'b0;

  // Writer and epoch record
  int unsigned next_number = 0;
  int unsigned accepted = 0;
  int unsigned write_clears = 0;
  bit          write_clear_before = 1'b1;
  int unsigned epoch_first [$];
  realtime     epoch_time [$];
  realtime     write_edge_before = 0;

  always @(posedge write_clock) begin
    if (write_valid && write_ready && (write_clear || write_reset)) begin
      fail("write accepted while clearing or in reset");
    end
    if (write_free != 0 && !write_reset && !write_ready) begin
      fail($sformatf("write_free %0d but write_ready low", write_free));
    end

    if (!write_clear_before && write_clear) begin
      write_clears++;
    end
    if (write_clear_before && !write_clear) begin
      epoch_first.push_back(next_number);
      epoch_time.push_back(write_edge_before);
    end
    write_clear_before = write_clear;
    write_edge_before = $realtime;

    if (write_valid && write_ready) begin
      next_number++;
      accepted++;
      if (limit_writes && write_budget > 0) begin
        write_budget--;
      end
    end

    write_valid <= writer_enabled && (!limit_writes || write_budget > 0) && ($urandom % 100) < write_probability;
    write_data <= word_of(next_number);
    write_flush <= write_flush_wanted;
    write_flush_wanted = 1'b0;
    write_start <= start_of(next_number);
  end

  // Reader checks
  bit          have_last = 1'b0;
  int unsigned last_number = 0;
  bit          cleared_since_last = 1'b1;
  realtime     read_clear_start = 0;
  bit          read_clear_before = 1'b1;
  realtime     read_edge_before = 0;
  int unsigned delivered = 0;
  int unsigned flush_floor = 0;
  int unsigned frame_left = 0;
  int unsigned read_clears = 0;
  int unsigned total_write_peer_resets = 0;
  int unsigned total_read_peer_resets = 0;

  function automatic bit epoch_start_after(input int unsigned number, input realtime after);
    for (int i = epoch_first.size() - 1; i >= 0; i--) begin
      if (epoch_time[i] <= after) begin
        return 1'b0;
      end
      if (epoch_first[i] == number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge read_clock) begin
    if (read_valid && (read_clear || read_reset)) begin
      fail("read_valid high while clearing or in reset");
    end
    if (u_dut.skid_valid && u_dut.in_flight) begin
      fail("skid register and SRAM read both pending");
    end
    if (read_count != 0 && !read_reset && !read_valid) begin
      fail($sformatf("read_count %0d but read_valid low", read_count));
    end

    if (!read_clear_before && read_clear) begin
      read_clear_start = read_edge_before;
      read_clears++;
    end
    if (read_clear) begin
      cleared_since_last = 1'b1;
    end
    read_clear_before = read_clear;
    read_edge_before = $realtime;

    if (read_valid && read_ready) begin
      int unsigned number;
      number = read_data[31:0];
      delivered++;
      if (read_data != word_of(number)) begin
        fail($sformatf("corrupt word %0d", number));
      end
      if (read_start != start_of(number)) begin
        fail($sformatf("start bit %0b of word %0d", read_start, number));
      end
      if (number < flush_floor) begin
        fail($sformatf("word %0d was accepted before a read-side flush or reset", number));
      end
      if (have_last && number <= last_number) begin
        fail($sformatf("word %0d after word %0d", number, last_number));
      end
      if (cleared_since_last) begin
        if (!epoch_start_after(number, read_clear_start)) begin
          fail($sformatf("first word %0d after a clear is not the start of a later write epoch", number));
        end
      end else if (number != last_number + 1) begin
        fail($sformatf("word %0d after word %0d without a clear", number, last_number));
      end
      have_last = 1'b1;
      last_number = number;
      cleared_since_last = 1'b0;
      if (frame_left > 0) begin
        frame_left--;
      end
    end else if (frame_left > 0) begin
      if (!read_clear && !read_reset) begin
        fail("frame reader saw a gap");
      end
      frame_left = 0;
    end

    // Words accepted before a read-side flush or reset never arrive after it
    if (read_flush || read_reset) begin
      flush_floor = next_number;
    end

    read_flush <= read_flush_wanted;
    read_flush_wanted = 1'b0;

    if (frame_reader) begin
      if (frame_left > 0) begin
        read_ready <= 1'b1;
      end else if (read_count - 7'(read_valid && read_ready) >= 3 && ($urandom % 100) < read_probability) begin
        read_ready <= 1'b1;
        frame_left = 3;
      end else begin
        read_ready <= 1'b0;
      end
    end else begin
      frame_left = 0;
      read_ready <= ($urandom % 100) < read_probability;
    end
  end

  // Position outputs, seen on the write side
  // A word counted as read out has been fetched, so at most the two words
  // ahead of it in the output and skid registers are still to be delivered.
  int unsigned position_number [128];
  int unsigned position_index [128];
  int unsigned epoch_words = 0;
  logic [6:0]  read_position_before = '0;
  int unsigned positions_passed = 0;

  always @(posedge write_clock) begin
    if (write_clear) begin
      if (write_position != '0 || write_read_position != '0) begin
        fail($sformatf("positions %0d and %0d while clearing", write_position, write_read_position));
      end
      epoch_words = 0;
      read_position_before = '0;
    end else if (!write_reset) begin
      if (write_position != 7'(epoch_words)) begin
        fail($sformatf("write_position %0d after %0d words", write_position, epoch_words));
      end

      if (7'(write_read_position - read_position_before) > 7'(write_position - read_position_before)) begin
        fail($sformatf("write_read_position %0d outside %0d to %0d", write_read_position, read_position_before, write_position));
      end else if (7'(write_position - write_read_position) > 7'd64) begin
        fail($sformatf("write_read_position %0d more than 64 behind %0d", write_read_position, write_position));
      end else begin
        for (logic [6:0] position = read_position_before; position != write_read_position; position++) begin
          if (position_index[position] >= 2 && (!have_last || last_number + 2 < position_number[position])) begin
            fail($sformatf("word %0d counted as read out before word %0d was delivered",
                           position_number[position], position_number[position] - 2));
          end
          positions_passed++;
        end
      end
      read_position_before = write_read_position;

      if (write_valid && write_ready) begin
        position_number[write_position] = write_data[31:0];
        position_index[write_position] = epoch_words;
        epoch_words++;
      end
    end
  end

  // Peer reset reports, counted per settled window
  int unsigned write_resets = 0;
  int unsigned read_resets = 0;
  int unsigned write_peer_resets = 0;
  int unsigned read_peer_resets = 0;
  bit          write_reset_before = 1'b0;
  bit          read_reset_before = 1'b0;

  always @(posedge write_clock) begin
    if (write_reset && !write_reset_before) begin
      write_resets++;
    end
    write_reset_before = write_reset;
    if (write_peer_reset) begin
      write_peer_resets++;
    end
  end

  always @(posedge read_clock) begin
    if (read_reset && !read_reset_before) begin
      read_resets++;
    end
    read_reset_before = read_reset;
    if (read_peer_reset) begin
      read_peer_resets++;
    end
  end

  // A side that is reset itself may report a peer reset still in progress again
  function automatic void check_reports(input string where);
    if ((read_resets != 0) != (write_peer_resets != 0) || write_peer_resets > read_resets + write_resets) begin
      fail($sformatf("write_peer_reset %0d times for %0d read resets (%s)", write_peer_resets, read_resets, where));
    end
    if ((write_resets != 0) != (read_peer_resets != 0) || read_peer_resets > write_resets + read_resets) begin
      fail($sformatf("read_peer_reset %0d times for %0d write resets (%s)", read_peer_resets, write_resets, where));
    end
    total_write_peer_resets += write_peer_resets;
    total_read_peer_resets += read_peer_resets;
    write_resets = 0;
    read_resets = 0;
    write_peer_resets = 0;
    read_peer_resets = 0;
  endfunction

  // Disturbances
  task automatic port_reset(input bit write_side);
    int unsigned length;
    length = 4 + $urandom % 5;
    if (write_side) begin
      #($urandom % write_period);
      write_reset_n = 1'b0;
      repeat (length) @(posedge write_clock);
      #($urandom % write_period);
      write_reset_n = 1'b1;
    end else begin
      #($urandom % read_period);
      read_reset_n = 1'b0;
      repeat (length) @(posedge read_clock);
      #($urandom % read_period);
      read_reset_n = 1'b1;
    end
  endtask

  // Flushes are driven from the clocked blocks to keep them in step with the DUT
  task automatic flush(input bit write_side);
    if (write_side) begin
      write_flush_wanted = 1'b1;
      while (write_flush_wanted) @(posedge write_clock);
    end else begin
      read_flush_wanted = 1'b1;
      while (read_flush_wanted) @(posedge read_clock);
    end
  endtask

  task automatic disturb(input int unsigned kind);
    case (kind)
      0: port_reset(1'b1);
      1: port_reset(1'b0);
      2: flush(1'b1);
      default: flush(1'b0);
    endcase
  endtask

  // Both sides must leave clear on their own and then move words again
  task automatic settle(input string where);
    int unsigned waited;
    waited = 0;
    while ((write_clear || read_clear || write_reset || read_reset) && waited < 200) begin
      @(posedge write_clock);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("clear did not complete (%s)", where));
    end
    repeat (40) @(posedge write_clock);
    check_reports(where);
  endtask

  task automatic drain_check(input string where);
    int unsigned target;
    writer_enabled = 1'b0;
    repeat (4) @(posedge write_clock);
    write_probability = 100;
    writer_enabled = 1'b1;
    repeat (100) @(posedge write_clock);
    writer_enabled = 1'b0;
    repeat (3) @(posedge write_clock);
    target = next_number;
    frame_reader = 1'b0;
    read_probability = 100;
    repeat (200) @(posedge read_clock);
    if (!have_last || last_number + 1 != target) begin
      fail($sformatf("drain (%s): last word %0d, expected %0d", where, last_number, target - 1));
    end
    if (!write_clear && write_read_position != write_position) begin
      fail($sformatf("drain (%s): write_read_position %0d, write_position %0d", where, write_read_position, write_position));
    end
    writer_enabled = 1'b1;
  endtask

  initial begin
    int unsigned cycle;
    write_reset_n = 1'b0;
    read_reset_n = 1'b0;
    repeat (6) @(posedge write_clock);
    repeat (6) @(posedge read_clock);
    fork
      begin #($urandom % write_period); write_reset_n = 1'b1; end
      begin #($urandom % read_period); read_reset_n = 1'b1; end
    join
    settle("power-up");

    // Plain traffic, full rate both ways and then bursty
    write_probability = 100;
    read_probability = 100;
    repeat (200) @(posedge read_clock);
    begin
      int unsigned delivered_start;
      real expected;
      delivered_start = delivered;
      repeat (2000) @(posedge read_clock);
      expected = 2000.0 * (read_period < write_period ? real'(read_period) / real'(write_period) : 1.0);
      $display("full rate: %0d words in 2000 read cycles, %0.0f expected", delivered - delivered_start, expected);
      if (real'(delivered - delivered_start) < expected - 4.0) begin
        fail("read side below one word per cycle");
      end
    end
    drain_check("full rate");
    write_probability = 100;
    read_probability = 30;
    repeat (2000) @(posedge write_clock);
    read_probability = 100;
    drain_check("full fifo");
    frame_reader = 1'b1;
    read_probability = 100;
    repeat (3000) @(posedge write_clock);
    drain_check("frame reader");

    // A second event at every offset after a first one, starting with one word in flight
    for (int offset = 0; offset < 16; offset++) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          limit_writes = 1'b1;
          write_budget = 1 + $urandom % 3;
          write_probability = 100;
          read_probability = 100;
          frame_reader = 1'b0;
          @(posedge write_clock);
          while (write_budget > 0) @(posedge write_clock);
          limit_writes = 1'b0;
          write_probability = 60;
          repeat ($urandom % 3) @(posedge write_clock);
          fork
            disturb(first);
            begin
              if (second % 2 == 0) begin
                repeat (offset) @(posedge write_clock);
              end else begin
                repeat (offset) @(posedge read_clock);
              end
              disturb(second);
            end
          join
          settle($sformatf("sweep %0d %0d %0d", offset, first, second));
          drain_check($sformatf("sweep %0d %0d %0d", offset, first, second));
        end
      end
    end

    // Random traffic with random events
    cycle = 0;
    while (cycle < random_cycles) begin
      int unsigned length;
      length = 200 + $urandom % 2000;
      write_probability = $urandom % 101;
      read_probability = $urandom % 101;
      frame_reader = ($urandom % 3) == 0;
      fork
        repeat (length) @(posedge write_clock);
        begin
          repeat (1 + $urandom % 6) begin
            repeat ($urandom % (length / 8 + 1)) @(posedge read_clock);
            fork
              disturb($urandom % 4);
              if ($urandom % 3 == 0) begin
                repeat ($urandom % 30) @(posedge write_clock);
                disturb($urandom % 4);
              end
            join
          end
        end
      join
      cycle += length;
      settle("random");
      if ($urandom % 4 == 0) begin
        drain_check("random");
      end
    end

    drain_check("end");
    $display("words accepted %0d delivered %0d, clears write %0d read %0d, peer resets write %0d read %0d, positions read out %0d",
             accepted, delivered, write_clears, read_clears, total_write_peer_resets, total_read_peer_resets, positions_passed);
    if (errors != 0) begin
      $display("FAIL link_fifo_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS link_fifo_tb");
    $finish;
  end

endmodule
