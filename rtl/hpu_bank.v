// ---------------------------------------------------------------------------
// hpu_bank.v  Two-port histogram bank wrapper
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_bank (
  input  wire        clk,
  input  wire        rst_sync_n,   // clk domain reset, synchronized

  // Lane requests
  input  wire        lane_a_en,    // port A read
  input  wire [8:0]  lane_a_addr,  // port A word address
  input  wire        lane_b_en,    // port B write
  input  wire [8:0]  lane_b_addr,  // port B word address
  input  wire [31:0] lane_b_data,  // port B write word

  // Scanner requests
  input  wire        scan_a_en,    // port A read
  input  wire [8:0]  scan_a_addr,  // port A word address
  input  wire        scan_b_en,    // port B clear
  input  wire [8:0]  scan_b_addr,  // port B word address

  // Captured port A word
  output reg  [31:0] read_data     // word read at previous edge
);

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------

  wire        port_a_enable  = lane_a_en | scan_a_en;
  wire [8:0]  port_a_address = lane_a_en ? lane_a_addr : scan_a_addr;
  wire        port_b_enable  = lane_b_en | scan_b_en;
  wire [8:0]  port_b_address = lane_b_en ? lane_b_addr : scan_b_addr;
  wire [31:0] port_b_data    = {32{lane_b_en}} & lane_b_data;

  wire [31:0] port_a_dout;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Port A only reads and port B only writes. The unused B_DOUT is left open.
  // verilator lint_off PINCONNECTEMPTY
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (port_a_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (port_b_address),
    .B_DIN       (port_b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // DOUT holds between reads, so the register loads every cycle and needs no
  // enable. It sits beside the DOUT pins because DOUT settles late.
  always @(posedge clk) begin
    read_data <= port_a_dout;
  end

  // ---------------------------------------------------------------------------
  // Access checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_sync_n) begin
      port_a_single_requester: assert (!(lane_a_en && scan_a_en));
      port_b_single_requester: assert (!(lane_b_en && scan_b_en));
      no_same_word_access: assert (!(port_a_enable && port_b_enable && port_a_address == port_b_address));
    end
  end

endmodule

`default_nettype wire
