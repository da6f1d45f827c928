// ---------------------------------------------------------------------------
// hpu_xprop_tb.sv  Four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
`default_nettype none

module hpu_xprop_tb;

  localparam real CLK_PERIOD_NS    = 8.333;
  localparam real RD_CLK_PERIOD_NS = 10.0;
  localparam int  RESET_EDGES      = 8;
  localparam int  RUN_CYCLES       = 800;
  localparam int  MAX_REPORTS      = 20;
  localparam real WATCHDOG_NS      = 50000.0;

  // ===========================================================================
  // Clocks, resets and inputs at defined values
  // ===========================================================================

  logic clk      = 1'b0;
  logic rd_clk   = 1'b0;
  logic rst_n    = 1'b0;
  logic rd_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // The readout clock starts a third of a period late, so that its edges
  // drift across those of clk.
  initial begin
    #(RD_CLK_PERIOD_NS / 3.0);
    forever #(RD_CLK_PERIOD_NS / 2.0) rd_clk = ~rd_clk;
  end

  logic [3:0]  tdc_valid  = '0;
  logic [27:0] tdc_zone   = '0;
  logic [47:0] tdc_time   = '0;
  logic        tdc_marker = 1'b0;
  logic        cmd_valid  = 1'b0;
  logic [31:0] cmd_data   = '0;
  logic        cmd_last   = 1'b0;
  logic        res_ready  = 1'b1;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;

  wire [3:0]   tdc_gate;
  wire [11:0]  tdc_gate_start;
  wire         cmd_ready;
  wire         res_valid;
  wire [31:0]  res_data;
  wire         res_last;
  wire [7:0]   scan_out;

  stonechat_hpu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tdc_valid      (tdc_valid),
    .tdc_zone       (tdc_zone),
    .tdc_time       (tdc_time),
    .tdc_marker     (tdc_marker),
    .tdc_gate       (tdc_gate),
    .tdc_gate_start (tdc_gate_start),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Checks of the control outputs
  // ===========================================================================

  int   error_count = 0;
  logic checking    = 1'b0;
  int   clk_checks  = 0;
  int   rd_checks   = 0;

  int      unknown_edges [string];
  realtime unknown_first [string];
  realtime unknown_last  [string];

  function automatic void report(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  // unknown output, summarized per port at the end
  function automatic void unknown(input string port);
    error_count++;
    if (!unknown_edges.exists(port)) begin
      unknown_edges[port] = 0;
      unknown_first[port] = $realtime;
    end
    unknown_edges[port]++;
    unknown_last[port] = $realtime;
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(cmd_ready))
        unknown("cmd_ready");
      if ($isunknown(tdc_gate))
        unknown("tdc_gate");
      if ($isunknown(tdc_gate_start))
        unknown("tdc_gate_start");
      if ($isunknown(scan_out))
        unknown("scan_out");
    end
  end

  // result words, with res_ready held high
  int          words_taken = 0;
  logic [31:0] reply [3];

  always @(posedge rd_clk) begin
    if (checking) begin
      rd_checks++;
      if ($isunknown(res_valid))
        unknown("res_valid");
      if ($isunknown(res_last))
        unknown("res_last");
      if (res_valid === 1'b1) begin
        if ($isunknown(res_data))
          report($sformatf("res_data is %h while res_valid is high", res_data));
        if (words_taken < 3)
          reply[words_taken] = res_data;
        words_taken++;
        if (res_last === 1'b1 && words_taken != 3)
          report($sformatf("res_last on word %0d of the register reply", words_taken));
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin : procedure
    int waited;

    // both resets at their minimum length
    fork
      repeat (RESET_EDGES) @(posedge clk);
      repeat (RESET_EDGES) @(posedge rd_clk);
    join
    #(1.0);
    if (cmd_ready !== 1'b0 || tdc_gate !== 4'b0000 || res_valid !== 1'b0)
      report($sformatf("in reset cmd_ready %b tdc_gate %b res_valid %b, expected low",
                       cmd_ready, tdc_gate, res_valid));
    rst_n    = 1'b1;
    rd_rst_n = 1'b1;
    checking = 1'b1;

    // one register read, accepted during the clearing pass
    repeat (20) @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data  = 32'h0200_0000;
    cmd_last  = 1'b1;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (cmd_ready !== 1'b1 && waited < RUN_CYCLES);
    #(1.0);
    cmd_valid = 1'b0;
    cmd_data  = '0;
    cmd_last  = 1'b0;
    if (waited >= RUN_CYCLES)
      report("READ of ID never accepted");

    repeat (RUN_CYCLES) @(posedge clk);

    if (words_taken != 3)
      report($sformatf("%0d result words after a READ of ID, expected 3", words_taken));
    else if (reply[0][31:28] !== 4'd2 || reply[0][7:0] !== 8'h00 || reply[2] !== 32'hF000_0000 ||
             (reply[1] !== 32'h5343_0001 && reply[1] !== 32'h5343_0002))
      report($sformatf("reply %h %h %h", reply[0], reply[1], reply[2]));
    foreach (unknown_edges[port])
      $display("ERROR %s unknown at %0d edges, from %0.1f ns to %0.1f ns after time zero",
               port, unknown_edges[port], unknown_first[port], unknown_last[port]);
    $display("xprop: %0d clk edges and %0d rd_clk edges checked after reset", clk_checks, rd_checks);
    if (error_count != 0) begin
      $display("XPROP FAIL");
      $error("%0d unknown control outputs or reply faults", error_count);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("XPROP FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule

`default_nettype wire
