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
  function automatic logic [CREDIT_WIDTH-1:0] credit_sum(input logic [CREDIT_WIDTH-1:0] count, input logic [CREDIT_WIDTH-1:0] added, input logic [1:0] taken);
    logic [CREDIT_WIDTH+1:0] sum;
    sum = {2'b00, count} + {2'b00, added} - {8'h00, taken};
    return sum[CREDIT_WIDTH] ? {CREDIT_WIDTH{1'b1}} : sum[CREDIT_WIDTH-1:0];
  endfunction

  // Credits are unknown from a recovery until the next SYNC_ACK
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      command_credits <= '0;
      write_credits <= '0;
    end else if (load) begin
      command_credits <= given_commands;
      write_credits <= given_writes;
    end else begin
      command_credits <= credit_sum(command_credits, give ? given_commands : '0, take_commands);
      write_credits <= credit_sum(write_credits, give ? given_writes : '0, {1'b0, take_write});
    end
  end

endmodule
