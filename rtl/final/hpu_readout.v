// ---------------------------------------------------------------------------
// hpu_readout.v  Result packet writer and frame half, final revision
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_readout (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rst_sync_n,             // clk domain reset, synchronized

  // Frame completion
  input  wire [1:0]  slice_frame_done,       // last zone of frame written
  input  wire [15:0] frame_number,           // frame count since START
  input  wire        frame_overrun,          // overrun in frame
  input  wire [7:0]  frame_overrun_markers,  // overrun markers in frame
  input  wire [7:0]  frame_subframes,        // subframes scanned
  output reg         write_half,             // list half being built

  // List readout through merge slices
  output wire [1:0]  readout_req,            // read request per slice
  output wire [7:0]  readout_addr,           // {half, zone, word}
  input  wire [1:0]  readout_grant,          // read issued this cycle
  input  wire [1:0]  readout_data_valid,     // data two cycles after grant
  input  wire [63:0] readout_data_0,         // slice 0 word
  input  wire [63:0] readout_data_1,         // slice 1 word

  // Held reply from command decoder
  input  wire        reply_valid,            // reply or error held
  output wire        reply_ready,            // reply taken
  input  wire [31:0] reply_header,           // packet header, type in 31:28
  input  wire [31:0] reply_value,            // register value of a reply

  // Result FIFO write side
  output wire        fifo_write,             // push word
  input  wire        fifo_ready,             // space for a word, low in flush
  output reg  [32:0] fifo_data,              // word, bit 32 marks status
  input  wire        fifo_flush,             // either domain in reset

  // Counters and status
  input  wire        clear_counters,         // CLEAR pulse
  output reg         frame_dropped,          // dropped frame pulse
  output reg  [15:0] dropped_frames,         // DROPPED_FRAMES
  output reg  [15:0] sent_frames             // SENT_FRAMES
);

  // ---------------------------------------------------------------------------
  // Packet states
  // ---------------------------------------------------------------------------

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] HEADER  = 3'd1;
  localparam [2:0] VALUE   = 3'd2;
  localparam [2:0] ENTRIES = 3'd3;
  localparam [2:0] STATUS  = 3'd4;

  localparam [3:0]  TYPE_FRAME  = 4'd1;
  localparam [3:0]  TYPE_ERROR  = 4'd3;
  localparam [31:0] STATUS_DONE = 32'hF000_0000;

  reg [2:0] state;
  reg       sending_frame;
  reg       frame_active;

  wire frame_started = sending_frame & (state != IDLE);
  wire discard       = fifo_flush & frame_started;

  // ---------------------------------------------------------------------------
  // Frame completion
  // ---------------------------------------------------------------------------

  reg  [1:0]  slice_seen;
  reg  [15:0] dropped_since;
  reg         read_half;
  reg  [31:0] frame_header;
  reg  [31:0] frame_word;

  wire [1:0] slices_done    = slice_seen | slice_frame_done;
  wire       frame_complete = &slices_done;

  // A frame that completes while the flush discards the packet being
  // written is accepted
  wire accept_frame = frame_complete & (~frame_active | discard);
  wire drop_frame   = frame_complete & frame_active & ~discard;
  wire lose_frame   = drop_frame | discard;

  // drops before the accepted frame, with a packet discarded in this cycle
  wire [15:0] dropped_more  = (&dropped_since) ? dropped_since : dropped_since + 16'd1;
  wire [15:0] dropped_count = discard ? dropped_more : dropped_since;

  always @(posedge clk) begin
    if (!rst_sync_n)
      slice_seen <= 2'b00;
    else if (frame_complete)
      slice_seen <= 2'b00;
    else
      slice_seen <= slices_done;
  end

  // a completed frame is either accepted or lost
  wire completion_clk;
  wire frame_header_clk;

  hpu_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (frame_complete | discard | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  hpu_clock_gate u_frame_header_gate (
    .clk         (clk),
    .enable      (accept_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_header_clk)
  );

  always @(posedge completion_clk) begin
    if (!rst_sync_n) begin
      write_half    <= 1'b0;
      read_half     <= 1'b0;
      dropped_since <= 16'd0;
    end else if (accept_frame) begin
      read_half     <= write_half;
      write_half    <= ~write_half;
      dropped_since <= 16'd0;
    end else begin
      dropped_since <= dropped_more;
    end
  end

  always @(posedge frame_header_clk) begin
    frame_header <= {TYPE_FRAME, frame_overrun, dropped_count != 16'd0, 10'd0, frame_number};
    frame_word   <= {dropped_count, frame_subframes, frame_overrun_markers};
  end

  // ---------------------------------------------------------------------------
  // List read requests
  // ---------------------------------------------------------------------------

  // Four 64-bit slots take the words returned by the merges. A slot is
  // reserved at the grant and freed when its upper entry is pushed. Four
  // cover the grant latency and a merge burst of four memory cycles, so the
  // FIFO is written on every cycle while a slice merges.
  reg  [8:0]  read_index;
  reg  [2:0]  reserved;
  reg  [3:0]  slot_full;
  reg  [1:0]  land_slot;
  reg  [1:0]  push_slot;
  reg         push_upper;
  reg  [63:0] slot [0:3];
  reg  [8:0]  entry_count;

  wire push_entry = fifo_write & (state == ENTRIES);
  wire releasing  = push_entry & push_upper;
  wire slot_free  = ~reserved[2] | releasing;
  wire requesting = frame_started & ~fifo_flush & ~read_index[8] & slot_free;
  wire granted    = |readout_grant;
  wire landing    = (|readout_data_valid) & frame_started & ~fifo_flush;

  assign readout_req[0] = requesting & ~read_index[7];
  assign readout_req[1] = requesting & read_index[7];
  assign readout_addr   = {read_half, read_index[6:0]};

  wire [63:0] landed_word = readout_data_valid[1] ? readout_data_1 : readout_data_0;

  always @(posedge clk) begin
    if (!rst_sync_n || !frame_started || fifo_flush) begin
      read_index <= 9'd0;
      reserved   <= 3'd0;
      slot_full  <= 4'b0000;
      land_slot  <= 2'd0;
      push_slot  <= 2'd0;
      push_upper <= 1'b0;
    end else begin
      if (granted)
        read_index <= read_index + 9'd1;

      reserved <= reserved + {2'd0, granted} - {2'd0, releasing};

      if (landing)
        land_slot <= land_slot + 2'd1;

      if (push_entry) begin
        push_upper <= ~push_upper;
        if (push_upper)
          push_slot <= push_slot + 2'd1;
      end

      slot_full <= (slot_full | ({3'd0, landing} << land_slot))
                 & ~({3'd0, releasing} << push_slot);
    end
  end

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_slot
      wire slot_clk;

      hpu_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (landing & (land_slot == index)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot[index] <= landed_word;
      end
    end
  endgenerate

  wire [63:0] push_word       = slot[push_slot];
  wire [31:0] entry           = push_upper ? push_word[63:32] : push_word[31:0];
  wire        entry_available = slot_full[push_slot];

  // ---------------------------------------------------------------------------
  // Packet sequence
  // ---------------------------------------------------------------------------

  wire reply_is_error = (reply_header[31:28] == TYPE_ERROR);
  wire last_entry     = &entry_count;

  reg want;

  always @* begin
    case (state)
      HEADER:  fifo_data = {1'b0, sending_frame ? frame_header : reply_header};
      VALUE:   fifo_data = {1'b0, sending_frame ? frame_word : reply_value};
      ENTRIES: fifo_data = {1'b0, entry};
      default: fifo_data = {1'b1, STATUS_DONE};
    endcase
  end

  always @* begin
    case (state)
      IDLE:    want = 1'b0;
      ENTRIES: want = entry_available;
      default: want = 1'b1;
    endcase
  end

  // fifo_ready is low during a flush
  assign fifo_write = want & fifo_ready;

  wire status_push = fifo_write & (state == STATUS);

  // A reply held when a flush begins is dropped, so that a read waiting for
  // it ends. One that arrives during the flush waits for its end, because
  // it answers a command taken after the reset.
  reg  flush_last;
  wire flush_start = fifo_flush & ~flush_last;

  always @(posedge clk) begin
    if (!rst_sync_n)
      flush_last <= 1'b1;
    else
      flush_last <= fifo_flush;
  end

  assign reply_ready = (status_push & ~sending_frame) | (flush_start & reply_valid);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      state         <= IDLE;
      sending_frame <= 1'b0;
      frame_active  <= 1'b0;
      entry_count   <= 9'd0;
    end else begin
      if (accept_frame)
        frame_active <= 1'b1;
      else if (discard | (status_push & sending_frame))
        frame_active <= 1'b0;

      if (fifo_flush) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (reply_valid | frame_active) begin
              state         <= HEADER;
              sending_frame <= ~reply_valid;
            end
          end
          HEADER: begin
            if (fifo_write)
              state <= (~sending_frame & reply_is_error) ? STATUS : VALUE;
          end
          VALUE: begin
            if (fifo_write)
              state <= sending_frame ? ENTRIES : STATUS;
          end
          ENTRIES: begin
            if (fifo_write & last_entry)
              state <= STATUS;
          end
          default: begin
            if (fifo_write)
              state <= IDLE;
          end
        endcase
      end

      if (state == IDLE)
        entry_count <= 9'd0;
      else if (push_entry)
        entry_count <= entry_count + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_sync_n)
      frame_dropped <= 1'b0;
    else
      frame_dropped <= lose_frame;
  end

  wire counter_clk;

  hpu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (lose_frame | (status_push & sending_frame) | clear_counters | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always @(posedge counter_clk) begin
    if (!rst_sync_n || clear_counters) begin
      dropped_frames <= 16'd0;
      sent_frames    <= 16'd0;
    end else begin
      if (lose_frame & ~&dropped_frames)
        dropped_frames <= dropped_frames + 16'd1;
      if (status_push & sending_frame & ~&sent_frames)
        sent_frames <= sent_frames + 16'd1;
    end
  end

endmodule

`default_nettype wire
