// Neighbouring channel's read-return bus, two noc_clk stages
module pass_through (
  input  logic         clock,
  input  logic         reset,
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out
);

  logic [575:0] stage_west;
  logic [575:0] stage_east;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_west <= '0;
      stage_east <= '0;
    end else begin
      stage_west <= pass_in;
      stage_east <= stage_west;
    end
  end

  assign pass_out = stage_east;

endmodule
