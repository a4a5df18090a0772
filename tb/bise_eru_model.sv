// Reference model: issue order, expected read data, returns and replay order
module bise_eru_model (
  input logic mc_clk
);
  import bise_eru_tb_pkg::*;

  // Read tags
  bit           read_outstanding [256];
  int           read_index       [256];
  logic [63:0]  read_command     [256];
  logic [511:0] read_expected    [256];
  bit           read_unchecked   [256];
  bit           read_may_fail    [256];
  bit           read_must_fail   [256];
  int           read_response_mc [256];
  logic [3:0]   read_response_status [256];
  int           read_sent_tx     [256];
  int           read_sent_mc     [256];
  int           read_sends       [256];
  int           read_retired_mc  [256];
  logic [511:0] read_returned    [256];

  // Write tags
  bit           write_outstanding [256];
  int           write_index       [256];
  logic [63:0]  write_command     [256];
  logic [511:0] write_data        [256];
  logic [63:0]  write_mask        [256];
  bit           write_may_fail    [256];
  bit           write_must_fail   [256];
  bit           write_completed   [256];
  int           write_sent_tx     [256];
  int           write_response_mc [256];
  int           write_sends       [256];
  int           write_retired_mc  [256];

  // Issue order since the last rst_mc_n, index -> {write, tag}
  int issued = 0;
  int by_index [int];

  // Memory as the scheduler sees it
  logic [511:0] memory [logic [45:0]];
  bit           poisoned [logic [45:0]];
  int           reads_on_line [logic [45:0]];

  // Returns kept for the throughput figure
  bit record_returns = 0;
  int return_tag [$];
  int return_mc [$];

  // Counts
  int reads_returned = 0;
  int writes_done = 0;
  int read_errors = 0;
  int write_failures = 0;
  int commands_sent = 0;

  // Every command frame slot seen at tx_*, by tag, whatever the tag's state
  int read_tx_seen [256];
  int write_tx_seen [256];

  // Retirements with an error, in order, as 256 * write + tag
  int failure_order [$];

  // FAILED_WRITE as software reads it, cleared by rst_mc_n
  int         failed_write_count = 0;
  logic [7:0] failed_write_tag = '0;

  // Replay tracking, reset by every SYNC frame
  bit stale = 0;
  int syncs = 0;
  int last_sent_index = -1;
  int replay_top = -1;
  int replay_pending [int];
  bit replay_inflight [256];
  logic [45:0] replay_line [256];
  int replay_first_index = -1;
  int replay_last_frame_end = -1;
  int replay_commands = 0;
  int live_reads_after_sync = 0;
  int window_depth = 16;
  int window_max_seen = 0;

  // Replay skip checks, resolved a little later
  int skip_index [$];
  int skip_deadline [$];

  // Link error injections. A write made while the same injection is still armed merges with it, and
  // the ports do not show whether a frame has taken the flag yet, so the TX count is kept between the
  // injected frames that must still come and those that may.
  int tx_inject_writes = 0;
  int tx_inject_frames = 0;
  int tx_inject_least = 0;
  int tx_inject_most = 0;
  int tx_inject_last_mc = -1000;
  int rx_inject_writes = 0;
  bit rx_inject_due = 0;
  bit rx_inject_may = 0;
  int read_sends_at_return [256];

  initial begin
    for (int t = 0; t < 256; t++) begin
      read_outstanding[t] = 0;
      read_index[t] = 0;
      read_command[t] = '0;
      read_expected[t] = '0;
      read_unchecked[t] = 0;
      read_may_fail[t] = 0;
      read_must_fail[t] = 0;
      read_response_mc[t] = -1;
      read_response_status[t] = '0;
      read_sent_tx[t] = 0;
      read_sent_mc[t] = 0;
      read_sends[t] = 0;
      read_retired_mc[t] = -1000;
      read_returned[t] = '0;
      write_outstanding[t] = 0;
      write_index[t] = 0;
      write_command[t] = '0;
      write_data[t] = '0;
      write_mask[t] = '0;
      write_may_fail[t] = 0;
      write_must_fail[t] = 0;
      write_completed[t] = 0;
      write_sent_tx[t] = 0;
      write_response_mc[t] = 0;
      write_sends[t] = 0;
      write_retired_mc[t] = -1000;
      replay_inflight[t] = 0;
      replay_line[t] = '0;
      read_tx_seen[t] = 0;
      write_tx_seen[t] = 0;
      read_sends_at_return[t] = 0;
    end
  end

  function automatic logic [511:0] line_value(input logic [45:0] line);
    if (memory.exists(line)) return memory[line];
    return line_initial(line);
  endfunction

  function automatic int outstanding();
    return by_index.num();
  endfunction

  function automatic int oldest_index();
    int index;
    if (by_index.first(index)) return index;
    return issued;
  endfunction

  // Outstanding commands not yet seen at tx_*
  function automatic int unsent();
    int count;
    count = 0;
    for (int t = 0; t < 256; t++) begin
      if (read_outstanding[t] && read_sends[t] == 0) count++;
      if (write_outstanding[t] && write_sends[t] == 0) count++;
    end
    return count;
  endfunction

  function automatic int line_reads(input logic [45:0] line);
    if (reads_on_line.exists(line)) return reads_on_line[line];
    return 0;
  endfunction

  // Issue, in the order the scheduler port takes commands
  function automatic void issue_read(input logic [63:0] command);
    logic [7:0] tag;
    logic [45:0] line;
    tag = command_tag(command);
    line = command_line(command);
    if (read_outstanding[tag]) fail($sformatf("scheduler reused read tag %0d", tag));
    read_outstanding[tag] = 1;
    read_index[tag] = issued;
    read_command[tag] = command;
    read_expected[tag] = line_value(line);
    read_unchecked[tag] = poisoned.exists(line);

    // A write that is meant to fail leaves its line undefined from its issue on
    for (int t = 0; t < 256; t++) begin
      if (write_outstanding[t] && write_may_fail[t] && command_line(write_command[t]) == line)
        read_unchecked[tag] = 1;
    end
    read_response_mc[tag] = -1;
    read_response_status[tag] = '0;
    read_sends[tag] = 0;
    reads_on_line[line] = line_reads(line) + 1;
    by_index[issued] = tag;
    issued++;
  endfunction

  function automatic void issue_write(input logic [63:0] command, input logic [511:0] data,
                                      input logic [63:0] mask);
    logic [7:0] tag;
    logic [45:0] line;
    tag = command_tag(command);
    line = command_line(command);
    if (write_outstanding[tag]) fail($sformatf("scheduler reused write tag %0d", tag));
    if (line_reads(line) != 0) fail($sformatf("scheduler wrote line %h with a read outstanding", line));
    write_outstanding[tag] = 1;
    write_index[tag] = issued;
    write_command[tag] = command;
    write_data[tag] = data;
    write_mask[tag] = mask;
    write_completed[tag] = 0;
    write_sends[tag] = 0;
    memory[line] = merge_bytes(line_value(line), data, mask);
    if (mask == '1) poisoned.delete(line);
    by_index[issued] = 256 + tag;
    issued++;
  endfunction

  // rst_mc_n forgets every tag, and a write cut off there leaves its line unknown
  function automatic void forget_all();
    for (int t = 0; t < 256; t++) begin
      if (write_outstanding[t]) poisoned[command_line(write_command[t])] = 1;
      read_outstanding[t] = 0;
      write_outstanding[t] = 0;
      read_may_fail[t] = 0;
      read_must_fail[t] = 0;
      write_may_fail[t] = 0;
      write_must_fail[t] = 0;
      replay_inflight[t] = 0;
    end
    failed_write_count = 0;
    failed_write_tag = '0;
    by_index.delete();
    reads_on_line.delete();
    replay_pending.delete();
    skip_index.delete();
    skip_deadline.delete();
    issued = 0;
    last_sent_index = -1;
    replay_top = -1;
    stale = 1;

    // Both injections are disarmed. A frame that took one before the reset may still finish on tx_*.
    tx_inject_least = tx_inject_frames;
    if (tx_inject_most > tx_inject_frames) tx_inject_most = tx_inject_frames + 1;
    rx_inject_due = 0;
    rx_inject_may = 0;
  endfunction

  // A CONTROL write carried out, at the cfg_clk edge where axi_bvalid rose. One made while rst_mc_n is
  // low is cleared with the armed flags, and one made in the few cycles after its release, while the
  // mc_clk logic may still be in reset, may be.
  function automatic void inject_written(input bit tx, input bit rx, input bit mc_in_reset, input bit doubtful);
    if (mc_in_reset) return;
    if (tx) begin
      tx_inject_writes++;
      tx_inject_most++;
      if (tx_inject_least < tx_inject_frames + 1 && !doubtful) tx_inject_least = tx_inject_frames + 1;
    end
    if (rx) begin
      rx_inject_writes++;
      rx_inject_due = !doubtful;
      rx_inject_may = 1;
    end
  endfunction

  function automatic void tx_frame_injected(input int number);
    tx_inject_frames++;
    tx_inject_last_mc = bise_eru_tb.mc_cycle;
    if (tx_inject_frames > tx_inject_most)
      fail($sformatf("tx frame %0d carries an injected CRC with no INJECT_TX write left to account for it", number));
  endfunction

  // A frame cut by a reset after its last beat was fetched uses up its injection without reaching the
  // DIMM
  function automatic void tx_frame_cut();
    if (tx_inject_least > tx_inject_frames) tx_inject_least--;
  endfunction

  // The read pointer reaches mc_clk a few cycles after the fetch, so rst_phy_tx_n just after an injected
  // frame went out may arm its injection again
  function automatic void tx_fifo_reset();
    if (bise_eru_tb.mc_cycle - tx_inject_last_mc <= 16) tx_inject_most++;
  endfunction

  // Until a RESP frame arrives, an armed RX injection cannot have been taken
  function automatic void response_frame_captured();
    rx_inject_due = 0;
  endfunction

  // Expected STATUS[4] and STATUS[5], with 2 for either value
  function automatic int tx_pending_expected();
    if (tx_inject_least > tx_inject_frames) return 1;
    if (tx_inject_most > tx_inject_frames) return 2;
    return 0;
  endfunction

  function automatic int rx_pending_expected();
    if (rx_inject_due) return 1;
    if (rx_inject_may) return 2;
    return 0;
  endfunction

  // Called once every injection written must have been used: each write that did not merge gave one frame
  function automatic void inject_settle(input string what);
    if (tx_inject_frames < tx_inject_least)
      fail($sformatf("%s: %0d injected tx frames, at least %0d expected from the INJECT_TX writes", what,
                     tx_inject_frames, tx_inject_least));
    tx_inject_least = tx_inject_frames;
    tx_inject_most = tx_inject_frames;
    if (rx_inject_due) fail($sformatf("%s: INJECT_RX written but no RESP frame came", what));
    rx_inject_may = 0;
  endfunction

  // Responses as the DIMM model delivers them in frames without faults
  function automatic void read_response(input logic [7:0] tag, input logic [3:0] status, input int capture_mc);
    read_response_mc[tag] = capture_mc;
    read_response_status[tag] = status;
  endfunction

  function automatic void write_response(input logic [7:0] tag, input logic [3:0] status, input int capture_mc);
    if (status == 0) write_completed[tag] = 1;
    write_response_mc[tag] = capture_mc;
    replay_inflight[tag] = 0;
  endfunction

  function automatic int replay_inflight_count();
    int count;
    count = 0;
    for (int t = 0; t < 256; t++) count += replay_inflight[t];
    return count;
  endfunction

  // Returns at the scheduler port
  function automatic void read_return(input logic [7:0] tag, input logic [511:0] data, input logic error,
                                      input int mc);
    logic [45:0] line;
    if (!read_outstanding[tag]) begin
      fail($sformatf("sch_rd_valid for read tag %0d, which is not outstanding", tag));
      return;
    end
    line = command_line(read_command[tag]);
    if (error) begin
      if (!read_may_fail[tag]) fail($sformatf("read tag %0d retired with sch_rd_error", tag));
      read_errors++;
      failure_order.push_back(int'(tag));
    end else begin
      if (read_must_fail[tag]) fail($sformatf("read tag %0d returned data, expected sch_rd_error", tag));
      if (read_response_mc[tag] < 0) begin
        fail($sformatf("read tag %0d returned before any response reached rx_*", tag));
      end else begin
        if (mc - read_response_mc[tag] > 16)
          fail($sformatf("read tag %0d returned %0d mc_clk cycles after its frame was captured, over 16",
                         tag, mc - read_response_mc[tag]));
        if (read_response_status[tag] != 0)
          fail($sformatf("read tag %0d returned data after an error status", tag));
      end
      if (!read_unchecked[tag] && data !== read_expected[tag])
        fail($sformatf("read tag %0d line %h returned wrong data", tag, line));
    end
    if (record_returns) begin
      return_tag.push_back(int'(tag));
      return_mc.push_back(mc);
    end
    read_sends_at_return[tag] = read_sends[tag];
    read_returned[tag] = data;
    read_outstanding[tag] = 0;
    read_may_fail[tag] = 0;
    read_must_fail[tag] = 0;
    read_retired_mc[tag] = mc;
    reads_on_line[line] = line_reads(line) - 1;
    if (reads_on_line[line] <= 0) reads_on_line.delete(line);
    by_index.delete(read_index[tag]);
    reads_returned++;
  endfunction

  function automatic void write_return(input logic [7:0] tag, input int mc);
    if (!write_outstanding[tag]) begin
      fail($sformatf("sch_wr_done_valid for write tag %0d, which is not outstanding", tag));
      return;
    end
    if (!write_completed[tag]) begin
      if (!write_may_fail[tag])
        fail($sformatf("write tag %0d reported done with no completion from the DIMM", tag));
      poisoned[command_line(write_command[tag])] = 1;
      write_failures++;
      failure_order.push_back(256 + int'(tag));
      if (failed_write_count < 255) failed_write_count++;
      failed_write_tag = tag;
    end else if (write_must_fail[tag]) begin
      fail($sformatf("write tag %0d completed, expected a failure", tag));
    end
    write_outstanding[tag] = 0;
    write_may_fail[tag] = 0;
    write_must_fail[tag] = 0;
    write_retired_mc[tag] = mc;
    replay_inflight[tag] = 0;
    by_index.delete(write_index[tag]);
    writes_done++;
  endfunction

  // Frames seen at tx_*
  function automatic void sync_sent();
    int index;
    syncs++;
    stale = 0;
    last_sent_index = -1;
    replay_pending.delete();
    replay_top = -1;
    replay_first_index = -1;
    replay_last_frame_end = -1;
    replay_commands = 0;
    live_reads_after_sync = 0;
    for (int t = 0; t < 256; t++) replay_inflight[t] = 0;
    if (by_index.first(index)) begin
      do begin
        replay_pending[index] = by_index[index];
        replay_top = index;
      end while (by_index.next(index));
    end
  endfunction

  function automatic void command_sent(input logic [63:0] command, input logic [63:0] mask,
                                       input logic [511:0] data, input int mc, input int first_tx,
                                       input int last_tx);
    logic write;
    logic [7:0] tag;
    int index;
    int pending;
    bit known;
    write = command_is_write(command);
    tag = command_tag(command);
    commands_sent++;
    if (write) write_tx_seen[tag]++;
    else read_tx_seen[tag]++;
    if (stale) return;

    // Tag state and contents
    known = write ? write_outstanding[tag] : read_outstanding[tag];
    if (!known) begin
      // A replay can still carry a tag that retired while its log word was read
      if ((write ? write_retired_mc[tag] : read_retired_mc[tag]) < mc - 64 ||
          (write ? write_command[tag] : read_command[tag]) != command)
        fail($sformatf("%s tag %0d sent at tx_* but not outstanding", write ? "write" : "read", tag));
      return;
    end
    if (write) begin
      if (write_command[tag] != command) fail($sformatf("write tag %0d sent with a different command word", tag));
      if (write_mask[tag] != mask) fail($sformatf("write tag %0d sent with a different byte mask", tag));
      if (write_data[tag] != data) fail($sformatf("write tag %0d sent with different data", tag));
      index = write_index[tag];
      write_sent_tx[tag] = last_tx;
      write_sends[tag]++;
    end else begin
      if (read_command[tag] != command) fail($sformatf("read tag %0d sent with a different command word", tag));
      index = read_index[tag];
      read_sent_tx[tag] = last_tx;
      read_sent_mc[tag] = mc;
      read_sends[tag]++;
    end

    // Issue order since the last SYNC
    if (index <= last_sent_index)
      fail($sformatf("command %0d (%s tag %0d) sent after command %0d", index, write ? "write" : "read",
                     tag, last_sent_index));
    last_sent_index = index;
    if (replay_first_index < 0) replay_first_index = index;

    // Every logged command older than this one was sent, or has retired
    while (replay_pending.first(pending) && pending < index) begin
      skip_index.push_back(pending);
      skip_deadline.push_back(mc + 48);
      replay_pending.delete(pending);
    end
    replay_pending.delete(index);

    // Replayed writes and the window
    if (index < replay_top) begin
      replay_commands++;
      replay_last_frame_end = last_tx;
      if (write) begin
        replay_inflight[tag] = 1;
        replay_line[tag] = command_line(command);
      end
    end else if (index == replay_top) begin
      // The newest command may still have been in the input stage, so it is either
      replay_commands++;
      replay_last_frame_end = last_tx;
    end else if (!write) begin
      int inflight;
      inflight = replay_inflight_count();
      live_reads_after_sync++;
      if (inflight > window_max_seen) window_max_seen = inflight;
      if (inflight > window_depth)
        fail($sformatf("live read tag %0d sent with %0d replayed writes in flight, over the window of %0d",
                       tag, inflight, window_depth));
      for (int t = 0; t < 256; t++) begin
        if (replay_inflight[t] && replay_line[t] == command_line(command))
          fail($sformatf("live read tag %0d sent while replayed write tag %0d to its line is in flight", tag, t));
      end
    end
  endfunction

  always @(negedge mc_clk) begin
    while (skip_index.size() > 0 && skip_deadline[0] <= bise_eru_tb.mc_cycle) begin
      if (by_index.exists(skip_index[0]))
        fail($sformatf("command %0d was outstanding but left out of the replay", skip_index[0]));
      void'(skip_index.pop_front());
      void'(skip_deadline.pop_front());
    end
  end

endmodule
