// ---------------------------------------------------------------------------
// hpu_scanner.v  Bank scan, local peaks and ambient correction
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_scanner #(
  parameter CANDIDATES = 2
) (
  input  wire                     clk,
  input  wire                     scan_en,
  input  wire                     rst_sync_n,             // clk domain reset, synchronized

  // Start and context from sequencer
  input  wire                     scan_start,             // scan the finished bank
  input  wire                     clear_start,            // clear both banks
  input  wire                     scan_bank,              // bank of the pair to scan
  input  wire [11:0]              context_offset,         // first bin of segment
  input  wire [15:0]              context_threshold,      // least peak count
  input  wire [7:0]               context_ambient_scale,  // ambient multiple in sixteenths
  input  wire                     context_first,          // first subframe of frame
  input  wire                     context_last,           // last subframe of frame
  output reg                      scan_busy,              // scan or clear running

  // Bank requests, one enable per bank
  output wire [1:0]               scan_a_en,              // port A read enable
  output wire [8:0]               scan_a_addr,            // port A word address
  output reg  [1:0]               scan_b_en,              // port B clear enable
  output reg  [8:0]               scan_b_addr,            // port B word address

  // Captured read data
  input  wire [31:0]              bank0_read_data,        // bank 0 of the pair
  input  wire [31:0]              bank1_read_data,        // bank 1 of the pair

  // Zone result to merge slice
  output reg                      zone_valid,             // result offered, one cycle
  output reg  [4:0]               zone_index,             // local zone
  output reg                      zone_first,             // first subframe of frame
  output reg                      zone_last,              // last subframe of frame
  output wire [32*CANDIDATES-1:0] zone_candidates         // list entries in order of count
);

  // ---------------------------------------------------------------------------
  // Context
  // ---------------------------------------------------------------------------

  reg        bank_select;
  reg [11:0] offset;
  reg [15:0] threshold;
  reg [7:0]  ambient_scale;
  wire       context_clk;

  hpu_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (scan_start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always @(posedge context_clk) begin
    bank_select   <= scan_bank;
    offset        <= context_offset;
    threshold     <= context_threshold;
    ambient_scale <= context_ambient_scale;
  end

  // ---------------------------------------------------------------------------
  // Read and clear sequence
  // ---------------------------------------------------------------------------

  reg       reading;
  reg       clearing;
  reg [8:0] word_address;
  reg       issued_valid;
  reg       arrival_valid;
  reg [3:0] arrival_word;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      reading      <= 1'b0;
      clearing     <= 1'b0;
      word_address <= 9'd0;
    end else if (scan_start) begin
      reading      <= 1'b1;
      word_address <= 9'd0;
    end else if (clear_start) begin
      clearing     <= 1'b1;
      word_address <= 9'd0;
    end else if (reading | clearing) begin
      word_address <= word_address + 9'd1;
      if (&word_address) begin
        reading  <= 1'b0;
        clearing <= 1'b0;
      end
    end
  end

  assign scan_a_en[0] = reading & ~bank_select;
  assign scan_a_en[1] = reading & bank_select;
  assign scan_a_addr  = word_address;

  // Each word is cleared at the edge after the one that read it
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_b_en     <= 2'b00;
      issued_valid  <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      scan_b_en     <= scan_a_en | {2{clearing}};
      issued_valid  <= reading;
      arrival_valid <= issued_valid;
    end
  end

  always @(posedge clk) begin
    scan_b_addr  <= word_address;
    arrival_word <= scan_b_addr[3:0];
  end

  // ---------------------------------------------------------------------------
  // Neighbour compare
  // ---------------------------------------------------------------------------

  reg        compare_valid;
  reg [3:0]  compare_word;
  reg [15:0] compare_low;
  reg [15:0] compare_high;
  reg        compare_low_above;
  reg        compare_low_equal;
  reg        compare_high_above;
  reg        compare_high_equal;
  reg        compare_low_reached;
  reg        compare_high_reached;

  wire [31:0] arrival_data  = bank_select ? bank1_read_data : bank0_read_data;
  wire [15:0] arrival_low   = arrival_data[15:0];
  wire [15:0] arrival_high  = arrival_data[31:16];

  // bin -1 counts as zero
  wire [15:0] left_neighbour = (arrival_word == 4'd0) ? 16'd0 : compare_high;

  always @(posedge clk) begin
    if (!rst_sync_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= arrival_valid;
  end

  always @(posedge clk) begin
    compare_word         <= arrival_word;
    compare_low          <= arrival_low;
    compare_high         <= arrival_high;
    compare_low_above    <= arrival_low > left_neighbour;
    compare_low_equal    <= arrival_low == left_neighbour;
    compare_high_above   <= arrival_high > arrival_low;
    compare_high_equal   <= arrival_high == arrival_low;
    compare_low_reached  <= arrival_low >= threshold;
    compare_high_reached <= arrival_high >= threshold;
  end

  // ---------------------------------------------------------------------------
  // Four smallest counts
  // ---------------------------------------------------------------------------

  // Slot 0 holds the smallest. A zone's first word is merged into four
  // slots of 65535, so the slots need neither reset nor enable. The word's
  // two counts are ordered first, so that each takes one compare a slot.
  reg  [63:0] smallest;
  wire [63:0] kept_smallest = (compare_word == 4'd0) ? {64{1'b1}} : smallest;
  wire        pair_ordered  = compare_high_above | compare_high_equal;
  wire [15:0] pair_low      = pair_ordered ? compare_low : compare_high;
  wire [15:0] pair_high     = pair_ordered ? compare_high : compare_low;
  wire [3:0]  low_below;
  wire [2:0]  high_below;
  wire [63:0] merged_smallest;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_smallest
      assign low_below[s] = pair_low < kept_smallest[16*s +: 16];

      // The last slot leaves whenever the smaller count goes in, so the
      // larger count needs no compare against it.
      if (s < 3) begin : g_high
        assign high_below[s] = pair_high < kept_smallest[16*s +: 16];
      end

      if (s == 0) begin : g_first
        assign merged_smallest[15:0] = ~low_below[0] ? kept_smallest[15:0]
                                     : pair_low;
      end else if (s == 1) begin : g_second
        assign merged_smallest[31:16] = ~low_below[1]  ? kept_smallest[31:16]
                                      : ~low_below[0]  ? pair_low
                                      : ~high_below[0] ? kept_smallest[15:0]
                                      : pair_high;
      end else begin : g_rest
        assign merged_smallest[16*s +: 16] = ~low_below[s]    ? kept_smallest[16*s +: 16]
                                           : ~low_below[s-1]  ? pair_low
                                           : ~high_below[s-1] ? kept_smallest[16*(s-1) +: 16]
                                           : ~high_below[s-2] ? pair_high
                                           : kept_smallest[16*(s-2) +: 16];
      end
    end
  endgenerate

  always @(posedge clk) begin
    smallest <= merged_smallest;
  end

  // ---------------------------------------------------------------------------
  // Run tracking
  // ---------------------------------------------------------------------------

  reg        run_valid;
  reg [3:0]  run_word;
  reg [15:0] run_low;
  reg [15:0] run_high;
  reg        run_low_above;
  reg        run_low_equal;
  reg        run_high_above;
  reg        run_high_equal;
  reg        run_low_reached;
  reg        run_high_reached;
  reg        rising;
  reg [4:0]  run_start;

  always @(posedge clk) begin
    if (!rst_sync_n)
      run_valid <= 1'b0;
    else
      run_valid <= compare_valid;
  end

  always @(posedge clk) begin
    run_word         <= compare_word;
    run_low          <= compare_low;
    run_high         <= compare_high;
    run_low_above    <= compare_low_above;
    run_low_equal    <= compare_low_equal;
    run_high_above   <= compare_high_above;
    run_high_equal   <= compare_high_equal;
    run_low_reached  <= compare_low_reached;
    run_high_reached <= compare_high_reached;
  end

  wire       zone_end = run_word == 4'd15;
  wire [4:0] low_bin  = {run_word, 1'b0};
  wire [4:0] high_bin = {run_word, 1'b1};

  // The word after this one is already in the compare stage. Bin 32 counts
  // as zero, and a run of zeros is never rising, so the zone end can always
  // be taken as a fall.
  wire next_falls = zone_end | ~(compare_low_above | compare_low_equal);

  // low bin
  wire       rising_before = rising & (run_word != 4'd0);
  wire       low_rising    = run_low_above | (run_low_equal & rising_before);
  wire [4:0] low_start     = run_low_equal ? run_start : low_bin;

  // high bin
  wire       high_falls    = ~(run_high_above | run_high_equal);
  wire       high_rising   = run_high_above | (run_high_equal & low_rising);
  wire [4:0] high_start    = run_high_equal ? low_start : high_bin;

  // Two adjacent bins cannot both end a rising run, so one peak at most
  wire low_peak  = low_rising & high_falls & run_low_reached;
  wire high_peak = high_rising & next_falls & run_high_reached;

  wire [4:0]  peak_start = low_peak ? low_start : high_start;
  wire [15:0] peak_count = low_peak ? run_low : run_high;
  wire        peak_found = run_valid & (low_peak | high_peak);
  wire        peak_edge  = (peak_start == 5'd0) | (high_peak & zone_end);
  wire [11:0] peak_range = offset + {7'd0, peak_start};

  always @(posedge clk) begin
    if (run_valid) begin
      rising    <= high_rising;
      run_start <= high_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Peak register
  // ---------------------------------------------------------------------------

  reg [31:0] peak_entry;
  reg        peak_zone_end;
  wire       peak_held = |peak_entry[31:1];
  wire       peak_clk;

  // The gate stays open while the entry holds a peak, so that the entry is
  // cleared in the cycle after it. Bit 0 is always written as 0.
  hpu_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_found | peak_held),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // An empty entry is all zeros, so it never wins a compare
  always @(posedge peak_clk) begin
    if (peak_found)
      peak_entry <= {peak_range, peak_count, 1'b1, peak_edge, &peak_count, 1'b0};
    else
      peak_entry <= 32'd0;
  end

  always @(posedge clk) begin
    if (!rst_sync_n)
      peak_zone_end <= 1'b0;
    else
      peak_zone_end <= run_valid & zone_end;
  end

  // ---------------------------------------------------------------------------
  // Candidate insertion
  // ---------------------------------------------------------------------------

  // The list is offered in the cycle after the zone ends, while the first
  // peak of the next zone goes into an empty list.
  reg  [32*CANDIDATES-1:0] candidates;
  wire [32*CANDIDATES-1:0] base_entries = zone_valid ? {32*CANDIDATES{1'b0}} : candidates;
  wire [CANDIDATES-1:0]    stronger;
  wire [32*CANDIDATES-1:0] inserted;
  wire                     candidate_clk;

  // The list changes only when it is offered or when a peak is held, since
  // an empty entry is never stronger. The gate opens on those two rather
  // than on the amplitude compare, which settles too late for the gate.
  hpu_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | zone_valid | peak_held),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  genvar k;
  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_insert
      assign stronger[k] = peak_entry[19:4] > base_entries[32*k+19:32*k+4];

      if (k == 0) begin : g_head
        assign inserted[31:0] = stronger[0] ? peak_entry : base_entries[31:0];
      end else begin : g_tail
        assign inserted[32*k+31:32*k] = ~stronger[k]  ? base_entries[32*k+31:32*k]
                                      : stronger[k-1] ? base_entries[32*k-1:32*k-32]
                                      : peak_entry;
      end
    end
  endgenerate

  always @(posedge candidate_clk) begin
    if (!rst_sync_n)
      candidates <= {32*CANDIDATES{1'b0}};
    else
      candidates <= inserted;
  end

  // ---------------------------------------------------------------------------
  // Ambient correction
  // ---------------------------------------------------------------------------

  // The four smallest are final while the zone's last word is in the run
  // stage. The sum is taken at the next edge and the correction one edge
  // later, in time for the cycle in which the list is offered.
  reg  [17:0] ambient_sum;
  reg  [15:0] correction;
  wire        ambient_clk;

  // verilator lint_off UNUSEDSIGNAL
  wire [25:0] ambient_product = {8'd0, ambient_sum} * {18'd0, ambient_scale};
  // verilator lint_on UNUSEDSIGNAL

  hpu_clock_gate u_ambient_gate (
    .clk         (clk),
    .enable      (run_valid & zone_end),
    .test_enable (scan_en),
    .gated_clk   (ambient_clk)
  );

  always @(posedge ambient_clk) begin
    ambient_sum <= {2'd0, smallest[15:0]} + {2'd0, smallest[31:16]}
                 + {2'd0, smallest[47:32]} + {2'd0, smallest[63:48]};
  end

  // A correction above 65535 clamps every count, so it is held at 65535.
  always @(posedge clk) begin
    if (|ambient_product[25:22])
      correction <= 16'hFFFF;
    else
      correction <= ambient_product[21:6];
  end

  // The merge's hold register takes the corrected list, so the subtract
  // needs no register of its own here.
  wire corrected_flag = |ambient_scale;

  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : g_correct
      wire [15:0] count      = candidates[32*k+4 +: 16];
      wire [16:0] difference = {1'b0, count} - {1'b0, correction};
      wire [15:0] amplitude  = difference[16] ? 16'd0 : difference[15:0];

      assign zone_candidates[32*k +: 32] = {candidates[32*k+20 +: 12], amplitude,
                                            candidates[32*k+1 +: 3],
                                            candidates[32*k+3] & corrected_flag};
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Zone result and busy
  // ---------------------------------------------------------------------------

  wire last_zone_taken = zone_valid & (&zone_index);
  wire last_clear      = (&scan_b_en) & (&scan_b_addr);
  wire zone_clk;

  hpu_clock_gate u_zone_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | scan_start | zone_valid),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  // The subframe flags load at the start alone
  always @(posedge zone_clk) begin
    if (!rst_sync_n) begin
      zone_first <= 1'b0;
      zone_last  <= 1'b0;
      zone_index <= 5'd0;
    end else if (scan_start) begin
      zone_first <= context_first;
      zone_last  <= context_last;
      zone_index <= 5'd0;
    end else begin
      zone_index <= zone_index + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      zone_valid <= 1'b0;
      scan_busy  <= 1'b0;
    end else begin
      zone_valid <= peak_zone_end;

      if (scan_start | clear_start)
        scan_busy <= 1'b1;
      else if (last_zone_taken | last_clear)
        scan_busy <= 1'b0;
    end
  end

endmodule

`default_nettype wire
