// ---------------------------------------------------------------------------
// hpu_tb.sv  Self-checking top-level testbench of stonechat_hpu
// ---------------------------------------------------------------------------
`timescale 1ns / 100fs

module hpu_tb;

  // -------------------------------------------------------------------------
  // Case files and record layout
  // -------------------------------------------------------------------------

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int PACKET_DEPTH = 4096;
  localparam int MAX_ERRORS = 10;

  localparam logic [3:0] KIND_TDC = 4'd1;
  localparam logic [3:0] KIND_COMMAND = 4'd2;
  localparam logic [3:0] KIND_READY = 4'd3;
  localparam logic [3:0] KIND_STALL = 4'd4;
  localparam logic [3:0] KIND_RESET = 4'd5;
  localparam logic [3:0] KIND_GATE = 4'd6;
  localparam logic [3:0] KIND_GARBAGE = 4'd7;
  localparam logic [3:0] KIND_CLOCK = 4'd8;
  localparam logic [3:0] KIND_END = 4'd15;

  localparam logic [7:0] FLAG_FIRST = 8'h01;
  localparam logic [7:0] FLAG_OPTIONAL = 8'h02;
  localparam logic [7:0] FLAG_CUT = 8'h04;
  localparam logic [7:0] FLAG_LOST = 8'h08;
  localparam logic [7:0] FLAG_END = 8'h80;

  localparam logic [31:0] STATUS_WORD = 32'hF000_0000;
  localparam logic [31:0] ABORT_WORD = 32'hF000_0001;
  localparam logic [31:0] REPLY_ID = 32'h2000_0000;

  // Words that may leave after rst_n, beyond the one offered then, before the abort word
  localparam int CUT_ALLOWANCE = 4;

  // Edges counted from the first edge that samples a reset pin high. cmd_ready is high
  // at the third whether or not a word is offered. res_valid cannot be high before the
  // sixth, because the FIFO's flush must end on clk and be seen on rd_clk first.
  localparam int READY_EDGE = 3;
  localparam int VALID_EDGE = 6;

  localparam real RD_FIRST_NS = 2.9005;
  localparam real RD_PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.2;

  logic [159:0] stim_mem [STIM_DEPTH];
  logic [71:0] expect_mem [EXPECT_DEPTH];
  int packet_start [PACKET_DEPTH];
  int packet_length [PACKET_DEPTH];
  logic [7:0] packet_flags [PACKET_DEPTH];
  int packet_count;
  int stim_count;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rd_rst_n = 1'b1;
  logic [3:0] tdc_valid = '0;
  logic [27:0] tdc_zone = '0;
  logic [47:0] tdc_time = '0;
  logic tdc_marker = 1'b0;
  logic [3:0] tdc_gate;
  logic [11:0] tdc_gate_start;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] cmd_data = '0;
  logic cmd_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic res_last;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  string test_name;
  string revision;
  bit trace;
  int seed;
  real clk_period_ns;
  real clk_first_ns;
  int cycle = -1;
  int rd_cycle = -1;
  int errors = 0;
  bit reset_seen = 1'b0;
  int end_cycle = -1;
  int timeout_cycle = 400000;
  int quiet_cycles = 1500;
  bit workload = 1'b0;
  int last_word_cycle = 0;
  longint verified_increments = 0;
  int event_cycles = 0;

  // Level's ID from the run list, checked in every reply of ID
  logic [31:0] id_value;
  bit id_given;
  int id_required = 0;
  int id_checked = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d rd_cycle %0d: %s", cycle, rd_cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in %s, stopping", errors, test_name);
      $fatal(1, "too many errors");
    end
  endtask

  // -------------------------------------------------------------------------
  // Loading
  // -------------------------------------------------------------------------

  string case_name;
  string stim_file;
  string expect_file;

  initial begin
    // Assertions are held off until rst_n is first released. Until then the
    // design runs from an unknown state and can access one bank word on both
    // ports, and the clearing pass after reset rewrites every word.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.333;
    clk_first_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;

    // Each revision has its own expected results
    if (test_name == "random") case_name = $sformatf("random_%0d", seed);
    else case_name = test_name;
    if (revision == "final") case_name = {"final_", case_name};
    else if (revision != "base") $fatal(1, "BENCH FAIL unknown revision %s", revision);
    stim_file = $sformatf("tests/cases/%s.stim.hex", case_name);
    expect_file = $sformatf("tests/cases/%s.exp.hex", case_name);
    for (int index = 0; index < STIM_DEPTH; index++) stim_mem[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) expect_mem[index] = '0;
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);

    // Stimulus must end in its END record
    stim_count = -1;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      if (stim_mem[index][127:124] == KIND_END) begin
        stim_count = index + 1;
        end_cycle = int'(stim_mem[index][159:128]);
        workload = stim_mem[index][108];
        quiet_cycles = int'(stim_mem[index][31:0]);
        timeout_cycle = int'(stim_mem[index][63:32]);
        break;
      end
    end
    if (stim_count < 0) $fatal(1, "BENCH FAIL %s has no END record", stim_file);

    // Expected packets
    packet_count = 0;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      if (expect_mem[index][71:64] == FLAG_END) break;
      if (expect_mem[index][64]) begin
        if (packet_count == PACKET_DEPTH) $fatal(1, "BENCH FAIL too many expected packets");
        packet_start[packet_count] = index;
        packet_flags[packet_count] = expect_mem[index][71:64];
        packet_length[packet_count] = 0;
        packet_count++;
      end
      if (packet_count == 0) $fatal(1, "BENCH FAIL %s does not start with a packet", expect_file);
      packet_length[packet_count - 1]++;
      if (index == EXPECT_DEPTH - 1) $fatal(1, "BENCH FAIL %s has no END line", expect_file);
    end
    id_given = $value$plusargs("id=%h", id_value);
    if (test_name == "id" && !id_given)
      $fatal(1, "BENCH FAIL +test=id needs the level's ID as +id=HEX");
    for (int packet = 0; packet < packet_count; packet++)
      if (expect_mem[packet_start[packet]][31:0] == REPLY_ID && !packet_flags[packet][1])
        id_required++;
    $display("hpu_tb: %s, %s revision, %0d records, %0d packets, clk %.3f ns", test_name,
             revision, stim_count, packet_count, clk_period_ns);

    // Watchdog in time, in case the clocks stop
    #(real'(timeout_cycle + 2000) * clk_period_ns);
    $display("BENCH FAIL watchdog at %0t, cycle %0d", $time, cycle);
    $fatal(1, "watchdog");
  end

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // The phases match the reference model, which keeps every clk edge and
  // drive point apart from the rd_clk ones.
  // Start after time zero, once the period plusarg has been read
  initial begin
    #0.01;
    #(clk_first_ns - 0.01);
    forever begin
      clk = 1'b1;
      #(clk_first_ns);
      clk = 1'b0;
      #(clk_period_ns - clk_first_ns);
    end
  end

  // A new rd_clk period starts at the first rising edge after its record
  real rd_period_ns = RD_PERIOD_NS;
  real rd_period_next = RD_PERIOD_NS;

  initial begin
    #(RD_FIRST_NS);
    forever begin
      rd_period_ns = rd_period_next;
      rd_clk = 1'b1;
      #(rd_period_ns / 2.0);
      rd_clk = 1'b0;
      #(rd_period_ns / 2.0);
    end
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  bit rst_low = 1'b0;
  bit rd_low = 1'b0;
  int rst_clk_edges;
  int rst_rd_edges;
  int rst_extra;
  int rd_clk_edges;
  int rd_rd_edges;
  int rd_extra;

  // First edge of each clock that samples its reset pin high, -1 before any release
  int rst_release_edge = -1;
  int rd_release_edge = -1;

  // Words taken since rst_n was asserted, up to the abort word
  bit cut_open = 1'b0;
  bit cut_offered;
  int cut_words;
  int cut_cycle;

  task automatic assert_reset(input logic [1:0] lines, input real phase_ns,
                              input int extra_rst, input int extra_rd);
    fork
      begin
        #(phase_ns);
        reset_seen = 1'b1;
        if (lines[0]) begin
          rst_n = 1'b0;
          rst_low = 1'b1;
          rst_clk_edges = 0;
          rst_rd_edges = 0;
          rst_extra = extra_rst;
          consumer_reset_rst();
        end
        if (lines[1]) begin
          rd_rst_n = 1'b0;
          rd_low = 1'b1;
          rd_clk_edges = 0;
          rd_rd_edges = 0;
          rd_extra = extra_rd;
          consumer_reset_rd();
        end
      end
    join_none
  endtask

  task automatic release_resets();
    if (rst_low && rst_clk_edges >= 8 + rst_extra && rst_rd_edges >= 8) begin
      if (rst_release_edge < 0) $asserton;
      rst_n = 1'b1;
      rst_low = 1'b0;
      rst_release_edge = cycle + 1;
      consumer_release_rst();
    end
    if (rd_low && rd_clk_edges >= 8 + rd_extra && rd_rd_edges >= 8) begin
      rd_rst_n = 1'b1;
      rd_low = 1'b0;
      rd_release_edge = rd_cycle + 1;
    end
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data;
    logic last;
    logic [1:0] check;
    logic [31:0] earliest;
    logic [31:0] latest;
  } command_t;

  command_t command_queue[$];
  int stim_index = 0;
  logic [107:0] tdc_state = '0;
  int tdc_remaining = 0;
  int garbage_remaining = 0;
  logic [3:0] expect_gate = '0;
  logic [11:0] expect_gate_start = '0;
  bit gate_check = 1'b0;
  int ready_mode = 0;
  logic [15:0] lfsr = 16'd1;
  bit stall_armed = 1'b0;
  bit stall_bound = 1'b0;
  logic [3:0] stall_type;
  int stall_word;
  int stall_until;
  bit garbage_ready = 1'b0;

  task automatic apply_records(input int target);
    logic [159:0] entry;
    logic [3:0] kind;
    logic [15:0] aux;
    logic [107:0] payload;
    while (stim_index < stim_count && int'(stim_mem[stim_index][159:128]) <= target) begin
      entry = stim_mem[stim_index];
      kind = entry[127:124];
      aux = entry[123:108];
      payload = entry[107:0];
      if (int'(entry[159:128]) < target) fail($sformatf("record %0d out of order", stim_index));
      case (kind)
        KIND_TDC: begin
          tdc_state = payload;
          tdc_remaining = (aux == 0) ? 1 : int'(aux);
        end
        KIND_COMMAND: begin
          command_queue.push_back('{data: payload[31:0], last: payload[32], check: aux[1:0],
                                    earliest: payload[107:76], latest: payload[75:44]});
        end
        KIND_READY: begin
          ready_mode = int'(aux);
          lfsr = (payload[15:0] == 0) ? 16'd1 : payload[15:0];
        end
        KIND_STALL: begin
          stall_armed = 1'b1;
          stall_bound = 1'b0;
          stall_type = aux[3:0];
          stall_word = int'(payload[15:0]);
          stall_until = int'(payload[63:32]);
        end
        KIND_RESET: begin
          assert_reset(aux[1:0], real'(payload[15:0]) / 1000.0, int'(payload[31:16]),
                       int'(payload[47:32]));
        end
        KIND_GATE: begin
          gate_check = aux[0];
          expect_gate = payload[19:16];
          expect_gate_start = payload[11:0];
        end
        KIND_GARBAGE: begin
          garbage_remaining = int'(aux);
        end
        KIND_CLOCK: begin
          rd_period_next = real'(payload[31:0]) / 10000.0;
        end
        KIND_END: ;
        default: fail($sformatf("unknown record kind %0d", kind));
      endcase
      stim_index++;
    end
  endtask

  task automatic drive_inputs();
    if (garbage_remaining > 0) begin
      garbage_remaining--;
      garbage_ready = 1'b1;
      tdc_valid = 4'($urandom);
      tdc_zone = 28'($urandom);
      tdc_time = {16'($urandom), 32'($urandom)};
      tdc_marker = 1'($urandom);
      cmd_valid = 1'($urandom);
      cmd_data = $urandom;
      cmd_last = 1'($urandom);
      return;
    end
    garbage_ready = 1'b0;

    // TDC port
    if (tdc_remaining > 0) begin
      tdc_remaining--;
      tdc_marker = tdc_state[80];
      for (int group = 0; group < 4; group++) begin
        tdc_valid[group] = tdc_state[20 * group + 19];
        tdc_zone[7 * group +: 7] = tdc_state[20 * group + 12 +: 7];
        tdc_time[12 * group +: 12] = tdc_state[20 * group +: 12];
      end
      if (tdc_state[80]) tdc_state[80] = 1'b0;
    end else begin
      tdc_marker = 1'b0;
      tdc_valid = '0;
      tdc_zone = '0;
      tdc_time = '0;
    end
    if (tdc_valid != 0) event_cycles++;

    // Command stream
    if (command_queue.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0].data;
      cmd_last = command_queue[0].last;
    end else begin
      cmd_valid = 1'b0;
      cmd_data = '0;
      cmd_last = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // clk domain: drive after each edge, check just before the next
  // -------------------------------------------------------------------------

  int command_count = 0;

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_low) rst_clk_edges++;
      if (rd_low) rd_clk_edges++;
      #(DRIVE_NS);
      release_resets();
      apply_records(cycle + 1);
      drive_inputs();
      #(clk_period_ns - DRIVE_NS - SAMPLE_NS);
      check_clk_outputs(cycle + 1);
    end
  end

  task automatic check_clk_outputs(input int edge_index);
    command_t head;
    if (!reset_seen || garbage_ready) return;

    // Ports behind rst_n stay closed
    if (!rst_n && cmd_ready) fail("cmd_ready high while rst_n is asserted");
    if (!rst_n && tdc_gate != 0) fail("tdc_gate high while rst_n is asserted");

    // cmd_ready after the release of rst_n
    if (rst_n && rst_release_edge >= 0) begin
      if (cmd_ready && edge_index < rst_release_edge + READY_EDGE)
        fail($sformatf("cmd_ready high at edge %0d, rst_n first sampled high at edge %0d",
                       edge_index, rst_release_edge));
      if (!cmd_ready && edge_index == rst_release_edge + READY_EDGE)
        fail($sformatf("cmd_ready low at edge %0d, rst_n first sampled high at edge %0d",
                       edge_index, rst_release_edge));
    end

    // Window gates
    if (gate_check && rst_n && tdc_gate !== expect_gate)
      fail($sformatf("tdc_gate %h, expected %h", tdc_gate, expect_gate));
    if (gate_check && tdc_gate_start !== expect_gate_start)
      fail($sformatf("tdc_gate_start %0d, expected %0d", tdc_gate_start, expect_gate_start));

    // Command handshake at this edge
    if (cmd_valid && cmd_ready && command_queue.size() > 0) begin
      head = command_queue.pop_front();
      if (trace) $display("trace %0d command %h%s", edge_index, head.data, head.last ? " last" : "");
      if (head.check[0]) begin
        if (edge_index > int'(head.latest))
          fail($sformatf("command %0d (%h) accepted at %0d, due by %0d", command_count,
                         head.data, edge_index, head.latest));
        if (head.check[1] && edge_index < int'(head.earliest))
          fail($sformatf("command %0d (%h) accepted at %0d while its reply slot is held until %0d",
                         command_count, head.data, edge_index, head.earliest));
      end
      if (head.last) command_count++;
    end
    if (command_queue.size() > 0 && command_queue[0].check[0]
        && edge_index == int'(command_queue[0].latest) + 1)
      fail($sformatf("command word %h not accepted by %0d", command_queue[0].data,
                     command_queue[0].latest));
  endtask

  // -------------------------------------------------------------------------
  // Result consumer
  // -------------------------------------------------------------------------

  // Each packet is collected up to res_last and then matched against the
  // expected packets, optional ones first, up to the next one that must come.

  localparam int BUFFER_DEPTH = 1024;

  int expect_packet = 0;
  bit in_packet = 1'b0;
  bit skipping = 1'b0;
  int consumer_words = 0;
  int packets_seen = 0;
  logic [31:0] buffer [BUFFER_DEPTH];
  int buffer_count = 0;
  bit prev_valid = 1'b0;
  bit prev_taken = 1'b0;
  logic [31:0] prev_data;
  logic prev_last;
  bit rd_reset_since = 1'b0;
  bit taken_before_edge = 1'b0;

  function automatic logic [31:0] expect_word(input int packet, input int position);
    return expect_mem[packet_start[packet] + position][31:0];
  endfunction

  function automatic logic [31:0] expect_mask(input int packet, input int position);
    return expect_mem[packet_start[packet] + position][63:32];
  endfunction

  function automatic bit word_matches(input int packet, input int position);
    logic [31:0] mask;
    mask = expect_mask(packet, position);
    return (buffer[position] & mask) == (expect_word(packet, position) & mask);
  endfunction

  // Complete, cut by rst_n or lost at rd_rst_n
  function automatic bit packet_matches(input int packet, input bit lost);
    int length;
    bit cut;
    length = packet_length[packet];
    cut = buffer_count > 1 && buffer[buffer_count - 1] == ABORT_WORD;
    if (lost) begin
      if (!packet_flags[packet][3] || buffer_count > length) return 1'b0;
      for (int position = 0; position < buffer_count; position++)
        if (!word_matches(packet, position)) return 1'b0;
      return 1'b1;
    end
    if (buffer_count == length) begin
      for (int position = 0; position < buffer_count; position++)
        if (!word_matches(packet, position)) return cut && packet_flags[packet][2]
                                                    && position == buffer_count - 1;
      return 1'b1;
    end
    if (!cut || !packet_flags[packet][2] || buffer_count > length) return 1'b0;
    for (int position = 0; position < buffer_count - 1; position++)
      if (!word_matches(packet, position)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_mismatch(input int packet);
    int length;
    length = packet_length[packet];
    for (int position = 0; position < buffer_count && position < length; position++) begin
      if (!word_matches(packet, position)) begin
        fail($sformatf("packet %0d (%h) word %0d is %h, expected %h", packet,
                       expect_word(packet, 0), position, buffer[position],
                       expect_word(packet, position)));
        return;
      end
    end
    fail($sformatf("packet %0d (%h) has %0d words, expected %0d%s", packet,
                   expect_word(packet, 0), buffer_count, length,
                   packet_flags[packet][2] ? " or a cut" : ""));
  endtask

  task automatic match_packet(input bit lost);
    int first;
    first = expect_packet;
    for (int packet = first; packet < packet_count; packet++) begin
      if (packet_matches(packet, lost)) begin
        if (workload && expect_word(packet, 0) >> 28 == 1 && !lost)
          for (int position = 2; position < 514 && position < buffer_count; position++)
            if (buffer[position][3]) verified_increments += longint'(buffer[position][19:4]);
        expect_packet = packet + 1;
        return;
      end
      if (!packet_flags[packet][1]) begin
        if (lost)
          fail($sformatf("packet %h cut by rd_rst_n after %0d words, not allowed for packet %0d",
                         buffer[0], buffer_count, packet));
        else
          report_mismatch(packet);
        if (buffer[0] == expect_word(packet, 0)) expect_packet = packet + 1;
        return;
      end
    end
    fail($sformatf("unexpected packet %h of %0d words", buffer[0], buffer_count));
  endtask

  // First expected packet that must come
  function automatic int strict_packet();
    for (int packet = expect_packet; packet < packet_count; packet++)
      if (!packet_flags[packet][1]) return packet;
    return -1;
  endfunction

  // The word offered when rst_n falls is taken as usual and is not one of
  // the allowance. A word passed to take_word just before the rd_clk edge
  // that takes it is already counted.
  task automatic consumer_reset_rst();
    cut_open = rd_rst_n && !rd_low;
    cut_offered = res_valid && !taken_before_edge;
    cut_words = 0;
    cut_cycle = cycle;
  endtask

  // With no packet open and no offered word left, nothing more can be cut
  task automatic consumer_release_rst();
    if (cut_open && !in_packet && !(cut_offered && cut_words == 0)) cut_open = 1'b0;
  endtask

  task automatic count_cut_word(input logic [31:0] word, input logic last);
    int further;
    string packet;
    if (last && word == ABORT_WORD) begin
      packet = in_packet ? $sformatf("packet %h", buffer[0]) : "no open packet";
      $display("hpu_tb: rst_n at cycle %0d cut %s, offered word %0d, further words %0d",
               cut_cycle, packet, cut_offered, cut_words - int'(cut_offered));
      cut_open = 1'b0;
      return;
    end
    cut_words++;
    further = cut_words - int'(cut_offered);
    if (further == CUT_ALLOWANCE + 1)
      fail($sformatf("%0d words after rst_n at cycle %0d besides the offered one, %h the last",
                     further, cut_cycle, word));
    if (last && rst_n) cut_open = 1'b0;
  endtask

  // Every other register is at most 16 bits wide, so the ID value in its
  // reply is a fault. WORDS counts the header and the words after it that
  // are not the status word.
  task automatic check_id_reply(input int words);
    if (!id_given || words < 2 || buffer[0][31:28] != 4'd2) return;
    if (buffer[0][7:0] == REPLY_ID[7:0]) begin
      id_checked++;
      if (buffer[1] !== id_value)
        fail($sformatf("ID reads %h, the level's ID is %h", buffer[1], id_value));
    end else if (buffer[1] == id_value) begin
      fail($sformatf("reply of register %h carries the ID value %h", buffer[0][7:0], buffer[1]));
    end
  endtask

  task automatic consumer_reset_rd();
    rd_reset_since = 1'b1;
    if (in_packet && !skipping) check_id_reply(buffer_count);
    if (in_packet && !skipping) match_packet(1'b1);
    in_packet = 1'b0;
    skipping = 1'b0;
    consumer_words = 0;
    cut_open = 1'b0;
  endtask

  task automatic take_word(input logic [31:0] word, input logic last);
    int strict;
    last_word_cycle = cycle;
    if (trace && (!in_packet || last))
      $display("trace %0d rd %0d word %h%s", cycle, rd_cycle, word, last ? " last" : "");

    // Status words alone carry res_last
    if (last && word != STATUS_WORD && word != ABORT_WORD)
      fail($sformatf("res_last on %h, not a status word", word));
    if (skipping) begin
      skipping = !last;
      in_packet = !last;
      consumer_words = last ? 0 : consumer_words + 1;
      return;
    end

    if (!in_packet) begin
      in_packet = 1'b1;
      buffer_count = 0;
      consumer_words = 0;
      packets_seen++;
      if (stall_armed && word[31:28] == stall_type) begin
        stall_bound = 1'b1;
        stall_armed = 1'b0;
      end
      if (!(word[31:28] inside {4'd1, 4'd2, 4'd3}) && !(last && word == ABORT_WORD)) begin
        fail($sformatf("packet starts with %h, not a header", word));
        skipping = !last;
        in_packet = !last;
        consumer_words = 1;
        return;
      end
    end else begin
      // A header where the status word is due ends the packet there
      strict = strict_packet();
      if (strict >= 0 && buffer_count < packet_length[strict] && buffer[0] == expect_word(strict, 0)
          && expect_word(strict, buffer_count) inside {STATUS_WORD, ABORT_WORD}
          && word[31:28] inside {4'd1, 4'd2, 4'd3}) begin
        fail($sformatf("packet %0d (%h) ends without its status word %h, next header %h",
                       strict, buffer[0], expect_word(strict, buffer_count), word));
        expect_packet = strict + 1;
        in_packet = 1'b0;
        take_word(word, last);
        return;
      end
    end

    if (buffer_count < BUFFER_DEPTH) buffer[buffer_count] = word;
    buffer_count++;
    consumer_words++;
    if (last) begin
      in_packet = 1'b0;
      consumer_words = 0;
      if (buffer_count > BUFFER_DEPTH) fail($sformatf("packet %h too long", buffer[0]));
      else begin
        check_id_reply(buffer_count - 1);
        match_packet(1'b0);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // rd_clk domain
  // -------------------------------------------------------------------------

  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
    return value[0] ? ((value >> 1) ^ 16'hB400) : (value >> 1);
  endfunction

  initial begin
    bit ready;
    forever begin
      @(posedge rd_clk);
      taken_before_edge = 1'b0;
      rd_cycle++;
      if (rst_low) rst_rd_edges++;
      if (rd_low) rd_rd_edges++;
      #(DRIVE_NS);

      // res_ready for the next edge
      if (ready_mode == 2) lfsr = lfsr_step(lfsr);
      ready = (ready_mode == 0) || (ready_mode == 2 && lfsr[1:0] != 0);
      if (stall_bound) begin
        if (cycle >= stall_until || !in_packet || consumer_words > stall_word)
          stall_bound = 1'b0;
        else if (consumer_words == stall_word)
          ready = 1'b0;
      end
      res_ready = garbage_ready ? 1'($urandom) : ready;

      #(rd_period_ns - DRIVE_NS - SAMPLE_NS);
      check_rd_outputs();
    end
  end

  task automatic check_rd_outputs();
    if (!reset_seen || garbage_ready) begin
      prev_valid = 1'b0;
      return;
    end
    if (!rd_rst_n && res_valid) fail("res_valid high while rd_rst_n is asserted");
    if (rd_rst_n && rd_release_edge >= 0 && res_valid
        && rd_cycle + 1 < rd_release_edge + VALID_EDGE)
      fail($sformatf("res_valid high at rd_clk edge %0d, rd_rst_n first sampled high at edge %0d",
                     rd_cycle + 1, rd_release_edge));

    // An offered word stays until it is taken
    if (prev_valid && !prev_taken && !rd_reset_since && rd_rst_n) begin
      if (!res_valid) fail("res_valid withdrawn before its word was taken");
      else if (res_data != prev_data || res_last != prev_last)
        fail($sformatf("offered word changed from %h to %h before it was taken", prev_data,
                       res_data));
    end
    rd_reset_since = 1'b0;
    prev_valid = res_valid && rd_rst_n;
    prev_taken = res_valid && res_ready && rd_rst_n;
    taken_before_edge = prev_taken;
    prev_data = res_data;
    prev_last = res_last;
    if (res_valid && res_ready && rd_rst_n) begin
      if (cut_open) count_cut_word(res_data, res_last);
      take_word(res_data, res_last);
    end
  endtask

  // -------------------------------------------------------------------------
  // End of run and watchdog
  // -------------------------------------------------------------------------

  function automatic bit expectations_met();
    if (in_packet || skipping) return 1'b0;
    for (int packet = expect_packet; packet < packet_count; packet++)
      if (!packet_flags[packet][1]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int settled_at;
    settled_at = -1;
    forever begin
      @(posedge clk);
      if (cycle >= end_cycle && end_cycle >= 0 && stim_index >= stim_count
          && command_queue.size() == 0 && expectations_met()) begin
        if (settled_at < 0) settled_at = cycle;
        if (cycle - settled_at >= quiet_cycles && cycle - last_word_cycle >= quiet_cycles) break;
      end else begin
        settled_at = -1;
      end
      if (cycle >= timeout_cycle) begin
        if (command_queue.size() > 0)
          fail($sformatf("watchdog: command word %h never accepted", command_queue[0].data));
        if (expect_packet < packet_count)
          fail($sformatf("watchdog: expected packet %0d (%h) of %0d not received", expect_packet,
                         expect_word(expect_packet, 0), packet_count));
        fail("watchdog: run did not finish");
        $fatal(1, "watchdog");
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (workload)
      $display("FIGURE increments_per_cycle %.3f", real'(verified_increments) / real'(event_cycles));
    if (id_given) begin
      if (id_checked == 0 || id_checked < id_required)
        fail($sformatf("%0d replies of ID checked against +id, %0d expected", id_checked,
                       id_required));
      $display("hpu_tb: %0d replies of ID read %h", id_checked, id_value);
    end
    $display("hpu_tb: %0d packets checked, %0d errors", packets_seen, errors);
    if (errors != 0) $fatal(1, "BENCH FAIL %s", test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
