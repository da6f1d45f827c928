// ---------------------------------------------------------------------------
// hpu_merge.v  Best-four list merge on corrected amplitudes
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_merge #(
  parameter CANDIDATES = 2
) (
  input  wire                     clk,
  input  wire                     scan_en,
  input  wire                     rst_sync_n,             // clk domain reset, synchronized

  // Zone result of scanner 2s (list zones 0 to 31)
  input  wire                     lower_zone_valid,       // result offered
  input  wire [4:0]               lower_zone_index,       // local zone
  input  wire                     lower_zone_first,       // first subframe of frame
  input  wire [32*CANDIDATES-1:0] lower_zone_candidates,  // list entries in order of count

  // Zone result of scanner 2s+1 (list zones 32 to 63)
  input  wire                     upper_zone_valid,       // result offered
  input  wire [4:0]               upper_zone_index,       // local zone
  input  wire                     upper_zone_first,       // first subframe of frame
  input  wire                     upper_zone_last,        // last subframe of frame
  input  wire [32*CANDIDATES-1:0] upper_zone_candidates,  // list entries in order of count

  // Status to sequencer and readout
  output wire                     merge_busy,             // unwritten result held
  output reg                      slice_frame_done,       // last zone of frame written
  input  wire                     write_half,             // list half being built

  // List memory
  output wire                     list_enable,            // access this cycle
  output wire                     list_write_enable,      // write, else read
  output wire [7:0]               list_address,           // {half, zone, word}
  output wire [63:0]              list_write_data,        // two entries
  input  wire [63:0]              list_read_data,         // captured read word

  // Readout port
  input  wire                     readout_req,            // read request
  input  wire [7:0]               readout_addr,           // {half, zone, word}
  output wire                     readout_grant,          // read issued this cycle
  output reg                      readout_data_valid,     // data two cycles after grant
  output wire [63:0]              readout_data            // two entries
);

  localparam ENTRIES = 4 + CANDIDATES;
  localparam PAIRS   = (CANDIDATES > 1) ? CANDIDATES * (CANDIDATES - 1) / 2 : 1;

  // ---------------------------------------------------------------------------
  // Zone result hold
  // ---------------------------------------------------------------------------

  reg                      lower_held;
  reg [4:0]                lower_zone;
  reg                      lower_first;
  reg [32*CANDIDATES-1:0]  lower_candidates;
  reg                      upper_held;
  reg [4:0]                upper_zone;
  reg                      upper_first;
  reg                      upper_last;
  reg [32*CANDIDATES-1:0]  upper_candidates;
  wire                     lower_clk;
  wire                     upper_clk;

  hpu_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_zone_valid),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  hpu_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_zone_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always @(posedge lower_clk) begin
    lower_zone       <= lower_zone_index;
    lower_first      <= lower_zone_first;
    lower_candidates <= lower_zone_candidates;
  end

  always @(posedge upper_clk) begin
    upper_zone       <= upper_zone_index;
    upper_first      <= upper_zone_first;
    upper_last       <= upper_zone_last;
    upper_candidates <= upper_zone_candidates;
  end

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Six steps for the lower zone, then six for the upper one:
  // read word 0, read word 1, capture word 0, compare, write word 0, write word 1
  reg [6:1] step;
  reg       upper_turn;

  wire zone_arrives = lower_zone_valid | upper_zone_valid;
  wire turn_ends    = step[6];

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      step       <= 6'd0;
      upper_turn <= 1'b0;
      lower_held <= 1'b0;
      upper_held <= 1'b0;
    end else begin
      step <= {step[5:1], zone_arrives | (turn_ends & ~upper_turn)};

      if (zone_arrives)
        upper_turn <= 1'b0;
      else if (turn_ends)
        upper_turn <= ~upper_turn;

      if (lower_zone_valid)
        lower_held <= 1'b1;
      else if (turn_ends & ~upper_turn)
        lower_held <= 1'b0;

      if (upper_zone_valid)
        upper_held <= 1'b1;
      else if (turn_ends & upper_turn)
        upper_held <= 1'b0;
    end
  end

  assign merge_busy = lower_held | upper_held;

  wire                     turn_held       = upper_turn ? upper_held : lower_held;
  wire                     turn_first      = upper_turn ? upper_first : lower_first;
  wire [4:0]               turn_zone       = upper_turn ? upper_zone : lower_zone;
  wire [32*CANDIDATES-1:0] turn_candidates = upper_turn ? upper_candidates : lower_candidates;

  // ---------------------------------------------------------------------------
  // List memory port
  // ---------------------------------------------------------------------------

  // The old list is not read in the first subframe of a frame
  wire turn_reads   = turn_held & ~turn_first;
  wire merge_read   = (step[1] | step[2]) & turn_reads;
  wire merge_write  = (step[5] | step[6]) & turn_held;
  wire merge_access = merge_read | merge_write;
  wire step_word    = step[2] | step[6];

  wire [7:0] merge_address = {write_half, upper_turn, turn_zone, step_word};
  reg  [63:0] selected;

  assign list_enable       = merge_access | readout_req;
  assign list_write_enable = merge_write;
  assign list_address      = merge_access ? merge_address : readout_addr;
  assign list_write_data   = selected;

  // ---------------------------------------------------------------------------
  // Readout port
  // ---------------------------------------------------------------------------

  reg grant_delayed;

  assign readout_grant = readout_req & ~merge_access;
  assign readout_data  = list_read_data;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      grant_delayed      <= 1'b0;
      readout_data_valid <= 1'b0;
    end else begin
      grant_delayed      <= readout_grant;
      readout_data_valid <= grant_delayed;
    end
  end

  // ---------------------------------------------------------------------------
  // Old list
  // ---------------------------------------------------------------------------

  // An unread list is taken as empty, which is all zeros
  wire [63:0] old_word = turn_reads ? list_read_data : 64'd0;
  reg  [63:0] old_word_0;
  reg  [63:0] old_word_1;
  wire        capture_clk;
  wire        compare_clk;

  hpu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Compare step, which also loads the pair compare and candidate order
  hpu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always @(posedge capture_clk) begin
    old_word_0 <= old_word;
  end

  always @(posedge compare_clk) begin
    old_word_1 <= old_word;
  end

  // ---------------------------------------------------------------------------
  // Pair compare
  // ---------------------------------------------------------------------------

  // Candidate j wins over old entry i on a larger amplitude, or on an equal
  // amplitude when it is valid and the old entry is not, or when both are
  // valid and it has the lower range bin. Full ties go to the old entry.
  // The valid flag joins the range bin compare rather than the amplitude
  // compare, so that the amplitude compare stays 16 bits wide.
  wire [127:0] compare_entries = {old_word, old_word_0};

  reg [4*CANDIDATES-1:0] wins;
  reg [4*CANDIDATES-1:0] new_wins;

  always @* begin : pair_compare
    integer i;
    integer j;
    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j < CANDIDATES; j = j + 1) begin
        wins[CANDIDATES*i+j] =
          (turn_candidates[32*j+4 +: 16] > compare_entries[32*i+4 +: 16])
          | ((turn_candidates[32*j+4 +: 16] == compare_entries[32*i+4 +: 16])
             & ({turn_candidates[32*j+3], compare_entries[32*i+20 +: 12]}
                > {compare_entries[32*i+3], turn_candidates[32*j+20 +: 12]}));
      end
    end
  end

  always @(posedge compare_clk) begin
    new_wins <= wins;
  end

  // ---------------------------------------------------------------------------
  // Candidate order
  // ---------------------------------------------------------------------------

  // Candidates arrive in order of count, so after the ambient correction
  // only those clamped to amplitude 0 can stand out of order, and among
  // them the lower range bin goes first. Each pair j < k is marked when
  // candidate k must go ahead of candidate j.
  reg [PAIRS-1:0] later_first;
  reg [PAIRS-1:0] new_later_first;

  always @* begin : candidate_order
    integer j;
    integer k;
    integer pair;
    later_first = {PAIRS{1'b0}};
    pair = 0;
    for (j = 0; j < CANDIDATES; j = j + 1) begin
      for (k = j + 1; k < CANDIDATES; k = k + 1) begin
        later_first[pair] = turn_candidates[32*k+3]
                          & (turn_candidates[32*j+4 +: 16] == 16'd0)
                          & (turn_candidates[32*k+20 +: 12] < turn_candidates[32*j+20 +: 12]);
        pair = pair + 1;
      end
    end
  end

  always @(posedge compare_clk) begin
    new_later_first <= later_first;
  end

  // ---------------------------------------------------------------------------
  // Rank select
  // ---------------------------------------------------------------------------

  // Old entry i goes to place i plus the candidates that win over it, and
  // candidate j to place j plus the old entries that it does not win over,
  // moved by the candidates that change order with it. Each write cycle
  // selects the two places of the word being written.
  wire [127:0] old_entries = {old_word_1, old_word_0};
  reg  [3:0]   place [0:ENTRIES-1];
  reg  [3:0]   target;

  always @* begin : rank_select
    integer i;
    integer j;
    integer k;
    integer pair;
    for (i = 0; i < 4; i = i + 1) begin
      place[i] = i[3:0];
      for (j = 0; j < CANDIDATES; j = j + 1)
        place[i] = place[i] + {3'd0, new_wins[CANDIDATES*i+j]};
    end

    for (j = 0; j < CANDIDATES; j = j + 1) begin
      place[4+j] = j[3:0];
      for (i = 0; i < 4; i = i + 1)
        place[4+j] = place[4+j] + {3'd0, ~new_wins[CANDIDATES*i+j]};
    end

    pair = 0;
    for (j = 0; j < CANDIDATES; j = j + 1) begin
      for (k = j + 1; k < CANDIDATES; k = k + 1) begin
        place[4+j] = place[4+j] + {3'd0, new_later_first[pair]};
        place[4+k] = place[4+k] - {3'd0, new_later_first[pair]};
        pair = pair + 1;
      end
    end

    for (k = 0; k < 2; k = k + 1) begin
      target = {2'd0, step_word, k[0]};
      selected[32*k +: 32] = 32'd0;
      for (i = 0; i < 4; i = i + 1)
        selected[32*k +: 32] = selected[32*k +: 32] | ({32{place[i] == target}} & old_entries[32*i +: 32]);
      for (j = 0; j < CANDIDATES; j = j + 1)
        selected[32*k +: 32] = selected[32*k +: 32] | ({32{place[4+j] == target}} & turn_candidates[32*j +: 32]);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame done
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_sync_n)
      slice_frame_done <= 1'b0;
    else
      slice_frame_done <= turn_ends & upper_turn & upper_held & upper_last & (&upper_zone);
  end

endmodule

`default_nettype wire
