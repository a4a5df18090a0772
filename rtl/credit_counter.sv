// Command and write credits towards the DIMM
module credit_counter
  import bise_eru_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    clear,

  // SYNC_ACK loads the DIMM's full counts, RESP frames return credits
  input  logic                    load,
  input  logic                    give,
  input  logic [CREDIT_WIDTH-1:0] given_commands,
  input  logic [CREDIT_WIDTH-1:0] given_writes,

  // Frames started by the framer
  input  logic [1:0]              take_commands,
  input  logic                    take_write,

  output logic [CREDIT_WIDTH-1:0] command_credits,
  output logic [CREDIT_WIDTH-1:0] write_credits
);

  // A DIMM that returns more than it granted is clipped at the counter's
  // range instead of wrapping to a small count.
  function automatic logic [CREDIT_WIDTH-1:0] clip(input logic [CREDIT_WIDTH+1:0] sum);
    return sum[CREDIT_WIDTH] ? {CREDIT_WIDTH{1'b1}} : sum[CREDIT_WIDTH-1:0];
  endfunction

  // The credits taken come late in the cycle from the frame decision, so
  // every possible result is formed first and the decision picks one.
  logic [CREDIT_WIDTH+1:0]      command_base;
  logic [CREDIT_WIDTH+1:0]      write_base;
  logic [3:0][CREDIT_WIDTH-1:0] command_after;
  logic [1:0][CREDIT_WIDTH-1:0] write_after;

  assign command_base = {2'b00, command_credits} + {2'b00, give ? given_commands : CREDIT_WIDTH'(0)};
  assign write_base = {2'b00, write_credits} + {2'b00, give ? given_writes : CREDIT_WIDTH'(0)};

  for (genvar taken = 0; taken < 4; taken++) begin : g_command_after
    assign command_after[taken] = clip(command_base - (CREDIT_WIDTH+2)'(taken));
  end

  for (genvar taken = 0; taken < 2; taken++) begin : g_write_after
    assign write_after[taken] = clip(write_base - (CREDIT_WIDTH+2)'(taken));
  end

  // Credits are unknown from a recovery until the next SYNC_ACK
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      command_credits <= '0;
      write_credits <= '0;
    end else if (load) begin
      command_credits <= given_commands;
      write_credits <= given_writes;
    end else begin
      command_credits <= command_after[take_commands];
      write_credits <= write_after[take_write];
    end
  end

endmodule
