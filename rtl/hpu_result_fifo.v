// ---------------------------------------------------------------------------
// hpu_result_fifo.v  Result FIFO from clk to rd_clk
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_result_fifo (
  // Write side
  input  wire        clk,
  input  wire        rst_sync_n,     // clk domain reset, synchronized
  input  wire        scan_en,        // clock gate test enable
  input  wire        fifo_write,     // push word
  output reg         fifo_ready,     // space for a word, low in flush
  input  wire [32:0] fifo_data,      // word, bit 32 marks status
  output reg         fifo_flush,     // either domain in reset
  output reg         flush_loss,     // flush removed a complete packet

  // Read side
  input  wire        rd_clk,
  input  wire        rd_rst_sync_n,  // rd_clk domain reset, synchronized
  output wire        res_valid,      // result word valid
  input  wire        res_ready,      // result word accepted
  output reg  [31:0] res_data,       // result word
  output reg         res_last        // last word of packet
);

  localparam [31:0] STATUS_ABORT = 32'hF000_0001;

  function [4:0] to_gray;
    input [4:0] value;
    begin
      to_gray = value ^ {1'b0, value[4:1]};
    end
  endfunction

  function [4:0] from_gray;
    input [4:0] value;
    begin
      from_gray[4] = value[4];
      from_gray[3] = value[4] ^ value[3];
      from_gray[2] = value[4] ^ value[3] ^ value[2];
      from_gray[1] = value[4] ^ value[3] ^ value[2] ^ value[1];
      from_gray[0] = value[4] ^ value[3] ^ value[2] ^ value[1] ^ value[0];
    end
  endfunction

  reg  [4:0] write_binary;
  reg  [4:0] write_gray;
  reg  [4:0] read_binary;
  reg  [4:0] read_gray;
  reg        read_flush;
  wire [4:0] read_gray_seen;
  wire [4:0] write_gray_seen;
  wire       read_reset_n_seen;
  wire       read_flush_seen;
  wire       write_flush_seen;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  // The synchronizers run through both resets so that each side sees the
  // other's true state while it is held in its own reset.
  hpu_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (read_gray),
    .q       (read_gray_seen)
  );

  hpu_sync #(.WIDTH(2)) u_read_state_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       ({rd_rst_sync_n, read_flush}),
    .q       ({read_reset_n_seen, read_flush_seen})
  );

  hpu_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk     (rd_clk),
    .reset_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_seen)
  );

  hpu_sync #(.WIDTH(1)) u_write_state_sync (
    .clk     (rd_clk),
    .reset_n (1'b1),
    .d       (fifo_flush),
    .q       (write_flush_seen)
  );

  // ---------------------------------------------------------------------------
  // Write side flush
  // ---------------------------------------------------------------------------

  // The pointers are cleared by this handshake, not by the domain resets.
  // Each side clears its own pointer only once the other side has stopped,
  // so neither ever samples a pointer that jumps by more than one step.
  reg  write_cleared;
  wire write_clear = fifo_flush & read_flush_seen;
  wire flush_next  = ~read_reset_n_seen | (fifo_flush & ~write_cleared);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      fifo_flush    <= 1'b1;
      write_cleared <= 1'b0;
    end else begin
      fifo_flush    <= flush_next;
      write_cleared <= fifo_flush & (write_cleared | read_flush_seen);
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  wire [4:0] write_binary_next = write_binary + {4'd0, fifo_write};
  wire [4:0] read_binary_seen  = from_gray(read_gray_seen);
  wire [4:0] occupancy         = write_binary - read_binary_seen;
  wire [4:0] occupancy_next    = write_binary_next - read_binary_seen;

  always @(posedge clk) begin
    if (write_clear) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n)
      fifo_ready <= 1'b0;
    else
      fifo_ready <= ~flush_next & (occupancy_next != 5'd16);
  end

  // ---------------------------------------------------------------------------
  // Flush loss
  // ---------------------------------------------------------------------------

  // Words pushed after the newest status word, held at 16 when there is none.
  // A complete packet is still unread when more words than that are stored.
  reg  [4:0] since_status;
  wire       status_unread = occupancy > since_status;

  always @(posedge clk) begin
    if (write_clear)
      since_status <= 5'd16;
    else if (fifo_write & fifo_data[32])
      since_status <= 5'd0;
    else if (fifo_write & ~since_status[4])
      since_status <= since_status + 5'd1;
  end

  always @(posedge clk) begin
    if (!rst_sync_n)
      flush_loss <= 1'b0;
    else
      flush_loss <= ~fifo_flush & ~read_reset_n_seen & status_unread;
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The word gates are not forced on in reset, unlike the other gates.
  // Storage has no reset, and after a clk reset the rd_clk side may still
  // read stored words for a few cycles before it sees the reset.
  wire [32:0] stored [0:15];

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_word
      wire       word_clock;
      reg [32:0] word;

      hpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_write & (write_binary[3:0] == index)),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always @(posedge word_clock) begin
        word <= fifo_data;
      end

      assign stored[index] = word;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Read side flush
  // ---------------------------------------------------------------------------

  reg read_flush_last;

  always @(posedge rd_clk) begin
    if (!rd_rst_sync_n) begin
      read_flush      <= 1'b1;
      read_flush_last <= 1'b1;
    end else begin
      read_flush      <= write_flush_seen;
      read_flush_last <= read_flush;
    end
  end

  // A flush from the clk side starts outside the rd_clk reset
  wire flush_start = read_flush & ~read_flush_last;

  wire read_clear = read_flush & write_flush_seen;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  reg  out_valid;
  reg  packet_open;

  wire fifo_empty = (read_gray == write_gray_seen);
  wire taken      = out_valid & res_ready;
  wire out_free   = ~out_valid | res_ready;
  wire open_after = taken ? ~res_last : packet_open;

  // After a clk reset the packet on the pins is closed with the abort word.
  // The abort stays due until the pins are free, since res_ready can hold
  // the offered word past the end of the flush.
  reg  abort_due;

  wire open_at_flush = open_after | (out_valid & ~taken & ~res_last);
  wire load_word     = out_free & ~read_flush & ~abort_due & ~fifo_empty;
  wire load_abort    = out_free & abort_due & open_after;

  always @(posedge rd_clk) begin
    if (!rd_rst_sync_n)
      abort_due <= 1'b0;
    else if (flush_start & open_at_flush)
      abort_due <= 1'b1;
    else if (out_free)
      abort_due <= 1'b0;
  end

  wire [4:0] read_binary_next = read_binary + 5'd1;

  always @(posedge rd_clk) begin
    if (read_clear) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (load_word) begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_sync_n) begin
      out_valid   <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      if (load_word | load_abort)
        out_valid <= 1'b1;
      else if (taken)
        out_valid <= 1'b0;
      packet_open <= open_after;
    end
  end

  wire [32:0] next_word = load_abort ? {1'b1, STATUS_ABORT} : stored[read_binary[3:0]];

  always @(posedge rd_clk) begin
    if (!rd_rst_sync_n)
      res_last <= 1'b0;
    else if (load_word | load_abort)
      res_last <= next_word[32];
  end

  always @(posedge rd_clk) begin
    if (load_word | load_abort)
      res_data <= next_word[31:0];
  end

  // res_valid falls with the reset pin, ahead of the clock
  assign res_valid = out_valid & rd_rst_sync_n;

endmodule

`default_nettype wire
