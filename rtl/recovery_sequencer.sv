// Recovery sequencer: the link state and the causes that change it. Any cause
// in normal operation or replay quiesces the unit, lets the transmit FIFO
// drain, flushes both link FIFOs, retrains the link, exchanges SYNC and
// SYNC_ACK for fresh credits and replays the log. Events for the control
// registers are held two cycles, so that cfg_clk samples each exactly once.
module recovery_sequencer
  import bise_eru_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,

  // Causes and progress
  input  logic                   trained,
  input  logic                   retrain_command,
  input  logic                   tx_peer_reset,
  input  logic                   rx_peer_reset,
  input  logic                   tx_clear,
  input  logic                   rx_clear,
  input  logic [6:0]             tx_free,
  input  logic                   framer_busy,
  input  logic [ERROR_COUNT-1:0] checker_event,
  input  logic                   checker_cause,
  input  logic                   sync_ack,
  input  logic                   timeout_event,
  input  logic                   write_failed,
  input  logic [TAG_WIDTH-1:0]   write_done_tag,
  input  logic                   replay_done,
  input  logic                   replay_queued,

  // Link state and its controls
  output link_state_t            link_state,
  output logic                   normal_next,
  output logic                   cause_pending,
  output logic                   count_enable,
  output logic                   sync_request,
  output logic [7:0]             sync_number,
  output logic                   replay_active,
  output logic                   window_clear,
  output logic                   tx_flush,
  output logic                   rx_flush,
  output logic                   retrain_request,

  // Control registers
  output logic [ERROR_COUNT-1:0] error_events,
  output logic                   recovery_event,
  output logic                   write_failed_event,
  output logic [TAG_WIDTH-1:0]   write_failed_tag
);

  // The request is held long enough for the PHY to see it through its
  // synchronizer even when rx_trained is already low.
  localparam int RETRAIN_MINIMUM = 16;
  localparam int RETRAIN_LIMIT = 4096;
  localparam int RESYNC_LIMIT = 2048;

  // QUIESCE lasts long enough for frames already in the receive FIFO to be
  // checked, and their errors recorded, before the flush. A stopped PHY never
  // drains the transmit FIFO, so the flush goes ahead after the limit, which
  // covers 64 beats even at half the PHY's rate.
  localparam int QUIESCE_MINIMUM = 32;
  localparam int DRAIN_LIMIT = 256;

  link_state_t state_next;
  logic        state_entered;
  logic [2:0]  trained_late;
  logic        trained_fell;
  logic        phy_reset;
  logic        settling;
  logic        link_cause;
  logic        recovery_start;
  logic        restart;
  logic        flushed;
  logic        drained;
  logic        trained_low_seen;
  logic [11:0] timer;

  // A reset of the receive PHY side drops trained too. The fall is judged a
  // few cycles late, when the receive FIFO already shows that reset as a
  // clear, so that such a reset counts as a PHY reset and not as a link drop.
  assign trained_fell = trained_late[2] && !trained_late[1] && !rx_clear;

  // Both FIFOs report the PHY resets that come with rst_mc_n itself, which
  // are not errors, so reports are ignored until the first clear after it.
  assign phy_reset = (tx_peer_reset || rx_peer_reset) && !settling;

  // A timeout starts recovery even when it retires its tag, so that a late
  // answer is flushed before the scheduler can reuse the tag.
  assign link_cause = trained_fell || phy_reset;

  // While the SYNC_ACK is awaited every other frame is discarded, so only
  // the link itself starts recovery again. A retrain command counts in
  // normal operation alone, since any other state is part of a recovery.
  always_comb begin
    case (link_state)
      LINK_NORMAL: recovery_start = link_cause || checker_cause || timeout_event || retrain_command;
      LINK_REPLAY: recovery_start = link_cause || checker_cause || timeout_event;
      LINK_RESYNC: recovery_start = link_cause;
      default: recovery_start = 1'b0;
    endcase
  end

  // The checker takes no frame in the cycle that starts a recovery. A cause
  // that starts none must not hold the frame back, or it is lost.
  assign cause_pending = recovery_start;

  assign restart = (link_state == LINK_RETRAIN && timer == 12'(RETRAIN_LIMIT - 1)) || (link_state == LINK_RESYNC && timer == 12'(RESYNC_LIMIT - 1));
  assign drained = (tx_free == 7'd64 && !framer_busy && timer >= 12'(QUIESCE_MINIMUM)) || timer == 12'(DRAIN_LIMIT - 1);

  always_comb begin
    state_next = link_state;
    if (recovery_start) begin
      state_next = LINK_QUIESCE;
    end else begin
      case (link_state)
        LINK_DOWN: state_next = LINK_RETRAIN;
        LINK_QUIESCE: begin
          if (flushed && !tx_clear && !rx_clear) begin
            state_next = LINK_RETRAIN;
          end
        end
        LINK_RETRAIN: begin
          if (!restart && trained_low_seen && trained) begin
            state_next = LINK_RESYNC;
          end
        end
        LINK_RESYNC: begin
          if (restart) begin
            state_next = LINK_RETRAIN;
          end else if (sync_ack) begin
            state_next = LINK_REPLAY;
          end
        end
        LINK_REPLAY: begin
          if (replay_done && !replay_queued) begin
            state_next = LINK_NORMAL;
          end
        end
        default: state_next = link_state;
      endcase
    end
  end

  assign normal_next = state_next == LINK_NORMAL;
  assign count_enable = link_state == LINK_NORMAL || link_state == LINK_REPLAY;
  assign sync_request = link_state == LINK_RESYNC && state_entered;
  assign replay_active = link_state == LINK_REPLAY;
  assign window_clear = link_state == LINK_QUIESCE;

  // Whole frames already in the transmit FIFO are sent before the flush, so
  // that tx_* never shows a cut frame.
  assign tx_flush = link_state == LINK_QUIESCE && !flushed && drained;
  assign rx_flush = tx_flush;

  always_ff @(posedge clock) begin
    if (reset) begin
      link_state <= LINK_DOWN;
      state_entered <= 1'b1;
      trained_late <= '0;
      settling <= 1'b1;
      flushed <= 1'b0;
      timer <= '0;
      sync_number <= '0;
    end else begin
      link_state <= state_next;
      state_entered <= state_next != link_state || restart;
      trained_late <= {trained_late[1:0], trained};
      if (!tx_clear && !rx_clear) begin
        settling <= 1'b0;
      end
      flushed <= link_state == LINK_QUIESCE && (flushed || tx_flush);

      // Each SYNC carries the count of those before it, modulo 256
      if (link_state == LINK_RESYNC && state_next != LINK_RESYNC) begin
        sync_number <= sync_number + 1'b1;
      end

      // Cycles without progress in the current state
      if (state_next != link_state || restart || tx_flush || (link_state == LINK_RETRAIN && retrain_request && !trained && timer >= 12'(RETRAIN_MINIMUM))) begin
        timer <= '0;
      end else if (timer != 12'hFFF) begin
        timer <= timer + 1'b1;
      end
    end
  end

  // Retrain: request until rx_trained is seen low, then wait for it to rise
  always_ff @(posedge clock) begin
    if (reset) begin
      trained_low_seen <= 1'b0;
      retrain_request <= 1'b0;
    end else if (state_next == LINK_RETRAIN && (link_state != LINK_RETRAIN || restart)) begin
      trained_low_seen <= 1'b0;
      retrain_request <= 1'b1;
    end else if (link_state == LINK_RETRAIN && retrain_request && !trained && timer >= 12'(RETRAIN_MINIMUM)) begin
      trained_low_seen <= 1'b1;
      retrain_request <= 1'b0;
    end else if (state_next != LINK_RETRAIN) begin
      retrain_request <= 1'b0;
    end
  end

  // Events for the control registers
  logic [ERROR_COUNT-1:0] event_now;
  logic [ERROR_COUNT-1:0] event_before;
  logic                   recovery_before;

  always_comb begin
    event_now = checker_event;
    event_now[ERROR_TIMEOUT] = timeout_event;
    event_now[ERROR_TRAINED] = trained_fell && link_state != LINK_RETRAIN;
    event_now[ERROR_PHY_RESET] = phy_reset;
    event_now[ERROR_RESTART] = restart;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      event_before <= '0;
      error_events <= '0;
      recovery_before <= 1'b0;
      recovery_event <= 1'b0;
    end else begin
      event_before <= event_now;
      error_events <= event_now | event_before;
      recovery_before <= recovery_start;
      recovery_event <= recovery_start || recovery_before;
    end
  end

  // Write failures can come in consecutive cycles, so they queue here and
  // leave as two-cycle events back to back. The tag register keeps the
  // newest failure, which is what the register shows once they have left.
  logic [7:0] failures_waiting;
  logic       failure_phase;
  logic       failure_leaving;

  assign failure_leaving = !failure_phase && failures_waiting != '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      failures_waiting <= '0;
      failure_phase <= 1'b0;
      write_failed_event <= 1'b0;
      write_failed_tag <= '0;
    end else begin
      if (write_failed) begin
        write_failed_tag <= write_done_tag;
      end
      if (write_failed && !failure_leaving && failures_waiting != 8'hFF) begin
        failures_waiting <= failures_waiting + 1'b1;
      end else if (failure_leaving && !write_failed) begin
        failures_waiting <= failures_waiting - 1'b1;
      end
      failure_phase <= failure_leaving;
      write_failed_event <= failure_leaving || failure_phase;
    end
  end

endmodule
