// Domain reset, synchronized and active high
module sync_reset (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The port is asynchronous to the clock, so both stages act as a synchronizer
  always_ff @(posedge clock) begin
    first_stage <= !reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
