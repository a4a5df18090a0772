// Scheduler model: round-robin tags, line rule, random and scripted traffic
module bise_eru_scheduler (
  input  logic         mc_clk,
  input  logic         rst_mc_n,
  output logic         sch_cmd_valid,
  input  logic         sch_cmd_ready,
  output logic [63:0]  sch_cmd,
  output logic         sch_wr_valid,
  input  logic         sch_wr_ready,
  output logic [511:0] sch_wr_data,
  output logic [63:0]  sch_wr_mask
);
  import bise_eru_tb_pkg::*;

  // Traffic settings
  int rate = 0;
  int read_percent = 50;
  int data_delay_max = 0;
  int full_mask_percent = 70;
  int recent_percent = 50;
  int line_pool = 512;
  logic [45:0] line_base = 46'h0_1234_5670_00;
  logic [63:0] random_state = 64'h0DDB_1A5E_5EED_0001;

  // Scripted commands run ahead of random ones
  logic        script_write [$];
  logic [45:0] script_line [$];
  logic [63:0] script_mask [$];

  // Tags
  logic [7:0] next_read_tag = 8'd0;
  logic [7:0] next_write_tag = 8'd0;

  // Command on the port
  bit          presented = 0;
  bit          taken = 0;
  logic [63:0] command = '0;
  logic [511:0] command_data = '0;
  logic [63:0]  command_mask = '0;
  int          accepted = 0;
  int          accepted_reads = 0;
  int          accepted_writes = 0;
  int          last_accept_mc = 0;
  int          waiting_cycles = 0;

  // Write data, in the order of the write commands
  logic [511:0] data_queue [$];
  logic [63:0]  mask_queue [$];
  int           data_delay = 0;
  bit           data_presented = 0;
  bit           data_taken = 0;
  int           writes_taken = 0;
  int           data_in = 0;

  // Lines written lately, so reads often hit them
  logic [45:0] recent [16];
  int          recent_next = 0;

  // Checks of the 512-issue window, resolved a few cycles later
  int ahead_index [$];
  int ahead_deadline [$];
  int stall_seen = 0;

  initial begin
    sch_cmd_valid = 0;
    sch_cmd = '0;
    sch_wr_valid = 0;
    sch_wr_data = '0;
    sch_wr_mask = '0;
    for (int i = 0; i < 16; i++) recent[i] = '0;
  end

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32 * i +: 32] = random32();
    return data;
  endfunction

  function automatic logic [45:0] pool_line(input int index);
    return line_base + 46'(index);
  endfunction

  function automatic void seed(input int value);
    random_state = 64'h0DDB_1A5E_5EED_0001 ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 64'h1;
    line_base = {14'(random32()), random32()} & ~46'hFFFF;
  endfunction

  function automatic void reset_state();
    presented = 0;
    taken = 0;
    data_queue.delete();
    mask_queue.delete();
    data_presented = 0;
    data_taken = 0;
    writes_taken = 0;
    data_in = 0;
    next_read_tag = 0;
    next_write_tag = 0;
    ahead_index.delete();
    ahead_deadline.delete();
  endfunction

  function automatic bit read_tag_free();
    return !bise_eru_tb.model.read_outstanding[next_read_tag];
  endfunction

  function automatic bit write_tag_free();
    return !bise_eru_tb.model.write_outstanding[next_write_tag];
  endfunction

  // A line for a write that has no read outstanding
  function automatic bit pick_write_line(output logic [45:0] line);
    for (int attempt = 0; attempt < 6; attempt++) begin
      line = pool_line(random_below(line_pool));
      if (bise_eru_tb.model.line_reads(line) == 0 && line != command_line(command)) return 1;
    end
    return 0;
  endfunction

  function automatic void make_read(input logic [45:0] line);
    command = make_command(0, 4'(random32()), next_read_tag, line);
    next_read_tag++;
    presented = 1;
  endfunction

  function automatic void make_write(input logic [45:0] line, input logic [63:0] mask);
    command = make_command(1, 4'(random32()), next_write_tag, line);
    command_data = random_data();
    command_mask = mask;
    next_write_tag++;
    presented = 1;
    data_queue.push_back(command_data);
    mask_queue.push_back(command_mask);
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    if (random_below(100) < full_mask_percent) return '1;
    mask = {random32(), random32()};
    return mask;
  endfunction

  // Next command, scripted first
  function automatic void choose();
    logic [45:0] line;
    bit want_read;
    if (script_write.size() > 0) begin
      if (script_write[0]) begin
        if (write_tag_free() && bise_eru_tb.model.line_reads(script_line[0]) == 0) begin
          make_write(script_line[0], script_mask[0]);
          void'(script_write.pop_front());
          void'(script_line.pop_front());
          void'(script_mask.pop_front());
        end
      end else if (read_tag_free()) begin
        make_read(script_line[0]);
        void'(script_write.pop_front());
        void'(script_line.pop_front());
        void'(script_mask.pop_front());
      end
      return;
    end
    if (rate == 0 || random_below(100) >= rate) return;
    want_read = random_below(100) < read_percent;
    if (want_read && read_tag_free()) begin
      if (random_below(100) < recent_percent) line = recent[random_below(16)];
      else line = pool_line(random_below(line_pool));
      if (line == 0) line = pool_line(random_below(line_pool));
      make_read(line);
    end else if (write_tag_free() && read_percent < 100 && pick_write_line(line)) begin
      make_write(line, random_mask());
      recent[recent_next] = line;
      recent_next = (recent_next + 1) % 16;
    end else if (read_tag_free() && read_percent > 0) begin
      make_read(pool_line(random_below(line_pool)));
    end
  endfunction

  function automatic void push_read(input logic [45:0] line);
    script_write.push_back(0);
    script_line.push_back(line);
    script_mask.push_back('0);
  endfunction

  function automatic void push_write(input logic [45:0] line, input logic [63:0] mask);
    script_write.push_back(1);
    script_line.push_back(line);
    script_mask.push_back(mask);
  endfunction

  function automatic bit idle();
    return !presented && script_write.size() == 0 && data_queue.size() == 0;
  endfunction

  always @(negedge mc_clk) begin
    if (!rst_mc_n) begin
      reset_state();
      sch_cmd_valid <= 0;
      sch_wr_valid <= 0;
    end else begin
      // Transfers at the edge just past
      if (taken) begin
        presented = 0;
        taken = 0;
        if (command_is_write(command)) writes_taken++;
      end
      if (data_taken) begin
        data_taken = 0;
        data_presented = 0;
        data_in++;
        void'(data_queue.pop_front());
        void'(mask_queue.pop_front());
      end

      // Readies against the port rules
      if (bise_eru_tb.checks.enabled) begin
        if (sch_wr_ready && writes_taken == data_in) fail("sch_wr_ready high with no write waiting for its data");
        if (sch_cmd_ready && writes_taken != data_in) fail("sch_cmd_ready high while a write waits for its data");
      end
      while (ahead_index.size() > 0 && ahead_deadline[0] <= bise_eru_tb.mc_cycle) begin
        if (bise_eru_tb.model.by_index.exists(ahead_index[0]))
          fail($sformatf("command taken 512 or more issues ahead of outstanding command %0d", ahead_index[0]));
        void'(ahead_index.pop_front());
        void'(ahead_deadline.pop_front());
      end

      // Command port
      if (!presented) choose();
      if (presented && !sch_cmd_ready) waiting_cycles++;
      sch_cmd_valid <= presented;
      sch_cmd <= presented ? command : '0;
      if (presented && sch_cmd_ready) begin
        int oldest;
        taken = 1;
        oldest = bise_eru_tb.model.oldest_index();
        if (bise_eru_tb.model.issued - oldest >= 512) begin
          ahead_index.push_back(oldest);
          ahead_deadline.push_back(bise_eru_tb.mc_cycle + 12);
        end
        if (command_is_write(command)) begin
          bise_eru_tb.model.issue_write(command, command_data, command_mask);
          accepted_writes++;
        end else begin
          bise_eru_tb.model.issue_read(command);
          accepted_reads++;
        end
        accepted++;
        last_accept_mc = bise_eru_tb.mc_cycle;
      end

      // Write data port, never waiting for the ready
      if (!data_presented && data_queue.size() > 0) begin
        if (data_delay > 0) begin
          data_delay--;
        end else begin
          data_presented = 1;
          data_delay = random_below(data_delay_max + 1);
        end
      end
      sch_wr_valid <= data_presented;
      sch_wr_data <= data_presented ? data_queue[0] : '0;
      sch_wr_mask <= data_presented ? mask_queue[0] : '0;
      if (data_presented && sch_wr_ready) data_taken = 1;
    end
  end

endmodule
