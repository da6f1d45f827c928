// ---------------------------------------------------------------------------
// hpu_sequencer.v  Marker, frame and segment control
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_sequencer (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rst_sync_n,             // clk domain reset, synchronized

  // TDC port
  input  wire        tdc_marker,             // subframe marker pin
  output reg  [11:0] tdc_gate_start,         // first bin of open segment

  // Commands and active configuration
  input  wire        start,                  // START pulse
  input  wire        stop,                   // STOP pulse
  input  wire        clear_counters,         // CLEAR pulse
  input  wire [11:0] active_first_offset,    // FIRST_OFFSET
  input  wire [11:0] active_step,            // STEP
  input  wire [7:0]  active_subframes,       // SUBFRAMES
  input  wire [15:0] active_threshold,       // THRESHOLD
  input  wire [3:0]  active_group_enable,    // GROUP_ENABLE
  input  wire [15:0] active_frames,          // FRAMES
  input  wire [7:0]  active_ambient_scale,   // AMBIENT_SCALE

  // Segment state to lanes
  output reg         seg_open,               // subframe open
  output reg         seg_overrun,            // overrun, drop events
  output reg         seg_bank,               // bank being filled
  output reg  [11:0] seg_offset,             // first bin of segment
  output reg  [3:0]  group_enable,           // enabled groups of frame

  // Scanner control and context
  output reg         clear_start,            // bank clearing pass
  output reg         scan_start,             // scan the finished bank
  output reg         scan_bank,              // bank to scan
  output reg  [11:0] context_offset,         // first bin of closed segment
  output reg  [15:0] context_threshold,      // least peak count
  output reg  [7:0]  context_ambient_scale,  // ambient multiple in sixteenths
  output reg         context_first,          // first subframe of frame
  output reg         context_last,           // last subframe of frame
  input  wire [3:0]  scan_busy,              // scanners busy
  input  wire [1:0]  merge_busy,             // merge slices busy

  // Closed frame to readout
  output reg  [15:0] frame_number,           // frame count since START
  output reg         frame_overrun,          // overrun in frame
  output reg  [7:0]  frame_overrun_markers,  // overrun markers in frame
  output reg  [7:0]  frame_subframes,        // subframes scanned

  // Status and counters
  output reg         clearing,               // clearing pass running
  output wire        running,                // started, not stopped
  output reg         overrun_marker,         // overrun marker pulse
  output reg  [15:0] ignored_markers,        // IGNORED_MARKERS
  output reg  [15:0] overrun_markers         // OVERRUN_MARKERS
);

  // ---------------------------------------------------------------------------
  // Marker register
  // ---------------------------------------------------------------------------

  reg marker;

  always @(posedge clk) begin
    if (!rst_sync_n)
      marker <= 1'b0;
    else
      marker <= tdc_marker;
  end

  // ---------------------------------------------------------------------------
  // Clearing pass
  // ---------------------------------------------------------------------------

  reg clear_issued;
  reg start_pending;

  // scan_busy rises at the edge that samples clear_start, so the pass ends
  // only once clear_start itself is low again.
  wire clear_done = clearing & clear_issued & ~clear_start & ~(|scan_busy);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      clearing     <= 1'b1;
      clear_issued <= 1'b0;
      clear_start  <= 1'b0;
    end else begin
      clear_start  <= ~clear_issued;
      clear_issued <= 1'b1;
      if (clear_done)
        clearing <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  reg armed;
  reg active;
  reg stop_pending;

  assign running = armed | active;

  reg final_frame;

  wire idle        = ~clearing & ~armed & ~active;
  wire arm         = (idle & start) | (clear_done & (start_pending | start) & ~stop);
  wire stop_armed  = armed & stop;

  // scan_start is due from the closing marker until it has been sent
  reg [3:0] scan_delay;
  wire      work_busy = (|scan_busy) | (|merge_busy) | (|scan_delay) | scan_start;

  // a STOP in the same cycle acts before the marker
  wire marker_ignored = marker & (clearing | idle | stop_armed);
  wire marker_first   = marker & armed & ~stop;
  wire marker_overrun = marker & active & work_busy;
  wire marker_close   = marker & active & ~work_busy;

  reg  current_last;
  wire frame_close = marker_close & current_last;
  wire run_ends    = frame_close & (stop_pending | stop | final_frame);

  // a new subframe opens on the first marker and on every close but the last
  wire open_subframe = marker_first | (marker_close & ~run_ends);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      armed         <= 1'b0;
      active        <= 1'b0;
      stop_pending  <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (~clearing | stop)
        start_pending <= 1'b0;
      else if (start)
        start_pending <= 1'b1;

      if (arm | marker_first | stop_armed)
        armed <= arm;

      if (marker_first)
        active <= 1'b1;
      else if (run_ends)
        active <= 1'b0;

      if (run_ends | ~active)
        stop_pending <= 1'b0;
      else if (stop)
        stop_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration snapshots
  // ---------------------------------------------------------------------------

  // The next frame's set is taken on arming and at the marker that opens a
  // frame's last subframe. The current frame's set loads from it when that
  // frame's first subframe opens.
  reg [11:0] next_step;
  reg [7:0]  next_subframes;
  reg [15:0] next_threshold;
  reg [3:0]  next_group_enable;
  reg [7:0]  next_ambient_scale;

  reg [11:0] frame_step;
  reg [7:0]  frame_subframes_set;
  reg [15:0] frame_threshold;
  reg [7:0]  frame_ambient_scale;

  reg        upcoming_first;
  reg [11:0] upcoming_offset;
  reg [7:0]  remaining;

  wire        opens_frame    = open_subframe & upcoming_first;
  wire [7:0]  opened_count   = upcoming_first ? next_subframes - 8'd1 : remaining - 8'd1;
  wire        opened_is_last = upcoming_first ? (next_subframes == 8'd1) : (remaining == 8'd1);
  wire [11:0] opened_step    = upcoming_first ? next_step : frame_step;
  wire        take_snapshot  = arm | (open_subframe & opened_is_last);

  // The snapshot, segment and frame gates open at a marker, at START or while
  // a START waits for the clearing pass, which covers every load behind them,
  // and the close and counter gates at a marker or CLEAR. The exact
  // conditions pass through work_busy from the scanners and merges, too late
  // for a gate enable, so they stay inside.
  wire marker_or_start = marker | start | start_pending;
  wire snapshot_clk;

  hpu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (marker_or_start | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    if (!rst_sync_n) begin
      next_step          <= 12'd32;
      next_subframes     <= 8'd1;
      next_threshold     <= 16'd1;
      next_group_enable  <= 4'hF;
      next_ambient_scale <= 8'h10;
    end else if (take_snapshot) begin
      next_step          <= active_step;
      next_subframes     <= active_subframes;
      next_threshold     <= active_threshold;
      next_group_enable  <= active_group_enable;
      next_ambient_scale <= active_ambient_scale;
    end
  end

  always @(posedge snapshot_clk) begin
    if (!rst_sync_n) begin
      frame_step          <= 12'd32;
      frame_subframes_set <= 8'd1;
      frame_threshold     <= 16'd1;
      frame_ambient_scale <= 8'h10;
      group_enable        <= 4'hF;
    end else if (opens_frame) begin
      frame_step          <= next_step;
      frame_subframes_set <= next_subframes;
      frame_threshold     <= next_threshold;
      frame_ambient_scale <= next_ambient_scale;
      group_enable        <= next_group_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment sequence
  // ---------------------------------------------------------------------------

  reg  current_first;
  wire segment_clk;

  hpu_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (marker_or_start | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always @(posedge segment_clk) begin
    if (!rst_sync_n) begin
      upcoming_first  <= 1'b1;
      upcoming_offset <= 12'd0;
      remaining       <= 8'd0;
      current_first   <= 1'b0;
      current_last    <= 1'b0;
    end else begin
      if (arm) begin
        upcoming_first  <= 1'b1;
        upcoming_offset <= active_first_offset;
      end else if (open_subframe) begin
        upcoming_first  <= opened_is_last;
        remaining       <= opened_count;
        current_first   <= upcoming_first;
        current_last    <= opened_is_last;
        if (opened_is_last)
          upcoming_offset <= active_first_offset;
        else
          upcoming_offset <= upcoming_offset + opened_step;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment state to lanes
  // ---------------------------------------------------------------------------

  always @(posedge segment_clk) begin
    if (!rst_sync_n) begin
      seg_open    <= 1'b0;
      seg_overrun <= 1'b0;
      seg_bank    <= 1'b0;
      seg_offset  <= 12'd0;
    end else begin
      if (open_subframe)
        seg_offset <= upcoming_offset;

      if (open_subframe | run_ends)
        seg_open <= open_subframe;

      if (marker_overrun)
        seg_overrun <= 1'b1;
      else if (marker_close)
        seg_overrun <= 1'b0;

      if (marker_close)
        seg_bank <= ~seg_bank;
    end
  end

  // follows the segment one edge later and holds while none is open
  always @(posedge clk) begin
    if (!rst_sync_n)
      tdc_gate_start <= 12'd0;
    else if (seg_open)
      tdc_gate_start <= seg_offset;
  end

  // ---------------------------------------------------------------------------
  // Scan start
  // ---------------------------------------------------------------------------

  // context and closed frame, taken at a marker
  wire close_clk;

  hpu_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (marker),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always @(posedge close_clk) begin
    if (marker_close) begin
      scan_bank             <= seg_bank;
      context_offset        <= seg_offset;
      context_threshold     <= frame_threshold;
      context_ambient_scale <= frame_ambient_scale;
      context_first         <= current_first;
      context_last          <= current_last;
    end
  end

  // scan_start five edges after the edge that sampled the marker
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_delay <= 4'd0;
      scan_start <= 1'b0;
    end else begin
      scan_delay <= {scan_delay[2:0], marker_close};
      scan_start <= scan_delay[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame accounting
  // ---------------------------------------------------------------------------

  reg [15:0] frames_closed;
  reg [15:0] frames_left;
  reg        current_overrun;
  reg [7:0]  current_overrun_markers;
  wire       frame_clk;

  hpu_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (marker_or_start | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // FRAMES is taken at START. A count of 0 never reaches the final frame.
  always @(posedge frame_clk) begin
    if (!rst_sync_n) begin
      frames_closed <= 16'd0;
      frames_left   <= 16'd0;
    end else if (arm) begin
      frames_closed <= 16'd0;
      frames_left   <= active_frames;
    end else if (frame_close) begin
      frames_closed <= frames_closed + 16'd1;
      if (frames_left != 16'd0)
        frames_left <= frames_left - 16'd1;
    end
  end

  // final_frame follows frames_left one edge later, so it stays on clk
  always @(posedge clk) begin
    if (!rst_sync_n)
      final_frame <= 1'b0;
    else
      final_frame <= (frames_left == 16'd1);
  end

  always @(posedge frame_clk) begin
    if (!rst_sync_n) begin
      current_overrun         <= 1'b0;
      current_overrun_markers <= 8'd0;
    end else if (frame_close | arm) begin
      current_overrun         <= 1'b0;
      current_overrun_markers <= 8'd0;
    end else if (marker_overrun) begin
      current_overrun <= 1'b1;
      if (~&current_overrun_markers)
        current_overrun_markers <= current_overrun_markers + 8'd1;
    end
  end

  always @(posedge close_clk) begin
    if (frame_close) begin
      frame_number          <= frames_closed;
      frame_overrun         <= current_overrun;
      frame_overrun_markers <= current_overrun_markers;
      frame_subframes       <= frame_subframes_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Marker counters
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      overrun_marker <= 1'b0;
    end else begin
      overrun_marker <= marker_overrun;
    end
  end

  wire counter_clk;

  hpu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (marker | clear_counters | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always @(posedge counter_clk) begin
    if (!rst_sync_n || clear_counters) begin
      ignored_markers <= 16'd0;
      overrun_markers <= 16'd0;
    end else begin
      if (marker_ignored & ~&ignored_markers)
        ignored_markers <= ignored_markers + 16'd1;
      if (marker_overrun & ~&overrun_markers)
        overrun_markers <= overrun_markers + 16'd1;
    end
  end

endmodule

`default_nettype wire
