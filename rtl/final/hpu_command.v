// ---------------------------------------------------------------------------
// hpu_command.v  Command decoder, registers and status
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_command (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rst_sync_n,            // clk domain reset, synchronized

  // Command stream
  input  wire        cmd_valid,             // command word valid
  output wire        cmd_ready,             // command word accepted
  input  wire [31:0] cmd_data,              // command word
  input  wire        cmd_last,              // last word of packet

  // Active configuration
  output reg  [11:0] active_first_offset,   // FIRST_OFFSET
  output reg  [11:0] active_step,           // STEP
  output reg  [7:0]  active_subframes,      // SUBFRAMES
  output reg  [15:0] active_threshold,      // THRESHOLD
  output reg  [3:0]  active_group_enable,   // GROUP_ENABLE
  output reg  [15:0] active_frames,         // FRAMES
  output reg  [7:0]  active_ambient_scale,  // AMBIENT_SCALE

  // Control pulses
  output reg         start,                 // START
  output reg         stop,                  // STOP
  output reg         clear_counters,        // CLEAR

  // Status sources
  input  wire        clearing,              // clearing pass running
  input  wire        running,               // started, not stopped
  input  wire        frame_open,            // subframe open
  input  wire        overrun_marker,        // overrun marker pulse
  input  wire        frame_dropped,         // dropped frame pulse
  input  wire        flush_loss,            // flush loss pulse

  // Drop pulses of the lanes, lane g in bit g
  input  wire [3:0]  wrong_zone_drops,      // event of another group's zone
  input  wire [3:0]  outside_drops,         // event outside the segment
  input  wire [3:0]  overrun_drops,         // event dropped in overrun

  // Counters
  input  wire [15:0] ignored_markers,       // IGNORED_MARKERS
  input  wire [15:0] overrun_markers,       // OVERRUN_MARKERS
  input  wire [15:0] dropped_frames,        // DROPPED_FRAMES
  input  wire [15:0] sent_frames,           // SENT_FRAMES

  // Held reply to readout
  output reg         reply_valid,           // reply or error held
  input  wire        reply_ready,           // reply taken
  output reg  [31:0] reply_header,          // packet header, type in 31:28
  output reg  [31:0] reply_value            // register value of a reply
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam [7:0] OP_WRITE  = 8'h01;
  localparam [7:0] OP_READ   = 8'h02;
  localparam [7:0] OP_COMMIT = 8'h03;
  localparam [7:0] OP_START  = 8'h04;
  localparam [7:0] OP_STOP   = 8'h05;
  localparam [7:0] OP_CLEAR  = 8'h06;

  localparam [7:0] ERROR_OPCODE    = 8'd1;
  localparam [7:0] ERROR_REGISTER  = 8'd2;
  localparam [7:0] ERROR_LENGTH    = 8'd3;
  localparam [7:0] ERROR_CONFIG    = 8'd4;
  localparam [7:0] ERROR_READ_ONLY = 8'd5;

  localparam [3:0] TYPE_REPLY = 4'd2;
  localparam [3:0] TYPE_ERROR = 4'd3;

  localparam [31:0] UNIT_ID = 32'h5343_0002;

  // ---------------------------------------------------------------------------
  // Input word register
  // ---------------------------------------------------------------------------

  reg        ready_register;
  reg        word_full;
  reg [31:0] word;
  reg        word_last;
  wire       word_done;

  // cmd_ready falls with the reset pin, ahead of the clock
  assign cmd_ready = ready_register & rst_sync_n;

  wire accept = cmd_valid & cmd_ready;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_register <= 1'b0;
      word_full      <= 1'b0;
    end else if (accept) begin
      ready_register <= 1'b0;
      word_full      <= 1'b1;
    end else if (word_done | ~word_full) begin
      ready_register <= 1'b1;
      word_full      <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      word      <= cmd_data;
      word_last <= cmd_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------

  // expecting a header, the data word of a WRITE, or the rest of a faulty packet
  reg       in_data;
  reg       in_discard;
  reg [7:0] write_address;

  wire [7:0] opcode  = word[31:24];
  wire [7:0] address = word[23:16];

  wire known_opcode = (opcode == OP_WRITE) | (opcode == OP_READ) | (opcode == OP_COMMIT)
                    | (opcode == OP_START) | (opcode == OP_STOP) | (opcode == OP_CLEAR);

  function known_register;
    input [7:0] value;
    begin
      known_register = (value == 8'h00) | (value == 8'h01)
                     | ((value >= 8'h04) & (value <= 8'h0A))
                     | (value[7:4] == 4'h1);
    end
  endfunction

  function writable_register;
    input [7:0] value;
    begin
      writable_register = (value >= 8'h04) & (value <= 8'h0A);
    end
  endfunction

  wire is_header = word_full & ~in_data & ~in_discard;
  wire is_data   = word_full & in_data;
  wire is_rest   = word_full & in_discard;

  // header outcomes
  wire header_bad_opcode = is_header & ~known_opcode;
  wire header_write      = is_header & (opcode == OP_WRITE);
  wire header_single     = is_header & known_opcode & (opcode != OP_WRITE);
  wire header_length     = (header_write & word_last) | (header_single & ~word_last);
  wire header_ok         = header_single & word_last;
  wire read_ok           = header_ok & (opcode == OP_READ) & known_register(address);
  wire read_unknown      = header_ok & (opcode == OP_READ) & ~known_register(address);
  wire commit_request    = header_ok & (opcode == OP_COMMIT);

  // data word outcomes
  wire data_length    = is_data & ~word_last;
  wire data_unknown   = is_data & word_last & ~known_register(write_address);
  wire data_read_only = is_data & word_last & known_register(write_address)
                      & ~writable_register(write_address);
  wire data_write     = is_data & word_last & writable_register(write_address);

  // ---------------------------------------------------------------------------
  // Configuration check
  // ---------------------------------------------------------------------------

  reg [11:0] staged_first_offset;
  reg [11:0] staged_step;
  reg [7:0]  staged_subframes;
  reg [15:0] staged_threshold;
  reg [3:0]  staged_group_enable;
  reg [15:0] staged_frames;
  reg [7:0]  staged_ambient_scale;

  // FIRST_OFFSET + (SUBFRAMES - 1) x STEP by shift and add over seven cycles
  reg        checking;
  reg        check_done;
  reg [2:0]  check_count;
  reg [18:0] check_sum;
  reg [18:0] check_addend;
  reg [6:0]  check_multiplier;
  reg        check_ranges;

  wire [6:0] multiplier_start = staged_subframes[6:0] - 7'd1;
  wire       check_start      = commit_request & ~checking & ~check_done;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      checking   <= 1'b0;
      check_done <= 1'b0;
    end else begin
      if (check_start)
        checking <= 1'b1;
      else if (checking & (check_count == 3'd6))
        checking <= 1'b0;

      if (checking & (check_count == 3'd6))
        check_done <= 1'b1;
      else if (word_done)
        check_done <= 1'b0;
    end
  end

  wire check_clk;

  hpu_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_start | checking),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always @(posedge check_clk) begin
    if (check_start) begin
      check_count      <= 3'd0;
      check_sum        <= {7'd0, staged_first_offset};
      check_addend     <= {7'd0, staged_step};
      check_multiplier <= multiplier_start;
      check_ranges     <= (staged_step >= 12'd32) & (staged_subframes != 8'd0)
                        & (staged_subframes <= 8'd128);
    end else begin
      check_count      <= check_count + 3'd1;
      if (check_multiplier[0])
        check_sum      <= check_sum + check_addend;
      check_addend     <= {check_addend[17:0], 1'b0};
      check_multiplier <= {1'b0, check_multiplier[6:1]};
    end
  end

  wire commit_legal   = check_done & check_ranges & (check_sum <= 19'd4064);
  wire commit_illegal = check_done & ~commit_legal;

  // ---------------------------------------------------------------------------
  // Word completion
  // ---------------------------------------------------------------------------

  wire needs_reply = header_bad_opcode | header_length | read_ok | read_unknown
                   | data_length | data_unknown | data_read_only | commit_illegal;
  wire reply_free  = ~reply_valid;
  wire commit_wait = commit_request & ~check_done;

  assign word_done = word_full & ~commit_wait & (~needs_reply | reply_free);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      in_data    <= 1'b0;
      in_discard <= 1'b0;
    end else if (word_done) begin
      in_data    <= header_write & ~word_last;
      in_discard <= ~word_last & (header_bad_opcode | header_length | data_length | is_rest);
    end
  end

  wire write_address_clk;

  hpu_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (header_write),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always @(posedge write_address_clk) begin
    write_address <= address;
  end

  // ---------------------------------------------------------------------------
  // Staging and active configuration
  // ---------------------------------------------------------------------------

  wire staging_write = word_done & data_write;

  // The gates open on registered state that covers the load, a held WRITE
  // data word or a finished check. word_done and commit_legal end in the
  // 19-bit range compare, too late for a gate enable, so they stay inside.
  wire staging_clk;
  wire active_clk;

  hpu_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (data_write | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  hpu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (check_done | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always @(posedge staging_clk) begin
    if (!rst_sync_n) begin
      staged_first_offset  <= 12'd0;
      staged_step          <= 12'd32;
      staged_subframes     <= 8'd1;
      staged_threshold     <= 16'd1;
      staged_group_enable  <= 4'hF;
      staged_frames        <= 16'd0;
      staged_ambient_scale <= 8'h10;
    end else if (staging_write) begin
      case (write_address[3:0])
        4'h4:    staged_first_offset  <= word[11:0];
        4'h5:    staged_step          <= word[11:0];
        4'h6:    staged_subframes     <= word[7:0];
        4'h7:    staged_threshold     <= word[15:0];
        4'h8:    staged_group_enable  <= word[3:0];
        4'h9:    staged_frames        <= word[15:0];
        default: staged_ambient_scale <= word[7:0];
      endcase
    end
  end

  always @(posedge active_clk) begin
    if (!rst_sync_n) begin
      active_first_offset  <= 12'd0;
      active_step          <= 12'd32;
      active_subframes     <= 8'd1;
      active_threshold     <= 16'd1;
      active_group_enable  <= 4'hF;
      active_frames        <= 16'd0;
      active_ambient_scale <= 8'h10;
    end else if (word_done & commit_legal) begin
      active_first_offset  <= staged_first_offset;
      active_step          <= staged_step;
      active_subframes     <= staged_subframes;
      active_threshold     <= staged_threshold;
      active_group_enable  <= staged_group_enable;
      active_frames        <= staged_frames;
      active_ambient_scale <= staged_ambient_scale;
    end
  end

  // ---------------------------------------------------------------------------
  // Control pulses
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      start          <= 1'b0;
      stop           <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      start          <= word_done & header_ok & (opcode == OP_START);
      stop           <= word_done & header_ok & (opcode == OP_STOP);
      clear_counters <= word_done & header_ok & (opcode == OP_CLEAR);
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  reg error_flag;
  reg overrun_flag;
  reg dropped_flag;
  reg flush_loss_flag;

  wire error_reported = word_done & needs_reply & ~read_ok;
  wire status_clk;

  // word_full covers error_reported
  hpu_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (word_full | overrun_marker | frame_dropped | flush_loss
                  | clear_counters | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // a flag set in the cycle of a CLEAR stays set
  always @(posedge status_clk) begin
    if (!rst_sync_n) begin
      error_flag      <= 1'b0;
      overrun_flag    <= 1'b0;
      dropped_flag    <= 1'b0;
      flush_loss_flag <= 1'b0;
    end else begin
      error_flag      <= error_reported | (error_flag & ~clear_counters);
      overrun_flag    <= overrun_marker | (overrun_flag & ~clear_counters);
      dropped_flag    <= frame_dropped | (dropped_flag & ~clear_counters);
      flush_loss_flag <= flush_loss | (flush_loss_flag & ~clear_counters);
    end
  end

  wire [31:0] status_word = {25'd0, flush_loss_flag, dropped_flag, overrun_flag,
                             error_flag, frame_open, running, clearing};

  // ---------------------------------------------------------------------------
  // Drop counters
  // ---------------------------------------------------------------------------

  // The counters sit here rather than in the lanes, so that twelve pulse
  // nets cross the bank row instead of 192 count bits.
  reg [63:0] wrong_zone_counts;
  reg [63:0] outside_counts;
  reg [63:0] overrun_drop_counts;

  integer lane;

  wire drop_counter_clk;

  hpu_clock_gate u_drop_counter_gate (
    .clk         (clk),
    .enable      ((|wrong_zone_drops) | (|outside_drops) | (|overrun_drops)
                  | clear_counters | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (drop_counter_clk)
  );

  always @(posedge drop_counter_clk) begin
    if (!rst_sync_n || clear_counters) begin
      wrong_zone_counts   <= 64'd0;
      outside_counts      <= 64'd0;
      overrun_drop_counts <= 64'd0;
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wrong_zone_drops[lane] & ~&wrong_zone_counts[16*lane +: 16])
          wrong_zone_counts[16*lane +: 16] <= wrong_zone_counts[16*lane +: 16] + 16'd1;
        if (outside_drops[lane] & ~&outside_counts[16*lane +: 16])
          outside_counts[16*lane +: 16] <= outside_counts[16*lane +: 16] + 16'd1;
        if (overrun_drops[lane] & ~&overrun_drop_counts[16*lane +: 16])
          overrun_drop_counts[16*lane +: 16] <= overrun_drop_counts[16*lane +: 16] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  reg [15:0] counter_value;
  reg [31:0] read_value;

  always @* begin
    case (address[3:0])
      4'h0:    counter_value = wrong_zone_counts[15:0];
      4'h1:    counter_value = wrong_zone_counts[31:16];
      4'h2:    counter_value = wrong_zone_counts[47:32];
      4'h3:    counter_value = wrong_zone_counts[63:48];
      4'h4:    counter_value = outside_counts[15:0];
      4'h5:    counter_value = outside_counts[31:16];
      4'h6:    counter_value = outside_counts[47:32];
      4'h7:    counter_value = outside_counts[63:48];
      4'h8:    counter_value = overrun_drop_counts[15:0];
      4'h9:    counter_value = overrun_drop_counts[31:16];
      4'hA:    counter_value = overrun_drop_counts[47:32];
      4'hB:    counter_value = overrun_drop_counts[63:48];
      4'hC:    counter_value = ignored_markers;
      4'hD:    counter_value = overrun_markers;
      4'hE:    counter_value = dropped_frames;
      default: counter_value = sent_frames;
    endcase
  end

  always @* begin
    if (address[4]) begin
      read_value = {16'd0, counter_value};
    end else begin
      case (address[3:0])
        4'h0:    read_value = UNIT_ID;
        4'h1:    read_value = status_word;
        4'h4:    read_value = {20'd0, staged_first_offset};
        4'h5:    read_value = {20'd0, staged_step};
        4'h6:    read_value = {24'd0, staged_subframes};
        4'h7:    read_value = {16'd0, staged_threshold};
        4'h8:    read_value = {28'd0, staged_group_enable};
        4'h9:    read_value = {16'd0, staged_frames};
        default: read_value = {24'd0, staged_ambient_scale};
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reply
  // ---------------------------------------------------------------------------

  reg [7:0] error_code;

  always @* begin
    if (header_bad_opcode)
      error_code = ERROR_OPCODE;
    else if (header_length | data_length)
      error_code = ERROR_LENGTH;
    else if (read_unknown | data_unknown)
      error_code = ERROR_REGISTER;
    else if (data_read_only)
      error_code = ERROR_READ_ONLY;
    else
      error_code = ERROR_CONFIG;
  end

  // the data word of a faulty WRITE reports the WRITE opcode
  wire [7:0] faulty_opcode = is_data ? OP_WRITE : opcode;

  always @(posedge clk) begin
    if (!rst_sync_n)
      reply_valid <= 1'b0;
    else if (word_done & needs_reply)
      reply_valid <= 1'b1;
    else if (reply_ready)
      reply_valid <= 1'b0;
  end

  // A reply is only written from a held word while no reply is held, so that
  // pair opens the gate and the exact loads stay inside.
  wire reply_header_clk;

  hpu_clock_gate u_reply_header_gate (
    .clk         (clk),
    .enable      (word_full & reply_free),
    .test_enable (scan_en),
    .gated_clk   (reply_header_clk)
  );

  always @(posedge reply_header_clk) begin
    if (word_done & read_ok)
      reply_header <= {TYPE_REPLY, 20'd0, address};
    else if (word_done & needs_reply)
      reply_header <= {TYPE_ERROR, 12'd0, error_code, faulty_opcode};
  end

  always @(posedge clk) begin
    if (word_done & read_ok)
      reply_value <= read_value;
  end

endmodule

`default_nettype wire
