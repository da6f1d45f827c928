// ---------------------------------------------------------------------------
// hpu_scan_tb.sv  Scan shift through every chain of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module hpu_scan_tb;

  localparam int      CHAINS      = 8;
  localparam int      EXTRA       = 64;
  localparam realtime HALF_PERIOD = 20.0;

  logic       clk     = 1'b0;
  logic       rd_clk  = 1'b0;
  logic [7:0] scan_in = '0;

  wire [7:0]  scan_out;
  wire [3:0]  tdc_gate;
  wire [11:0] tdc_gate_start;
  wire        cmd_ready;
  wire        res_valid;
  wire        res_last;
  wire [31:0] res_data;

  // ---------------------------------------------------------------------------
  // Netlist in shift mode
  // ---------------------------------------------------------------------------
  stonechat_hpu dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tdc_valid      (4'd0),
    .tdc_zone       (28'd0),
    .tdc_time       (48'd0),
    .tdc_marker     (1'b0),
    .tdc_gate       (tdc_gate),
    .tdc_gate_start (tdc_gate_start),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_last       (1'b0),
    .cmd_data       (32'd0),
    .rd_clk         (rd_clk),
    .rd_rst_n       (1'b1),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_last       (res_last),
    .res_data       (res_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at 25 MHz, rising together
  always #(HALF_PERIOD) clk    = ~clk;
  always #(HALF_PERIOD) rd_clk = ~rd_clk;

  int length   [CHAINS];
  bit pattern  [CHAINS][$];
  bit observed [CHAINS][$];

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Three runs of the chain's length plus EXTRA bits each: zeros with a single
  // one in the last EXTRA bits, alternating bits, and a pseudo-random run from
  // a seed of the chain's own, so that a chain that reaches another's output
  // is caught.
  function automatic void make_pattern(int chain);
    int          run    = length[chain] + EXTRA;
    logic [15:0] random = 16'hace1 ^ 16'(chain * 16'h1357);

    for (int i = 0; i < run; i++) begin
      pattern[chain].push_back(i == length[chain] + EXTRA / 2);
    end
    for (int i = 0; i < run; i++) begin
      pattern[chain].push_back(i % 2 == 0);
    end
    for (int i = 0; i < run; i++) begin
      random = {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
      pattern[chain].push_back(random[0]);
    end
  endfunction

  // Count of pattern bits that differ at scan_out when each bit takes delay
  // cycles, and the first one found
  function automatic int differences(int chain, int delay, int cycles, output int first);
    int count = 0;

    first = -1;
    for (int n = delay; n < delay + pattern[chain].size() && n < cycles; n++) begin
      if (observed[chain][n] != pattern[chain][n - delay]) begin
        if (first < 0) begin
          first = n - delay;
        end
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and check
  // ---------------------------------------------------------------------------
  initial begin
    int cycles;
    int failed;

    cycles = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $fatal(1);
      end
      make_pattern(chain);
      cycles = (length[chain] + pattern[chain].size() > cycles) ? length[chain] + pattern[chain].size() : cycles;
    end

    // A few more cycles, so that a chain that is slightly too long is seen
    cycles += EXTRA;

    // Sampled and driven away from the rising edge, after n rising edges
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = (n < pattern[chain].size()) ? pattern[chain][n] : 1'b0;
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int count;
      int arrival;

      // Declared without initial values, which a static block would set once
      count   = differences(chain, length[chain], cycles, first);
      arrival = -1;
      if (count == 0) begin
        $display("PASS chain %0d: %0d bits arrive unchanged after %0d cycles",
                 chain, pattern[chain].size(), length[chain]);
        continue;
      end

      // Delay at which the whole pattern does come through, if any
      for (int delay = 1; delay + pattern[chain].size() <= cycles && arrival < 0; delay++) begin
        int unused;
        if (differences(chain, delay, cycles, unused) == 0) begin
          arrival = delay;
        end
      end
      if (arrival > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits differ after %0d cycles, first at bit %0d; the pattern arrives after %0d cycles",
                 chain, count, pattern[chain].size(), length[chain], first, arrival);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits differ after %0d cycles, first at bit %0d; no delay up to %0d cycles passes the pattern",
                 chain, count, pattern[chain].size(), length[chain], first, cycles - pattern[chain].size());
      end
      failed++;
    end

    if (failed > 0) begin
      $display("SCAN FAIL %0d of %0d chains in %0d cycles", failed, CHAINS, cycles);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains in %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Clock gate cell
// ---------------------------------------------------------------------------
// The Liberty view gives this cell as a state table, which the generated cell
// models leave out. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
