// ---------------------------------------------------------------------------
// hpu_reset_sync.v  Reset synchronizer, asynchronous assert
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_reset_sync (
  input  wire clk,
  input  wire reset_in_n,   // reset pin, active low
  output reg  reset_out_n   // synchronized reset, active low
);

  reg first_stage;

  // Cleared asynchronously so that the output falls with the pin and every
  // port closes at once. These are the only asynchronous resets in the design.
  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_out_n <= first_stage;
    end
  end

endmodule

`default_nettype wire
