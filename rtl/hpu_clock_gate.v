// ---------------------------------------------------------------------------
// hpu_clock_gate.v  Clock gate with test enable
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_clock_gate (
  input  wire clk,
  input  wire enable,       // functional enable
  input  wire test_enable,  // scan enable
  output wire gated_clk     // gated clock
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule

`default_nettype wire
