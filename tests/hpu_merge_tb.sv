// ---------------------------------------------------------------------------
// hpu_merge_tb.sv  Merge slice bench for list order on ties
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module hpu_merge_tb;

  localparam CANDIDATES = 3;
  localparam WIDTH      = 32 * CANDIDATES;

  // -------------------------------------------------------------------------
  // Slice and its list memory
  // -------------------------------------------------------------------------
  reg              clk = 1'b0;
  reg              rst_sync_n = 1'b0;
  reg              zone_valid = 1'b0;
  reg  [4:0]       zone_index = 5'd0;
  reg              zone_first = 1'b0;
  reg  [WIDTH-1:0] lower_candidates = {WIDTH{1'b0}};
  reg  [WIDTH-1:0] upper_candidates = {WIDTH{1'b0}};
  reg              readout_req = 1'b0;
  reg  [7:0]       readout_addr = 8'd0;

  wire             merge_busy;
  wire             slice_frame_done;
  wire             list_enable;
  wire             list_write_enable;
  wire [7:0]       list_address;
  wire [63:0]      list_write_data;
  wire [63:0]      list_read_data;
  wire             readout_grant;
  wire             readout_data_valid;
  wire [63:0]      readout_data;

  always #4.1665 clk = ~clk;

  hpu_merge #(
    .CANDIDATES (CANDIDATES)
  ) dut (
    .clk                   (clk),
`ifdef FINAL_REVISION
    .scan_en               (1'b0),
`endif
    .rst_sync_n            (rst_sync_n),
    .lower_zone_valid      (zone_valid),
    .lower_zone_index      (zone_index),
    .lower_zone_first      (zone_first),
    .lower_zone_candidates (lower_candidates),
    .upper_zone_valid      (zone_valid),
    .upper_zone_index      (zone_index),
    .upper_zone_first      (zone_first),
    .upper_zone_last       (1'b0),
    .upper_zone_candidates (upper_candidates),
    .merge_busy            (merge_busy),
    .slice_frame_done      (slice_frame_done),
    .write_half            (1'b0),
    .list_enable           (list_enable),
    .list_write_enable     (list_write_enable),
    .list_address          (list_address),
    .list_write_data       (list_write_data),
    .list_read_data        (list_read_data),
    .readout_req           (readout_req),
    .readout_addr          (readout_addr),
    .readout_grant         (readout_grant),
    .readout_data_valid    (readout_data_valid),
    .readout_data          (readout_data)
  );

  hpu_list_ram u_list (
    .clk          (clk),
    .enable       (list_enable),
    .write_enable (list_write_enable),
    .address      (list_address),
    .write_data   (list_write_data),
    .read_data    (list_read_data)
  );

  // -------------------------------------------------------------------------
  // Entries and zone results
  // -------------------------------------------------------------------------
  function automatic [31:0] entry(input integer range_bin, input integer amplitude);
    entry = {range_bin[11:0], amplitude[15:0], 4'b1000};
  endfunction

  integer errors = 0;

  // One subframe of 32 zones, a result every 16 cycles as the scanners give
  // them. Zones 3 and 4 of both scanners carry the candidates given.
  task automatic subframe(input bit first,
                          input [WIDTH-1:0] zone_3, input [WIDTH-1:0] zone_4);
    integer zone;
    for (zone = 0; zone < 32; zone = zone + 1) begin
      @(posedge clk);
      #1;
      zone_valid = 1'b1;
      zone_index = zone[4:0];
      zone_first = first;
      lower_candidates = (zone == 3) ? zone_3 : (zone == 4) ? zone_4 : {WIDTH{1'b0}};
      upper_candidates = lower_candidates;
      @(posedge clk);
      #1;
      zone_valid = 1'b0;
      repeat (14) @(posedge clk);
    end
    while (merge_busy) @(posedge clk);
  endtask

  task automatic read_word(input [7:0] address, output [63:0] word);
    @(posedge clk);
    #1;
    readout_req = 1'b1;
    readout_addr = address;
    @(posedge clk);
    while (!readout_grant) @(posedge clk);
    #1;
    readout_req = 1'b0;
    while (!readout_data_valid) @(posedge clk);
    word = readout_data;
  endtask

  task automatic check_zone(input integer zone, input [127:0] expected);
    reg [63:0] low;
    reg [63:0] high;
    read_word({1'b0, zone[5:0], 1'b0}, low);
    read_word({1'b0, zone[5:0], 1'b1}, high);
    if ({high, low} !== expected) begin
      errors = errors + 1;
      $display("BENCH FAIL zone %0d: list %h %h %h %h, expected %h %h %h %h", zone,
               low[31:0], low[63:32], high[31:0], high[63:32],
               expected[31:0], expected[63:32], expected[95:64], expected[127:96]);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  // Every old entry in position 1 meets a candidate of equal amplitude and a
  // lower range bin, once as the first candidate and once as the second. The
  // sequencer never gives a later subframe lower range bins, so only this
  // bench reaches the rule.
  initial begin
    $display("hpu_merge_tb: list order on ties, CANDIDATES %0d", CANDIDATES);
    repeat (10) @(posedge clk);
    #1;
    rst_sync_n = 1'b1;
    repeat (4) @(posedge clk);

    subframe(1'b1, {32'd0, entry(20, 20), entry(30, 50)},
                   {32'd0, entry(20, 20), entry(30, 50)});
    subframe(1'b0, {32'd0, 32'd0, entry(10, 20)},
                   {32'd0, entry(10, 20), entry(40, 60)});

    check_zone(3,  {32'd0, entry(20, 20), entry(10, 20), entry(30, 50)});
    check_zone(35, {32'd0, entry(20, 20), entry(10, 20), entry(30, 50)});
    check_zone(4,  {entry(20, 20), entry(10, 20), entry(30, 50), entry(40, 60)});
    check_zone(36, {entry(20, 20), entry(10, 20), entry(30, 50), entry(40, 60)});

    $display("hpu_merge_tb: 4 zones checked, %0d errors", errors);
    if (errors != 0) $fatal(1, "BENCH FAIL merge ties");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule

`default_nettype wire
