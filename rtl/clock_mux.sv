// Domain clock root, scan_clk when select is high
module clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic select,
  output logic clock
);

  logic select_n;

  // Fixed cells keep the root structure visible to the constraints and CTS
  INVx2_ASAP7_75t_R u_select_inverter (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clock),
    .A1 (functional_clock),
    .A2 (select_n),
    .B1 (scan_clock),
    .B2 (select)
  );

endmodule
