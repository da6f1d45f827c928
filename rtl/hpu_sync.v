// ---------------------------------------------------------------------------
// hpu_sync.v  Two-stage synchronizer
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             reset_n,  // synchronous, active low
  input  wire [WIDTH-1:0] d,        // asynchronous input
  output reg  [WIDTH-1:0] q         // synchronized output
);

  reg [WIDTH-1:0] first_stage;

  always @(posedge clk) begin
    if (!reset_n) begin
      first_stage <= {WIDTH{1'b0}};
      q           <= {WIDTH{1'b0}};
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule

`default_nettype wire
