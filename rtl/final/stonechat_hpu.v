// ---------------------------------------------------------------------------
// stonechat_hpu.v  Peak search unit top level, final revision
// ---------------------------------------------------------------------------
`default_nettype none

module stonechat_hpu #(
  parameter CANDIDATES = 3
) (
  // Event clock
  input  wire        clk,
  input  wire        rst_n,

  // TDC port
  input  wire [3:0]  tdc_valid,
  input  wire [27:0] tdc_zone,
  input  wire [47:0] tdc_time,
  input  wire        tdc_marker,
  output wire [3:0]  tdc_gate,
  output wire [11:0] tdc_gate_start,

  // Command stream
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [31:0] cmd_data,
  input  wire        cmd_last,

  // Readout clock
  input  wire        rd_clk,
  input  wire        rd_rst_n,

  // Result stream
  output wire        res_valid,
  input  wire        res_ready,
  output wire [31:0] res_data,
  output wire        res_last,

  // Test
  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]  scan_out
);

  localparam RESULT_WIDTH = 32 * CANDIDATES;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  wire rst_sync_n;
  wire rd_rst_sync_n;

  hpu_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (rst_sync_n)
  );

  hpu_reset_sync u_rd_reset_sync (
    .clk         (rd_clk),
    .reset_in_n  (rd_rst_n),
    .reset_out_n (rd_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------

  // scan_in and scan_out are connected when the chains are stitched after
  // placement. Until then the outputs are tied low.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  // segment state
  wire        seg_open;
  wire        seg_overrun;
  wire        seg_bank;
  wire [11:0] seg_offset;
  wire [3:0]  group_enable;

  // lane requests, indexed by bank
  wire [7:0]   lane_a_en;
  wire [35:0]  lane_a_addr;
  wire [7:0]   lane_b_en;
  wire [35:0]  lane_b_addr;
  wire [127:0] lane_b_data;

  // scanner requests, indexed by bank
  wire [7:0]  scan_a_en;
  wire [35:0] scan_a_addr;
  wire [7:0]  scan_b_en;
  wire [35:0] scan_b_addr;

  // captured bank words
  wire [255:0] bank_read_data;

  // scanner control and results
  wire                    clear_start;
  wire                    scan_start;
  wire                    scan_bank;
  wire [11:0]             context_offset;
  wire [15:0]             context_threshold;
  wire [7:0]              context_ambient_scale;
  wire                    context_first;
  wire                    context_last;
  wire [3:0]              scan_busy;
  wire [3:0]              zone_valid;
  wire [19:0]             zone_index;
  wire [3:0]              zone_first;
  wire [1:0]              upper_zone_last;
  wire [4*RESULT_WIDTH-1:0] zone_candidates;

  // merge slices and list memories
  wire [1:0]   merge_busy;
  wire [1:0]   slice_frame_done;
  wire         write_half;
  wire [1:0]   list_enable;
  wire [1:0]   list_write_enable;
  wire [15:0]  list_address;
  wire [127:0] list_write_data;
  wire [127:0] list_read_data;
  wire [1:0]   readout_req;
  wire [7:0]   readout_addr;
  wire [1:0]   readout_grant;
  wire [1:0]   readout_data_valid;
  wire [63:0]  readout_data_0;
  wire [63:0]  readout_data_1;

  // configuration and control
  wire [11:0] active_first_offset;
  wire [11:0] active_step;
  wire [7:0]  active_subframes;
  wire [15:0] active_threshold;
  wire [3:0]  active_group_enable;
  wire [15:0] active_frames;
  wire [7:0]  active_ambient_scale;
  wire        start;
  wire        stop;
  wire        clear_counters;

  // status and counters
  wire        clearing;
  wire        running;
  wire        overrun_marker;
  wire        frame_dropped;
  wire        flush_loss;
  wire [3:0]  wrong_zone_drops;
  wire [3:0]  outside_drops;
  wire [3:0]  overrun_drops;
  wire [15:0] ignored_markers;
  wire [15:0] overrun_markers;
  wire [15:0] dropped_frames;
  wire [15:0] sent_frames;

  // closed frame
  wire [15:0] frame_number;
  wire        frame_overrun;
  wire [7:0]  frame_overrun_markers;
  wire [7:0]  frame_subframes;

  // replies and FIFO
  wire        reply_valid;
  wire        reply_ready;
  wire [31:0] reply_header;
  wire [31:0] reply_value;
  wire        fifo_write;
  wire        fifo_ready;
  wire [32:0] fifo_data;
  wire        fifo_flush;
  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  hpu_lane #(
    .GROUP (0)
  ) u_lane_0 (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .tdc_valid           (tdc_valid[0]),
    .tdc_zone            (tdc_zone[6:0]),
    .tdc_time            (tdc_time[11:0]),
    .tdc_gate            (tdc_gate[0]),
    .seg_open            (seg_open),
    .seg_overrun         (seg_overrun),
    .seg_bank            (seg_bank),
    .seg_offset          (seg_offset),
    .group_enable        (group_enable),
    .wrong_zone_drop     (wrong_zone_drops[0]),
    .outside_drop        (outside_drops[0]),
    .overrun_drop        (overrun_drops[0]),
    .lane_a_en           (lane_a_en[1:0]),
    .lane_a_addr         (lane_a_addr[8:0]),
    .lane_b_en           (lane_b_en[1:0]),
    .lane_b_addr         (lane_b_addr[8:0]),
    .lane_b_data         (lane_b_data[31:0]),
    .bank0_read_data     (bank_read_data[31:0]),
    .bank1_read_data     (bank_read_data[63:32])
  );
  hpu_lane #(
    .GROUP (1)
  ) u_lane_1 (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .tdc_valid           (tdc_valid[1]),
    .tdc_zone            (tdc_zone[13:7]),
    .tdc_time            (tdc_time[23:12]),
    .tdc_gate            (tdc_gate[1]),
    .seg_open            (seg_open),
    .seg_overrun         (seg_overrun),
    .seg_bank            (seg_bank),
    .seg_offset          (seg_offset),
    .group_enable        (group_enable),
    .wrong_zone_drop     (wrong_zone_drops[1]),
    .outside_drop        (outside_drops[1]),
    .overrun_drop        (overrun_drops[1]),
    .lane_a_en           (lane_a_en[3:2]),
    .lane_a_addr         (lane_a_addr[17:9]),
    .lane_b_en           (lane_b_en[3:2]),
    .lane_b_addr         (lane_b_addr[17:9]),
    .lane_b_data         (lane_b_data[63:32]),
    .bank0_read_data     (bank_read_data[95:64]),
    .bank1_read_data     (bank_read_data[127:96])
  );
  hpu_lane #(
    .GROUP (2)
  ) u_lane_2 (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .tdc_valid           (tdc_valid[2]),
    .tdc_zone            (tdc_zone[20:14]),
    .tdc_time            (tdc_time[35:24]),
    .tdc_gate            (tdc_gate[2]),
    .seg_open            (seg_open),
    .seg_overrun         (seg_overrun),
    .seg_bank            (seg_bank),
    .seg_offset          (seg_offset),
    .group_enable        (group_enable),
    .wrong_zone_drop     (wrong_zone_drops[2]),
    .outside_drop        (outside_drops[2]),
    .overrun_drop        (overrun_drops[2]),
    .lane_a_en           (lane_a_en[5:4]),
    .lane_a_addr         (lane_a_addr[26:18]),
    .lane_b_en           (lane_b_en[5:4]),
    .lane_b_addr         (lane_b_addr[26:18]),
    .lane_b_data         (lane_b_data[95:64]),
    .bank0_read_data     (bank_read_data[159:128]),
    .bank1_read_data     (bank_read_data[191:160])
  );
  hpu_lane #(
    .GROUP (3)
  ) u_lane_3 (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .tdc_valid           (tdc_valid[3]),
    .tdc_zone            (tdc_zone[27:21]),
    .tdc_time            (tdc_time[47:36]),
    .tdc_gate            (tdc_gate[3]),
    .seg_open            (seg_open),
    .seg_overrun         (seg_overrun),
    .seg_bank            (seg_bank),
    .seg_offset          (seg_offset),
    .group_enable        (group_enable),
    .wrong_zone_drop     (wrong_zone_drops[3]),
    .outside_drop        (outside_drops[3]),
    .overrun_drop        (overrun_drops[3]),
    .lane_a_en           (lane_a_en[7:6]),
    .lane_a_addr         (lane_a_addr[35:27]),
    .lane_b_en           (lane_b_en[7:6]),
    .lane_b_addr         (lane_b_addr[35:27]),
    .lane_b_data         (lane_b_data[127:96]),
    .bank0_read_data     (bank_read_data[223:192]),
    .bank1_read_data     (bank_read_data[255:224])
  );
  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  hpu_bank u_bank_0 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[0]),
    .lane_a_addr (lane_a_addr[8:0]),
    .lane_b_en   (lane_b_en[0]),
    .lane_b_addr (lane_b_addr[8:0]),
    .lane_b_data (lane_b_data[31:0]),
    .scan_a_en   (scan_a_en[0]),
    .scan_a_addr (scan_a_addr[8:0]),
    .scan_b_en   (scan_b_en[0]),
    .scan_b_addr (scan_b_addr[8:0]),
    .read_data   (bank_read_data[31:0])
  );
  hpu_bank u_bank_1 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[1]),
    .lane_a_addr (lane_a_addr[8:0]),
    .lane_b_en   (lane_b_en[1]),
    .lane_b_addr (lane_b_addr[8:0]),
    .lane_b_data (lane_b_data[31:0]),
    .scan_a_en   (scan_a_en[1]),
    .scan_a_addr (scan_a_addr[8:0]),
    .scan_b_en   (scan_b_en[1]),
    .scan_b_addr (scan_b_addr[8:0]),
    .read_data   (bank_read_data[63:32])
  );
  hpu_bank u_bank_2 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[2]),
    .lane_a_addr (lane_a_addr[17:9]),
    .lane_b_en   (lane_b_en[2]),
    .lane_b_addr (lane_b_addr[17:9]),
    .lane_b_data (lane_b_data[63:32]),
    .scan_a_en   (scan_a_en[2]),
    .scan_a_addr (scan_a_addr[17:9]),
    .scan_b_en   (scan_b_en[2]),
    .scan_b_addr (scan_b_addr[17:9]),
    .read_data   (bank_read_data[95:64])
  );
  hpu_bank u_bank_3 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[3]),
    .lane_a_addr (lane_a_addr[17:9]),
    .lane_b_en   (lane_b_en[3]),
    .lane_b_addr (lane_b_addr[17:9]),
    .lane_b_data (lane_b_data[63:32]),
    .scan_a_en   (scan_a_en[3]),
    .scan_a_addr (scan_a_addr[17:9]),
    .scan_b_en   (scan_b_en[3]),
    .scan_b_addr (scan_b_addr[17:9]),
    .read_data   (bank_read_data[127:96])
  );
  hpu_bank u_bank_4 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[4]),
    .lane_a_addr (lane_a_addr[26:18]),
    .lane_b_en   (lane_b_en[4]),
    .lane_b_addr (lane_b_addr[26:18]),
    .lane_b_data (lane_b_data[95:64]),
    .scan_a_en   (scan_a_en[4]),
    .scan_a_addr (scan_a_addr[26:18]),
    .scan_b_en   (scan_b_en[4]),
    .scan_b_addr (scan_b_addr[26:18]),
    .read_data   (bank_read_data[159:128])
  );
  hpu_bank u_bank_5 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[5]),
    .lane_a_addr (lane_a_addr[26:18]),
    .lane_b_en   (lane_b_en[5]),
    .lane_b_addr (lane_b_addr[26:18]),
    .lane_b_data (lane_b_data[95:64]),
    .scan_a_en   (scan_a_en[5]),
    .scan_a_addr (scan_a_addr[26:18]),
    .scan_b_en   (scan_b_en[5]),
    .scan_b_addr (scan_b_addr[26:18]),
    .read_data   (bank_read_data[191:160])
  );
  hpu_bank u_bank_6 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[6]),
    .lane_a_addr (lane_a_addr[35:27]),
    .lane_b_en   (lane_b_en[6]),
    .lane_b_addr (lane_b_addr[35:27]),
    .lane_b_data (lane_b_data[127:96]),
    .scan_a_en   (scan_a_en[6]),
    .scan_a_addr (scan_a_addr[35:27]),
    .scan_b_en   (scan_b_en[6]),
    .scan_b_addr (scan_b_addr[35:27]),
    .read_data   (bank_read_data[223:192])
  );
  hpu_bank u_bank_7 (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lane_a_en   (lane_a_en[7]),
    .lane_a_addr (lane_a_addr[35:27]),
    .lane_b_en   (lane_b_en[7]),
    .lane_b_addr (lane_b_addr[35:27]),
    .lane_b_data (lane_b_data[127:96]),
    .scan_a_en   (scan_a_en[7]),
    .scan_a_addr (scan_a_addr[35:27]),
    .scan_b_en   (scan_b_en[7]),
    .scan_b_addr (scan_b_addr[35:27]),
    .read_data   (bank_read_data[255:224])
  );
  // ---------------------------------------------------------------------------
  // Scanners
  // ---------------------------------------------------------------------------

  // Scanners of one slice run in step, so each merge slice takes the last
  // flag from its upper scanner only and the lower ones leave it open.
  // verilator lint_off PINCONNECTEMPTY
  hpu_scanner #(
    .CANDIDATES (CANDIDATES)
  ) u_scanner_0 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .scan_start            (scan_start),
    .clear_start           (clear_start),
    .scan_bank             (scan_bank),
    .context_offset        (context_offset),
    .context_threshold     (context_threshold),
    .context_ambient_scale (context_ambient_scale),
    .context_first         (context_first),
    .context_last          (context_last),
    .scan_busy             (scan_busy[0]),
    .scan_a_en             (scan_a_en[1:0]),
    .scan_a_addr           (scan_a_addr[8:0]),
    .scan_b_en             (scan_b_en[1:0]),
    .scan_b_addr           (scan_b_addr[8:0]),
    .bank0_read_data       (bank_read_data[31:0]),
    .bank1_read_data       (bank_read_data[63:32]),
    .zone_valid            (zone_valid[0]),
    .zone_index            (zone_index[4:0]),
    .zone_first            (zone_first[0]),
    .zone_last             (),
    .zone_candidates       (zone_candidates[RESULT_WIDTH-1:0])
  );
  hpu_scanner #(
    .CANDIDATES (CANDIDATES)
  ) u_scanner_1 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .scan_start            (scan_start),
    .clear_start           (clear_start),
    .scan_bank             (scan_bank),
    .context_offset        (context_offset),
    .context_threshold     (context_threshold),
    .context_ambient_scale (context_ambient_scale),
    .context_first         (context_first),
    .context_last          (context_last),
    .scan_busy             (scan_busy[1]),
    .scan_a_en             (scan_a_en[3:2]),
    .scan_a_addr           (scan_a_addr[17:9]),
    .scan_b_en             (scan_b_en[3:2]),
    .scan_b_addr           (scan_b_addr[17:9]),
    .bank0_read_data       (bank_read_data[95:64]),
    .bank1_read_data       (bank_read_data[127:96]),
    .zone_valid            (zone_valid[1]),
    .zone_index            (zone_index[9:5]),
    .zone_first            (zone_first[1]),
    .zone_last             (upper_zone_last[0]),
    .zone_candidates       (zone_candidates[2*RESULT_WIDTH-1:1*RESULT_WIDTH])
  );
  hpu_scanner #(
    .CANDIDATES (CANDIDATES)
  ) u_scanner_2 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .scan_start            (scan_start),
    .clear_start           (clear_start),
    .scan_bank             (scan_bank),
    .context_offset        (context_offset),
    .context_threshold     (context_threshold),
    .context_ambient_scale (context_ambient_scale),
    .context_first         (context_first),
    .context_last          (context_last),
    .scan_busy             (scan_busy[2]),
    .scan_a_en             (scan_a_en[5:4]),
    .scan_a_addr           (scan_a_addr[26:18]),
    .scan_b_en             (scan_b_en[5:4]),
    .scan_b_addr           (scan_b_addr[26:18]),
    .bank0_read_data       (bank_read_data[159:128]),
    .bank1_read_data       (bank_read_data[191:160]),
    .zone_valid            (zone_valid[2]),
    .zone_index            (zone_index[14:10]),
    .zone_first            (zone_first[2]),
    .zone_last             (),
    .zone_candidates       (zone_candidates[3*RESULT_WIDTH-1:2*RESULT_WIDTH])
  );
  hpu_scanner #(
    .CANDIDATES (CANDIDATES)
  ) u_scanner_3 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .scan_start            (scan_start),
    .clear_start           (clear_start),
    .scan_bank             (scan_bank),
    .context_offset        (context_offset),
    .context_threshold     (context_threshold),
    .context_ambient_scale (context_ambient_scale),
    .context_first         (context_first),
    .context_last          (context_last),
    .scan_busy             (scan_busy[3]),
    .scan_a_en             (scan_a_en[7:6]),
    .scan_a_addr           (scan_a_addr[35:27]),
    .scan_b_en             (scan_b_en[7:6]),
    .scan_b_addr           (scan_b_addr[35:27]),
    .bank0_read_data       (bank_read_data[223:192]),
    .bank1_read_data       (bank_read_data[255:224]),
    .zone_valid            (zone_valid[3]),
    .zone_index            (zone_index[19:15]),
    .zone_first            (zone_first[3]),
    .zone_last             (upper_zone_last[1]),
    .zone_candidates       (zone_candidates[4*RESULT_WIDTH-1:3*RESULT_WIDTH])
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---------------------------------------------------------------------------
  // Merge slices and list memories
  // ---------------------------------------------------------------------------
  hpu_merge #(
    .CANDIDATES (CANDIDATES)
  ) u_merge_0 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .lower_zone_valid      (zone_valid[0]),
    .lower_zone_index      (zone_index[4:0]),
    .lower_zone_first      (zone_first[0]),
    .lower_zone_candidates (zone_candidates[RESULT_WIDTH-1:0]),
    .upper_zone_valid      (zone_valid[1]),
    .upper_zone_index      (zone_index[9:5]),
    .upper_zone_first      (zone_first[1]),
    .upper_zone_last       (upper_zone_last[0]),
    .upper_zone_candidates (zone_candidates[2*RESULT_WIDTH-1:1*RESULT_WIDTH]),
    .merge_busy            (merge_busy[0]),
    .slice_frame_done      (slice_frame_done[0]),
    .write_half            (write_half),
    .list_enable           (list_enable[0]),
    .list_write_enable     (list_write_enable[0]),
    .list_address          (list_address[7:0]),
    .list_write_data       (list_write_data[63:0]),
    .list_read_data        (list_read_data[63:0]),
    .readout_req           (readout_req[0]),
    .readout_addr          (readout_addr),
    .readout_grant         (readout_grant[0]),
    .readout_data_valid    (readout_data_valid[0]),
    .readout_data          (readout_data_0)
  );

  hpu_list_ram u_list_0 (
    .clk          (clk),
    .enable       (list_enable[0]),
    .write_enable (list_write_enable[0]),
    .address      (list_address[7:0]),
    .write_data   (list_write_data[63:0]),
    .read_data    (list_read_data[63:0])
  );
  hpu_merge #(
    .CANDIDATES (CANDIDATES)
  ) u_merge_1 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .lower_zone_valid      (zone_valid[2]),
    .lower_zone_index      (zone_index[14:10]),
    .lower_zone_first      (zone_first[2]),
    .lower_zone_candidates (zone_candidates[3*RESULT_WIDTH-1:2*RESULT_WIDTH]),
    .upper_zone_valid      (zone_valid[3]),
    .upper_zone_index      (zone_index[19:15]),
    .upper_zone_first      (zone_first[3]),
    .upper_zone_last       (upper_zone_last[1]),
    .upper_zone_candidates (zone_candidates[4*RESULT_WIDTH-1:3*RESULT_WIDTH]),
    .merge_busy            (merge_busy[1]),
    .slice_frame_done      (slice_frame_done[1]),
    .write_half            (write_half),
    .list_enable           (list_enable[1]),
    .list_write_enable     (list_write_enable[1]),
    .list_address          (list_address[15:8]),
    .list_write_data       (list_write_data[127:64]),
    .list_read_data        (list_read_data[127:64]),
    .readout_req           (readout_req[1]),
    .readout_addr          (readout_addr),
    .readout_grant         (readout_grant[1]),
    .readout_data_valid    (readout_data_valid[1]),
    .readout_data          (readout_data_1)
  );

  hpu_list_ram u_list_1 (
    .clk          (clk),
    .enable       (list_enable[1]),
    .write_enable (list_write_enable[1]),
    .address      (list_address[15:8]),
    .write_data   (list_write_data[127:64]),
    .read_data    (list_read_data[127:64])
  );
  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  hpu_sequencer u_sequencer (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .tdc_marker            (tdc_marker),
    .tdc_gate_start        (tdc_gate_start),
    .start                 (start),
    .stop                  (stop),
    .clear_counters        (clear_counters),
    .active_first_offset   (active_first_offset),
    .active_step           (active_step),
    .active_subframes      (active_subframes),
    .active_threshold      (active_threshold),
    .active_group_enable   (active_group_enable),
    .active_frames         (active_frames),
    .active_ambient_scale  (active_ambient_scale),
    .seg_open              (seg_open),
    .seg_overrun           (seg_overrun),
    .seg_bank              (seg_bank),
    .seg_offset            (seg_offset),
    .group_enable          (group_enable),
    .clear_start           (clear_start),
    .scan_start            (scan_start),
    .scan_bank             (scan_bank),
    .context_offset        (context_offset),
    .context_threshold     (context_threshold),
    .context_ambient_scale (context_ambient_scale),
    .context_first         (context_first),
    .context_last          (context_last),
    .scan_busy             (scan_busy),
    .merge_busy            (merge_busy),
    .frame_number          (frame_number),
    .frame_overrun         (frame_overrun),
    .frame_overrun_markers (frame_overrun_markers),
    .frame_subframes       (frame_subframes),
    .clearing              (clearing),
    .running               (running),
    .overrun_marker        (overrun_marker),
    .ignored_markers       (ignored_markers),
    .overrun_markers       (overrun_markers)
  );

  // ---------------------------------------------------------------------------
  // Command decoder
  // ---------------------------------------------------------------------------

  hpu_command u_command (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_sync_n           (rst_sync_n),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .cmd_last             (cmd_last),
    .active_first_offset  (active_first_offset),
    .active_step          (active_step),
    .active_subframes     (active_subframes),
    .active_threshold     (active_threshold),
    .active_group_enable  (active_group_enable),
    .active_frames        (active_frames),
    .active_ambient_scale (active_ambient_scale),
    .start                (start),
    .stop                 (stop),
    .clear_counters       (clear_counters),
    .clearing             (clearing),
    .running              (running),
    .frame_open           (seg_open),
    .overrun_marker       (overrun_marker),
    .frame_dropped        (frame_dropped),
    .flush_loss           (flush_loss),
    .wrong_zone_drops     (wrong_zone_drops),
    .outside_drops        (outside_drops),
    .overrun_drops        (overrun_drops),
    .ignored_markers      (ignored_markers),
    .overrun_markers      (overrun_markers),
    .dropped_frames       (dropped_frames),
    .sent_frames          (sent_frames),
    .reply_valid          (reply_valid),
    .reply_ready          (reply_ready),
    .reply_header         (reply_header),
    .reply_value          (reply_value)
  );

  // ---------------------------------------------------------------------------
  // Readout and result FIFO
  // ---------------------------------------------------------------------------

  hpu_readout u_readout (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_sync_n            (rst_sync_n),
    .slice_frame_done      (slice_frame_done),
    .frame_number          (frame_number),
    .frame_overrun         (frame_overrun),
    .frame_overrun_markers (frame_overrun_markers),
    .frame_subframes       (frame_subframes),
    .write_half            (write_half),
    .readout_req           (readout_req),
    .readout_addr          (readout_addr),
    .readout_grant         (readout_grant),
    .readout_data_valid    (readout_data_valid),
    .readout_data_0        (readout_data_0),
    .readout_data_1        (readout_data_1),
    .reply_valid           (reply_valid),
    .reply_ready           (reply_ready),
    .reply_header          (reply_header),
    .reply_value           (reply_value),
    .fifo_write            (fifo_write),
    .fifo_ready            (fifo_ready),
    .fifo_data             (fifo_data),
    .fifo_flush            (fifo_flush),
    .clear_counters        (clear_counters),
    .frame_dropped         (frame_dropped),
    .dropped_frames        (dropped_frames),
    .sent_frames           (sent_frames)
  );

  hpu_result_fifo u_result_fifo (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .fifo_write    (fifo_write),
    .fifo_ready    (fifo_ready),
    .fifo_data     (fifo_data),
    .fifo_flush    (fifo_flush),
    .flush_loss    (flush_loss),
    .rd_clk        (rd_clk),
    .rd_rst_sync_n (rd_rst_sync_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last)
  );

endmodule

`default_nettype wire
