// DIMM and PHY model with fault hooks
module bise_eru_dimm (
  input  logic         phy_tx_clk,
  input  logic         phy_rx_clk,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_start,
  input  logic         tx_retrain,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  output logic         rx_start,
  output logic         rx_trained
);
  import bise_eru_tb_pkg::*;

  // Settings
  int  round_trip = 96;
  real tx_period = 1.28;

  // Memory
  logic [511:0] memory [logic [45:0]];

  // PHY link state, tx side
  bit link_up = 0;
  bit retrain_active = 0;
  int drop_timer = 0;
  int rise_count = 0;
  int ignore_retrain = 0;  // tx_retrain is not answered for this many cycles
  int retrain_requests = 0;

  // PHY link state, rx side
  int force_down = 0;
  bit trained = 0;
  int trained_rise_tx = -1;
  int trained_rises = 0;
  int trained_falls = 0;

  // Downstream receive
  frame_t down_frame = '0;
  int     down_beat = 0;
  bit     ignoring = 1;
  logic [7:0] down_expect = 8'd1;
  int     command_credits = 0;
  int     write_credits = 0;
  int     frames_received = 0;
  int     bad_frames = 0;
  int     naks_sent = 0;
  int     crc_frames = 0;
  int     crc_naks = 0;
  int     syncs_seen = 0;
  int     syncs_answered = 0;
  int     ignore_sync = 0;
  int     corrupt_down_beat = -1;
  int     reads_executed = 0;
  int     writes_executed = 0;

  // Per-tag behaviour
  int read_status_errors [256];
  int read_drops [256];
  int read_extra_delay [256];
  int write_status_errors [256];
  int write_drops [256];
  int write_extra_delay = 0;
  int write_delay_step = 0;
  bit hold_responses = 0;

  // Failed writes and lost completions
  bit write_status_unapplied [256];  // an error status leaves the line as it was
  int write_completion_drops [256];  // executed, with no completion
  bit completions_past_error = 0;    // a good completion may follow an error one in a frame

  // Upstream frames let out one at a time. Both holds outlast a SYNC, and a RESP frame let out under
  // hold_resp carries responses but no credits, so a replay waiting for credits stays waiting.
  bit hold_resp = 0;
  int release_resp = 0;
  bit hold_sync_ack = 0;

  // Frames captured by the unit, kept while keep_captures is set
  bit     keep_captures = 0;
  frame_t capture_log [$];
  int     capture_log_mc [$];
  bit     capture_log_good [$];

  // Directed-case hooks
  bit line_status_errors [logic [45:0]];
  int drop_before_sync_ack = 0;
  int drop_timer_rx = -1;
  bit stale_ack_on_sync = 0;
  bit stale_reads_on_sync = 0;
  int write_grant_delay = -1;
  int write_grant_timer = -1;
  bit stale_ack_released = 0;
  bit stale_reads_released = 0;
  int stale_sync_acks = 0;
  int double_completions = 0;
  int stale_responses = 0;

  // Upstream queues, due times in ns
  logic [7:0]   read_queue_tag [$];
  logic [511:0] read_queue_data [$];
  logic [3:0]   read_queue_status [$];
  real          read_queue_due [$];
  logic [7:0]   write_queue_tag [$];
  logic [3:0]   write_queue_status [$];
  real          write_queue_due [$];
  real          credit_due [$];
  int           credit_commands [$];
  int           credit_writes [$];
  bit           nak_pending = 0;
  bit           sync_ack_pending = 0;
  logic [63:0]  sync_ack_slot = '0;
  real          sync_ack_due = 0.0;
  logic [7:0]   up_sequence = 8'd0;

  // Upstream faults
  fault_t     next_fault = FAULT_NONE;
  int         fault_skip = 0;
  fault_t     sync_ack_fault = FAULT_NONE;
  bit         duplicate_pending = 0;
  logic [63:0] duplicate_slot = '0;
  int         duplicate_position = 0;
  int         drop_trained_beat = -1;
  int         drop_trained_cycles = 0;
  int         faults_sent = 0;

  // Upstream frame in flight
  frame_t up_frame = '0;
  int     up_beat = 0;
  bit     up_start_missing = 0;
  bit     up_start_late = 0;
  bit     up_good = 0;
  bit     capture_pending = 0;
  frame_t capture_frame = '0;
  bit     capture_good = 0;
  int     up_frames = 0;
  int     up_first_cycle = 0;
  int     resp_frames = 0;

  // Upstream record for the throughput figure
  bit record_up = 0;
  int up_first_rx [$];
  int up_last_rx [$];
  int up_read_tag [$];
  int up_capture_mc [$];

  initial begin
    rx_data = '0;
    rx_valid = 0;
    rx_start = 0;
    rx_trained = 0;
    for (int t = 0; t < 256; t++) begin
      read_status_errors[t] = 0;
      read_drops[t] = 0;
      read_extra_delay[t] = 0;
      write_status_errors[t] = 0;
      write_drops[t] = 0;
      write_status_unapplied[t] = 0;
      write_completion_drops[t] = 0;
    end
  end

  function automatic logic [511:0] line_value(input logic [45:0] line);
    if (memory.exists(line)) return memory[line];
    return line_initial(line);
  endfunction

  function automatic void flush_upstream();
    read_queue_tag.delete();
    read_queue_data.delete();
    read_queue_status.delete();
    read_queue_due.delete();
    write_queue_tag.delete();
    write_queue_status.delete();
    write_queue_due.delete();
    credit_due.delete();
    credit_commands.delete();
    credit_writes.delete();
    nak_pending = 0;
    sync_ack_pending = 0;
    duplicate_pending = 0;
  endfunction

  // Bad frame, one NAK and then nothing until a SYNC
  function automatic void reject(input string reason);
    bad_frames++;
    if (trace) $display("%0t DIMM rejects a frame: %s", $time, reason);
    if (!ignoring) begin
      nak_pending = 1;
      naks_sent++;
      if (reason == "CRC") crc_naks++;
    end
    ignoring = 1;
  endfunction

  function automatic void send_nak();
    nak_pending = 1;
    naks_sent++;
    ignoring = 1;
  endfunction

  function automatic void handle_sync(input logic [63:0] number);
    syncs_seen++;
    if (trace) $display("%0t DIMM SYNC, ignore %0d", $time, ignore_sync);
    if (ignore_sync > 0) begin
      ignore_sync--;
      ignoring = 1;
      return;
    end
    flush_upstream();
    hold_responses = 0;
    stale_ack_released = 0;
    stale_reads_released = 0;
    ignoring = 0;
    down_expect = 8'd1;
    command_credits = COMMAND_CREDITS;
    write_credits = WRITE_CREDITS;
    write_grant_timer = -1;
    sync_ack_pending = 1;
    sync_ack_slot = number;
    sync_ack_due = $realtime + (round_trip - 2) * tx_period;
    syncs_answered++;

    // The link drops before this SYNC_ACK goes out, which then waits for the next SYNC to start. The
    // drop waits a little, so that a stale SYNC_ACK already on its way reaches the unit in RESYNC.
    if (drop_before_sync_ack > 0) begin
      drop_before_sync_ack--;
      drop_timer_rx = 40;
      sync_ack_due = $realtime + 1.0e9;
      stale_ack_on_sync = 1;
    end
  endfunction

  // A held read answer goes out now, if the DIMM still has it
  function automatic void release_read(input logic [7:0] tag);
    read_extra_delay[tag] = 0;
    for (int i = 0; i < read_queue_tag.size(); i++) begin
      if (read_queue_tag[i] == tag) read_queue_due[i] = $realtime;
    end
  endfunction

  function automatic void take_credit(input logic write);
    command_credits--;
    if (command_credits < 0) fail("unit sent a command with no command credit left");
    if (write) begin
      write_credits--;
      if (write_credits < 0) fail("unit sent a write with no write credit left");
    end
  endfunction

  function automatic void execute_read(input logic [63:0] command, input real due);
    logic [7:0] tag;
    logic [3:0] status;
    tag = command_tag(command);
    take_credit(0);
    credit_due.push_back(due);
    credit_commands.push_back(1);
    credit_writes.push_back(0);
    reads_executed++;
    if (read_drops[tag] > 0) begin
      read_drops[tag]--;
      return;
    end
    status = 4'd0;
    if (line_status_errors.exists(command_line(command))) status = 4'd3;
    if (read_status_errors[tag] > 0) begin
      read_status_errors[tag]--;
      status = 4'd3;
    end
    read_queue_tag.push_back(tag);
    read_queue_data.push_back(line_value(command_line(command)));
    read_queue_status.push_back(status);
    read_queue_due.push_back(due + read_extra_delay[tag] * tx_period);
  endfunction

  function automatic void execute_write(input logic [63:0] command, input logic [63:0] mask,
                                        input logic [511:0] data, input real due);
    logic [7:0] tag;
    logic [3:0] status;
    logic [45:0] line;
    tag = command_tag(command);
    line = command_line(command);
    take_credit(1);
    credit_due.push_back(due);
    credit_commands.push_back(1);
    credit_writes.push_back(1);
    if (write_drops[tag] > 0) begin
      write_drops[tag]--;
      return;
    end
    writes_executed++;
    status = 4'd0;
    if (line_status_errors.exists(line)) status = 4'd5;
    if (write_status_errors[tag] > 0) begin
      write_status_errors[tag]--;
      status = 4'd5;
    end
    if (status == 0 || !write_status_unapplied[tag]) memory[line] = merge_bytes(line_value(line), data, mask);
    if (write_completion_drops[tag] > 0) begin
      write_completion_drops[tag]--;
      return;
    end
    write_queue_tag.push_back(tag);
    write_queue_status.push_back(status);
    write_queue_due.push_back(due + write_extra_delay * tx_period);
    write_extra_delay += write_delay_step;
  endfunction

  function automatic void receive_frame(input frame_t frame);
    logic [3:0] kind;
    logic crc_good;
    logic parity_good;
    real due;
    frames_received++;
    kind = frame_type(frame);
    crc_good = frame[767:736] == frame_crc(frame);
    parity_good = ^frame[31:0] == 1'b0;
    if (!crc_good) crc_frames++;
    // A good SYNC is taken in any state and whatever its sequence number
    if (crc_good && parity_good && kind == TYPE_SYNC) begin
      handle_sync(frame_slot(frame, 0));
      return;
    end
    if (ignoring) return;
    if (crc_good && parity_good && sync_ack_pending && kind inside {TYPE_READ, TYPE_WRITE})
      fail("unit sent a command frame after its SYNC before the DIMM sent the SYNC_ACK");
    if (!crc_good) begin
      reject("CRC");
      return;
    end
    if (!parity_good || !(kind inside {TYPE_READ, TYPE_WRITE})) begin
      reject("check");
      return;
    end
    if (frame_sequence(frame) != down_expect) begin
      reject("sequence");
      return;
    end
    down_expect++;
    due = $realtime + (round_trip - 2) * tx_period;
    if (kind == TYPE_READ) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (frame_slot(frame, slot) != 0) execute_read(frame_slot(frame, slot), due);
      end
    end else begin
      execute_write(frame_slot(frame, 0), frame_slot(frame, 1), frame_data(frame), due);
      if (frame_slot(frame, 2) != 0) execute_read(frame_slot(frame, 2), due);
    end
  endfunction

  // PHY retrain and downstream beats
  always @(negedge phy_tx_clk) begin
    logic [255:0] beat;

    // Retrain
    if (tx_retrain && !retrain_active) begin
      if (ignore_retrain > 0) begin
        ignore_retrain--;
      end else begin
        retrain_active = 1;
        retrain_requests++;
        if (trace) $display("%0t PHY sees tx_retrain", $time);
        drop_timer = 3;
        rise_count = 0;
      end
    end
    if (drop_timer > 0) begin
      drop_timer--;
      if (drop_timer == 0) link_up = 0;
    end
    if (retrain_active && drop_timer == 0 && !tx_retrain) begin
      rise_count++;
      if (rise_count >= 32) begin
        link_up = 1;
        retrain_active = 0;
        rise_count = 0;
      end
    end else begin
      rise_count = 0;
    end

    // Frames from the unit
    beat = tx_data;
    if (!trained) begin
      down_beat = 0;
    end else if (tx_valid) begin
      if (corrupt_down_beat >= 0 && corrupt_down_beat == (tx_start ? 0 : down_beat)) begin
        beat[77] = ~beat[77];
        corrupt_down_beat = -1;
      end
      if (tx_start) begin
        if (down_beat != 0) reject("start");
        down_beat = 0;
        if (beat[3:0] == TYPE_SYNC) begin
          if (stale_ack_on_sync && sync_ack_pending) begin
            sync_ack_due = $realtime;
            stale_ack_on_sync = 0;
            stale_ack_released = 1;
          end
          if (stale_reads_on_sync) begin
            hold_responses = 0;
            stale_reads_released = 1;
            for (int i = 0; i < read_queue_due.size(); i++) read_queue_due[i] = $realtime;
            stale_reads_on_sync = 0;
          end
        end
      end
      if (!tx_start && down_beat == 0) begin
        reject("no start");
      end else begin
        down_frame[256 * down_beat +: 256] = beat;
        down_beat++;
        if (down_beat == 3) begin
          down_beat = 0;
          receive_frame(down_frame);
        end
      end
    end else if (down_beat != 0) begin
      down_beat = 0;
      reject("gap");
    end
  end

  // Upstream frame choice
  function automatic bit build_frame(input real now);
    frame_t frame;
    int read_pick;
    int writes;
    int commands;
    int write_returns;
    logic [3:0] kind;
    bit write_error;
    frame = '0;
    up_start_missing = 0;
    up_start_late = 0;
    up_good = 0;

    if (duplicate_pending) begin
      frame[3:0] = TYPE_RESP;
      frame[11:4] = up_sequence;
      up_sequence++;
      frame[32 + 64 * duplicate_position +: 64] = duplicate_slot;
      duplicate_pending = 0;
      up_frame = seal(frame);
      return 1;
    end

    if (nak_pending) begin
      frame[3:0] = TYPE_NAK;
      frame[11:4] = up_sequence;
      up_sequence++;
      nak_pending = 0;
      up_frame = seal(frame);
      return 1;
    end

    if (sync_ack_pending && now >= sync_ack_due && !hold_sync_ack) begin
      frame[3:0] = TYPE_SYNC_ACK;
      frame[11:4] = 8'd0;
      frame[19:12] = COMMAND_CREDITS;
      frame[27:20] = WRITE_CREDITS;
      frame[95:32] = sync_ack_slot;
      if (write_grant_delay >= 0) begin
        frame[27:20] = 8'd0;
        write_credits = 0;
        write_grant_timer = write_grant_delay;
        write_grant_delay = -1;
      end
      up_sequence = 8'd1;
      sync_ack_pending = 0;
      if (stale_ack_released) stale_sync_acks++;
      stale_ack_released = 0;
      up_frame = seal(frame);
      up_good = 1;
      if (sync_ack_fault != FAULT_NONE) begin
        apply_fault(sync_ack_fault);
        sync_ack_fault = FAULT_NONE;
      end
      return 1;
    end
    if (sync_ack_pending) return 0;
    if (hold_resp && release_resp == 0) return 0;

    // Read response, write completions and credits that are due
    read_pick = -1;
    if (!hold_responses) begin
      for (int i = 0; i < read_queue_due.size(); i++) begin
        if (read_queue_due[i] <= now) begin
          read_pick = i;
          break;
        end
      end
    end
    writes = 0;
    write_error = 0;
    if (!hold_responses) begin
      while (writes < 2 && writes < write_queue_due.size() && write_queue_due[writes] <= now &&
             (!write_error || completions_past_error)) begin
        write_error = write_queue_status[writes] != 0;
        writes++;
      end
    end
    commands = 0;
    write_returns = 0;
    while (credit_due.size() > 0 && credit_due[0] <= now && commands < 255 && !hold_resp) begin
      commands += credit_commands.pop_front();
      write_returns += credit_writes.pop_front();
      void'(credit_due.pop_front());
    end
    if (write_grant_timer == 0 && !hold_resp) begin
      write_returns += WRITE_CREDITS;
      write_grant_timer = -1;
    end
    if (read_pick < 0 && writes == 0 && commands == 0 && write_returns == 0) return 0;
    if (hold_resp) release_resp--;

    frame[3:0] = TYPE_RESP;
    frame[11:4] = up_sequence;
    up_sequence++;
    frame[19:12] = commands;
    frame[27:20] = write_returns;
    command_credits += commands;
    write_credits += write_returns;
    if (read_pick >= 0 && stale_reads_released) stale_responses++;
    if (read_pick >= 0) begin
      frame[95:32] = response_slot(KIND_READ, read_queue_status[read_pick], read_queue_tag[read_pick]);
      frame[735:224] = read_queue_data[read_pick];
      read_queue_tag.delete(read_pick);
      read_queue_data.delete(read_pick);
      read_queue_status.delete(read_pick);
      read_queue_due.delete(read_pick);
    end
    if (writes == 2) double_completions++;
    for (int w = 0; w < writes; w++) begin
      frame[96 + 64 * w +: 64] = response_slot(KIND_WRITE, write_queue_status[0], write_queue_tag[0]);
      void'(write_queue_tag.pop_front());
      void'(write_queue_status.pop_front());
      void'(write_queue_due.pop_front());
    end
    up_frame = seal(frame);
    up_good = 1;
    resp_frames++;

    if (next_fault != FAULT_NONE && (read_pick >= 0 || writes > 0)) begin
      if (fault_skip > 0) begin
        fault_skip--;
      end else if (!((next_fault == FAULT_DUPLICATE_READ || next_fault == FAULT_STATUS) && read_pick < 0) &&
                   !(next_fault == FAULT_DUPLICATE_WRITE && writes == 0)) begin
        apply_fault(next_fault);
        next_fault = FAULT_NONE;
      end
    end
    return 1;
  endfunction

  function automatic void apply_fault(input fault_t fault);
    faults_sent++;
    case (fault)
      FAULT_CRC: begin
        up_frame[400] = ~up_frame[400];
        up_good = 0;
      end
      FAULT_PARITY: begin
        up_frame[31] = ~up_frame[31];
        up_frame[767:736] = frame_crc(up_frame);
        up_good = 0;
      end
      FAULT_SEQUENCE: begin
        up_frame[11:4] = up_frame[11:4] + 8'd3;
        up_frame = seal(up_frame);
        up_good = 0;
      end
      FAULT_NO_START: begin
        up_start_missing = 1;
        up_good = 0;
      end
      FAULT_LATE_START: begin
        up_start_late = 1;
        up_good = 0;
      end
      FAULT_TYPE_SYNC_ACK: begin
        up_frame[3:0] = TYPE_SYNC_ACK;
        up_frame = seal(up_frame);
        up_good = 0;
      end
      FAULT_TYPE_UNKNOWN: begin
        up_frame[3:0] = 4'hF;
        up_frame = seal(up_frame);
        up_good = 0;
      end
      FAULT_DUPLICATE_READ: begin
        duplicate_pending = 1;
        duplicate_position = 0;
        duplicate_slot = up_frame[95:32];
      end
      FAULT_DUPLICATE_WRITE: begin
        duplicate_pending = 1;
        duplicate_position = 1;
        duplicate_slot = up_frame[159:96];
      end
      FAULT_STATUS: begin
        up_frame[39:36] = 4'd6;
        up_frame = seal(up_frame);
      end
      default: ;
    endcase
  endfunction

  // Upstream beats and rx_trained
  always @(negedge phy_rx_clk) begin
    bit now_trained;
    int next_beat;

    // A planted loss of training lands on the chosen beat
    next_beat = up_beat;
    if (write_grant_timer > 0) write_grant_timer--;
    if (drop_timer_rx > 0) drop_timer_rx--;
    if (drop_timer_rx == 0) begin
      drop_timer_rx = -1;
      drop_trained_beat = 3;
      drop_trained_cycles = 24;
    end
    if (drop_trained_beat >= 0 && trained && force_down == 0) begin
      if (up_beat == 0 && drop_trained_beat == 3) begin
        // Between frames, with nothing cut
        force_down = drop_trained_cycles;
        drop_trained_beat = -1;
      end else if (up_beat == 0 && drop_trained_beat == 0) begin
        if (build_frame($realtime)) begin
          up_beat = 0;
          next_beat = 0;
          force_down = drop_trained_cycles;
          drop_trained_beat = -1;
        end
      end else if (up_beat != 0 && up_beat == drop_trained_beat) begin
        force_down = drop_trained_cycles;
        drop_trained_beat = -1;
      end
    end

    now_trained = link_up && force_down == 0;
    if (force_down > 0) force_down--;
    if (trace && now_trained != trained) $display("%0t rx_trained %0d", $time, now_trained);
    if (now_trained && !trained) begin
      trained_rise_tx = bise_eru_tb.tx_cycle;
      trained_rises++;
    end
    if (!now_trained && trained) begin
      trained_falls++;
      up_beat = 0;
      down_beat = 0;
      ignoring = 1;
    end
    trained = now_trained;
    rx_trained <= now_trained;

    if (!now_trained) begin
      rx_valid <= 0;
      rx_start <= 0;
      rx_data <= '0;
    end else if (up_beat == 0 && !build_frame($realtime)) begin
      rx_valid <= 0;
      rx_start <= 0;
    end else begin
      rx_valid <= 1;
      rx_data <= up_frame[256 * up_beat +: 256];
      rx_start <= (up_beat == 0 && !up_start_missing && !up_start_late) || (up_beat == 1 && up_start_late);
      if (up_beat == 0) begin
        up_frames++;
        if (trace) $display("%0t rx type %0d seq %0d credits %0d %0d slots %h %h %h good %0d", $time, up_frame[3:0],
                            up_frame[11:4], up_frame[19:12], up_frame[27:20], frame_slot(up_frame, 0),
                            frame_slot(up_frame, 1), frame_slot(up_frame, 2), up_good);
        up_first_cycle = bise_eru_tb.rx_cycle + 1;
      end
      if (up_beat == 2) begin
        capture_pending = 1;
        capture_frame = up_frame;
        capture_good = up_good;
        if (record_up) begin
          up_first_rx.push_back(up_first_cycle);
          up_last_rx.push_back(bise_eru_tb.rx_cycle + 1);
          up_capture_mc.push_back(bise_eru_tb.mc_cycle);
          up_read_tag.push_back(up_frame[3:0] == TYPE_RESP && up_frame[35:32] == KIND_READ ?
                                int'(up_frame[47:40]) : -1);
        end
      end
      up_beat = (up_beat + 1) % 3;
    end
  end

  // The unit captures the last beat on this edge
  always @(posedge phy_rx_clk) begin
    logic [63:0] slot_word;
    if (capture_pending) begin
      capture_pending = 0;
      if (keep_captures) begin
        capture_log.push_back(capture_frame);
        capture_log_mc.push_back(bise_eru_tb.mc_cycle);
        capture_log_good.push_back(capture_good);
      end
      if (frame_type(capture_frame) == TYPE_RESP) bise_eru_tb.model.response_frame_captured();
      if (capture_good && frame_type(capture_frame) == TYPE_RESP) begin
        if (capture_frame[35:32] == KIND_READ)
          bise_eru_tb.model.read_response(capture_frame[47:40], capture_frame[39:36], bise_eru_tb.mc_cycle);
        for (int slot = 1; slot < 3; slot++) begin
          slot_word = frame_slot(capture_frame, slot);
          if (slot_word != 0) bise_eru_tb.model.write_response(slot_word[15:8], slot_word[7:4], bise_eru_tb.mc_cycle);
        end
      end
    end
  end

endmodule
