// ---------------------------------------------------------------------------
// hpu_list_ram.v  Single-port list memory wrapper
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_list_ram (
  input  wire        clk,
  input  wire        enable,        // access this cycle
  input  wire        write_enable,  // write, else read
  input  wire [7:0]  address,       // word address
  input  wire [63:0] write_data,    // write word
  output reg  [63:0] read_data      // word read at previous edge
);

  wire [63:0] macro_dout;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b1),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // DOUT holds between accesses, so the register loads every cycle. It is
  // placed at the DOUT pins, which settle about 5.2 ns after the clock.
  always @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule

`default_nettype wire
