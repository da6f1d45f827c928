// ---------------------------------------------------------------------------
// hpu_lane_tb.sv  Lane and bank pair testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
`default_nettype none

module hpu_lane_tb;

  localparam int  GROUP        = 1;
  localparam real PERIOD_NS    = 8.333;
  localparam int  LATENCY      = 5;
  localparam int  DROP_PULSE   = 3;
  localparam int  LATE_LIMIT   = 8;
  localparam int  WORDS        = 512;
  localparam int  HISTORY      = 8;
  localparam int  MAX_REPORTS  = 20;
  localparam int  COUNT_MAX    = 65535;
  localparam real WATCHDOG_NS  = 5.0e6;

  localparam int  SCAN_IDLE    = 0;
  localparam int  SCAN_CLEAR   = 1;
  localparam int  SCAN_READ    = 2;
  localparam int  SCAN_BANK    = 3;

  localparam int  WRONG_ZONE   = 0;
  localparam int  OUTSIDE      = 1;
  localparam int  OVERRUN      = 2;

  // ===========================================================================
  // Clock, reset and stimulus
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic        tdc_valid      = 1'b0;
  logic [6:0]  tdc_zone       = '0;
  logic [11:0] tdc_time       = '0;
  logic        seg_open       = 1'b0;
  logic        seg_overrun    = 1'b0;
  logic        seg_bank       = 1'b0;
  logic [11:0] seg_offset     = '0;
  logic [3:0]  group_enable   = 4'hF;

  logic [1:0]       scan_a_en = '0;
  logic [1:0][8:0]  scan_a_addr = '0;
  logic [1:0]       scan_b_en = '0;
  logic [1:0][8:0]  scan_b_addr = '0;

  wire              tdc_gate;
  wire              wrong_zone_drop;
  wire              outside_drop;
  wire              overrun_drop;
  wire [1:0]        lane_a_en;
  wire [8:0]        lane_a_addr;
  wire [1:0]        lane_b_en;
  wire [8:0]        lane_b_addr;
  wire [31:0]       lane_b_data;
  wire [1:0][31:0]  bank_read_data;

  // ===========================================================================
  // Lane and its bank pair
  // ===========================================================================

  hpu_lane #(
    .GROUP(GROUP)
  ) u_lane (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .tdc_valid           (tdc_valid),
    .tdc_zone            (tdc_zone),
    .tdc_time            (tdc_time),
    .tdc_gate            (tdc_gate),
    .seg_open            (seg_open),
    .seg_overrun         (seg_overrun),
    .seg_bank            (seg_bank),
    .seg_offset          (seg_offset),
    .group_enable        (group_enable),
    .wrong_zone_drop     (wrong_zone_drop),
    .outside_drop        (outside_drop),
    .overrun_drop        (overrun_drop),
    .lane_a_en           (lane_a_en),
    .lane_a_addr         (lane_a_addr),
    .lane_b_en           (lane_b_en),
    .lane_b_addr         (lane_b_addr),
    .lane_b_data         (lane_b_data),
    .bank0_read_data     (bank_read_data[0]),
    .bank1_read_data     (bank_read_data[1])
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    hpu_bank u_bank (
      .clk         (clk),
      .rst_sync_n  (rst_sync_n),
      .lane_a_en   (lane_a_en[bank]),
      .lane_a_addr (lane_a_addr),
      .lane_b_en   (lane_b_en[bank]),
      .lane_b_addr (lane_b_addr),
      .lane_b_data (lane_b_data),
      .scan_a_en   (scan_a_en[bank]),
      .scan_a_addr (scan_a_addr[bank]),
      .scan_b_en   (scan_b_en[bank]),
      .scan_b_addr (scan_b_addr[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  // ===========================================================================
  // Reference model and checks at the bank pins
  // ===========================================================================

  typedef struct packed {
    logic        valid;
    logic [6:0]  zone;
    logic [11:0] time_bins;
    logic [31:0] sampled;
  } port_event_t;

  typedef struct packed {
    logic       counted;
    logic       bank;
    logic [8:0] word;
    logic       half;
  } slot_t;

  typedef struct packed {
    logic        bank;
    logic [8:0]  word;
    logic [31:0] data;
    logic [31:0] sampled;
  } write_t;

  typedef struct packed {
    logic [2:0]  causes;
    logic [31:0] due;
    logic [31:0] sampled;
  } pulse_t;

  int unsigned edge_number  = 0;
  int          error_count  = 0;
  logic        reset_before = 1'b1;
  logic        gate_before  = 1'b0;
  logic        bank_before  = 1'b0;
  int unsigned release_edge = 0;

  port_event_t port_stage;
  port_event_t transport_stage;
  slot_t       recent [1:HISTORY];
  write_t      expected_writes [$];
  pulse_t      expected_pulses [$];
  logic [31:0] shadow [2][WORDS];
  logic        shadow_unsettled = 1'b1;

  // drop reference and pulse counts since reset
  int drop_expected [3];
  int pulse_count [3];

  // requests from the stimulus
  logic check_request    = 1'b0;
  int   scan_request     = SCAN_IDLE;
  logic scan_on_swap     = 1'b0;

  // scanner model
  int   scan_mode        = SCAN_IDLE;
  int   scan_target      = 0;
  int   scan_first       = 0;
  logic scan_busy        = 1'b0;
  logic [1:0]      read_issued  [2] = '{2'b00, 2'b00};
  logic [1:0][8:0] read_word    [2];
  logic [1:0][31:0] read_expect [2];

  // statistics
  int counted_events       = 0;
  int written_events       = 0;
  int worst_latency        = 0;
  int collisions_guarded   = 0;
  int cross_bank_in_flight = 0;
  int saturated_increments = 0;
  int first_cycle_events   = 0;
  int scan_words_compared  = 0;
  int scan_passes          = 0;
  int drops_seen [3];
  int pulses_seen [3];
  int reason_sets [8];
  int distance_hits [1:HISTORY][2];

  function automatic void report(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR edge %0d: %s", edge_number, message);
  endfunction

  // expected write of port B
  function automatic void check_write(input logic bank);
    write_t expected;
    int     latency;
    if (expected_writes.size() == 0) begin
      report($sformatf("bank %0d word %0d written with no counted event in flight", bank, lane_b_addr));
      return;
    end
    expected = expected_writes.pop_front();
    latency  = int'(edge_number - expected.sampled);
    written_events++;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency != LATENCY)
      report($sformatf("event sampled at edge %0d written after %0d cycles", expected.sampled, latency));
    if (bank != expected.bank || lane_b_addr != expected.word || lane_b_data != expected.data)
      report($sformatf("event sampled at edge %0d wrote bank %0d word %0d data %08h, expected bank %0d word %0d data %08h",
                       expected.sampled, bank, lane_b_addr, lane_b_data,
                       expected.bank, expected.word, expected.data));
  endfunction

  // counted event
  function automatic void count_event(input slot_t slot, input logic [31:0] sampled);
    logic        guarded;
    logic [31:0] word_value;
    logic [15:0] half_value;
    write_t      write;

    // port A read, or the guard against the write landing at this edge
    guarded = recent[3].counted && recent[3].bank == slot.bank && recent[3].word == slot.word;
    if (guarded) begin
      collisions_guarded++;
      if (lane_a_en[slot.bank])
        report($sformatf("bank %0d word %0d read through port A while the event three back writes it",
                         slot.bank, slot.word));
    end else if (!lane_a_en[slot.bank] || lane_a_addr != slot.word) begin
      report($sformatf("no port A read of bank %0d word %0d for the event sampled at edge %0d",
                       slot.bank, slot.word, sampled));
    end

    // distance to earlier hits on the same word
    for (int back = 1; back <= HISTORY; back++) begin
      if (recent[back].counted && recent[back].word == slot.word) begin
        if (recent[back].bank == slot.bank)
          distance_hits[back][recent[back].half != slot.half]++;
        else if (back <= 4)
          cross_bank_in_flight++;
      end
    end

    // saturating increment of the shadow
    word_value = shadow[slot.bank][slot.word];
    half_value = slot.half ? word_value[31:16] : word_value[15:0];
    if (half_value == 16'(COUNT_MAX))
      saturated_increments++;
    else
      half_value = half_value + 16'd1;
    if (slot.half)
      word_value[31:16] = half_value;
    else
      word_value[15:0] = half_value;
    shadow[slot.bank][slot.word] = word_value;

    write.bank    = slot.bank;
    write.word    = slot.word;
    write.data    = word_value;
    write.sampled = sampled;
    expected_writes.push_back(write);
    counted_events++;
    if (sampled == release_edge)
      first_cycle_events++;
  endfunction

  function automatic string cause_name(input int cause);
    case (cause)
      WRONG_ZONE: return "wrong zone";
      OUTSIDE:    return "outside";
      default:    return "overrun";
    endcase
  endfunction

  // dropped event, one pulse for the first reason of overrun, wrong zone, outside
  function automatic void count_drop(input logic [2:0] reasons, input logic [31:0] sampled);
    int     cause;
    pulse_t pulse;
    cause = reasons[OVERRUN] ? OVERRUN : reasons[WRONG_ZONE] ? WRONG_ZONE : OUTSIDE;
    drop_expected[cause]++;
    reason_sets[reasons]++;
    if ($countones(reasons) == 1)
      drops_seen[cause]++;

    pulse.causes        = '0;
    pulse.causes[cause] = 1'b1;
    pulse.due           = sampled + DROP_PULSE;
    pulse.sampled       = sampled;
    expected_pulses.push_back(pulse);
  endfunction

  function automatic void clear_drop_reference();
    for (int i = 0; i < 3; i++) begin
      drop_expected[i] = 0;
      pulse_count[i]   = 0;
    end
  endfunction

  // pulse counts against the reference
  function automatic void check_drop_counts_now();
    for (int i = 0; i < 3; i++)
      if (pulse_count[i] != drop_expected[i])
        report($sformatf("%0d %s pulses since reset, expected %0d", pulse_count[i], cause_name(i),
                         drop_expected[i]));
  endfunction

  // event in the transport register, judged with this cycle's segment state
  function automatic void evaluate(input port_event_t entry);
    slot_t       slot;
    logic [12:0] difference;
    logic [2:0]  reasons;
    slot = '0;
    if (entry.valid && seg_open && group_enable[GROUP]) begin
      difference          = {1'b0, entry.time_bins} - {1'b0, seg_offset};
      reasons[WRONG_ZONE] = entry.zone[6:5] != 2'(GROUP);
      reasons[OUTSIDE]    = difference[12] || difference > 13'd31;
      reasons[OVERRUN]    = seg_overrun;
      if (reasons == 3'b000) begin
        slot.counted = 1'b1;
        slot.bank    = seg_bank;
        slot.word    = {entry.zone[4:0], difference[4:1]};
        slot.half    = difference[0];
        count_event(slot, entry.sampled);
      end else begin
        count_drop(reasons, entry.sampled);
      end
    end
    for (int back = HISTORY; back > 1; back--)
      recent[back] = recent[back - 1];
    recent[1] = slot;
  endfunction

  always @(posedge clk) begin : monitor
    logic reset_now;
    logic checking;
    logic a_active;
    logic b_active;
    logic [8:0] a_word;
    logic [8:0] b_word;
    logic [2:0] pulses;
    pulse_t     due_pulse;
    int   step;

    edge_number++;
    reset_now = !rst_sync_n;
    checking  = edge_number > 2;

    // window gate, registered one edge earlier and forced low in reset
    if (checking && tdc_gate != (!reset_now && gate_before))
      report($sformatf("tdc_gate is %0b, expected %0b", tdc_gate, !reset_now && gate_before));
    gate_before = !reset_now && seg_open && !seg_overrun && group_enable[GROUP];

    // nothing moves while reset is held
    pulses = {overrun_drop, outside_drop, wrong_zone_drop};
    if (checking && reset_before) begin
      if (lane_a_en != 2'b00 || lane_b_en != 2'b00)
        report("bank request while the lane is held in reset");
      if (pulses != 3'b000)
        report("drop pulse while the lane is held in reset");
    end

    // drop pulses, registered at edge 2 and so seen here at edge 3
    if (checking && !reset_before) begin
      due_pulse = '0;
      if (expected_pulses.size() != 0 && expected_pulses[0].due == edge_number)
        due_pulse = expected_pulses.pop_front();
      if (pulses != due_pulse.causes) begin
        if (due_pulse.causes != 3'b000)
          report($sformatf("event sampled at edge %0d dropped as %s, pulses wrong zone %0b outside %0b overrun %0b",
                           due_pulse.sampled, cause_name($clog2(due_pulse.causes)),
                           pulses[WRONG_ZONE], pulses[OUTSIDE], pulses[OVERRUN]));
        else
          report($sformatf("pulses wrong zone %0b outside %0b overrun %0b with no dropped event due",
                           pulses[WRONG_ZONE], pulses[OUTSIDE], pulses[OVERRUN]));
      end
      for (int i = 0; i < 3; i++) begin
        pulse_count[i] += int'(pulses[i]);
        pulses_seen[i] += int'(pulses[i]);
      end
    end

    // port B writes and port A reads of the lane
    if (checking && !reset_before) begin
      if (lane_b_en == 2'b11)
        report("both banks written through port B at one edge");
      else if (lane_b_en != 2'b00)
        check_write(lane_b_en[1]);
      else if (expected_writes.size() != 0 && edge_number > expected_writes[0].sampled + LATE_LIMIT) begin
        report($sformatf("event sampled at edge %0d never written", expected_writes[0].sampled));
        void'(expected_writes.pop_front());
      end
      if (lane_a_en == 2'b11)
        report("both banks read through port A at one edge");
      if (lane_a_en[!seg_bank])
        report($sformatf("port A read of bank %0d, which is not being filled", !seg_bank));
    end

    // one requester per port, and never one word on both ports
    for (int bank = 0; bank < 2; bank++) begin
      if (lane_a_en[bank] && scan_a_en[bank])
        report($sformatf("bank %0d port A requested by lane and scanner", bank));
      if (lane_b_en[bank] && scan_b_en[bank])
        report($sformatf("bank %0d port B requested by lane and scanner", bank));
      a_active = lane_a_en[bank] || scan_a_en[bank];
      a_word   = lane_a_en[bank] ? lane_a_addr : scan_a_addr[bank];
      b_active = lane_b_en[bank] || scan_b_en[bank];
      b_word   = lane_b_en[bank] ? lane_b_addr : scan_b_addr[bank];
      if (checking && a_active && b_active && a_word == b_word)
        report($sformatf("bank %0d port A and port B on word %0d at one edge", bank, a_word));
    end

    // scanner reads, compared when the wrapper presents them
    for (int bank = 0; bank < 2; bank++) begin
      if (read_issued[1][bank]) begin
        scan_words_compared++;
        if (bank_read_data[bank] != read_expect[1][bank])
          report($sformatf("bank %0d word %0d reads %08h, expected %08h", bank,
                           read_word[1][bank], bank_read_data[bank], read_expect[1][bank]));
      end
      read_issued[1][bank] = read_issued[0][bank];
      read_word[1][bank]   = read_word[0][bank];
      read_expect[1][bank] = read_expect[0][bank];
      read_issued[0][bank] = scan_a_en[bank];
      read_word[0][bank]   = scan_a_addr[bank];
      read_expect[0][bank] = shadow[bank][scan_a_addr[bank]];
      if (scan_a_en[bank] && shadow_unsettled)
        report("bank read back before a clearing pass after reset");
    end

    // scanner clears
    for (int bank = 0; bank < 2; bank++)
      if (scan_b_en[bank])
        shadow[bank][scan_b_addr[bank]] = 32'd0;

    // checkpoints
    if (check_request)
      check_drop_counts_now();

    // pipeline of the reference
    if (reset_now) begin
      port_stage      = '0;
      transport_stage = '0;
      for (int back = 1; back <= HISTORY; back++)
        recent[back] = '0;
      clear_drop_reference();
      expected_pulses.delete();
      if (!reset_before) begin
        // Writes still in flight may or may not land, so the banks are
        // unsettled until the next clearing pass.
        if (expected_writes.size() != 0)
          shadow_unsettled = 1'b1;
        expected_writes.delete();
      end
    end else begin
      if (reset_before)
        release_edge = edge_number;
      evaluate(transport_stage);
      transport_stage       = port_stage;
      port_stage.valid      = tdc_valid;
      port_stage.zone       = tdc_zone;
      port_stage.time_bins  = tdc_time;
      port_stage.sampled    = edge_number;
    end
    reset_before = reset_now;

    // scanner model, requests for the next edge
    if (scan_request != SCAN_IDLE && scan_mode == SCAN_IDLE) begin
      scan_mode  = scan_request;
      scan_first = int'(edge_number) + 1;
    end
    if (scan_on_swap && seg_bank != bank_before) begin
      if (scan_mode != SCAN_IDLE)
        report("bank swap before the previous scan ended");
      // The marker was sampled two edges before the first edge that sees
      // the new bank, and the finished bank is free five edges after it.
      scan_mode   = SCAN_BANK;
      scan_target = int'(bank_before);
      scan_first  = int'(edge_number) + 3;
    end
    bank_before = seg_bank;

    scan_a_en <= 2'b00;
    scan_b_en <= 2'b00;
    step = int'(edge_number) + 1 - scan_first;
    case (scan_mode)
      SCAN_CLEAR: begin
        if (step < WORDS) begin
          scan_b_en   <= 2'b11;
          scan_b_addr <= {9'(step), 9'(step)};
        end else begin
          scan_mode        = SCAN_IDLE;
          shadow_unsettled = 1'b0;
        end
      end
      SCAN_READ: begin
        if (step < WORDS) begin
          scan_a_en   <= 2'b11;
          scan_a_addr <= {9'(step), 9'(step)};
        end else begin
          scan_mode = SCAN_IDLE;
        end
      end
      SCAN_BANK: begin
        if (step >= 0 && step < WORDS) begin
          scan_a_en[scan_target]   <= 1'b1;
          scan_a_addr[scan_target] <= 9'(step);
        end
        if (step >= 1 && step <= WORDS) begin
          scan_b_en[scan_target]   <= 1'b1;
          scan_b_addr[scan_target] <= 9'(step - 1);
        end
        if (step > WORDS) begin
          scan_mode = SCAN_IDLE;
          scan_passes++;
        end
      end
      default: ;
    endcase
    scan_busy <= scan_mode != SCAN_IDLE;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  logic [31:0] random_state = 32'h1;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic logic [6:0] own_zone(input int zone_local);
    return {2'(GROUP), 5'(zone_local)};
  endfunction

  function automatic logic [6:0] other_zone(input int zone_local);
    return {2'(GROUP + 1 + random_below(3)), 5'(zone_local)};
  endfunction

  // The stimulus changes on the falling edge, because Verilator runs an
  // initial block's nonblocking assignments as blocking ones.
  task automatic send(input logic [6:0] zone, input logic [11:0] time_bins);
    tdc_valid = 1'b1;
    tdc_zone  = zone;
    tdc_time  = time_bins;
    @(negedge clk);
  endtask

  task automatic send_bin(input int zone_local, input int bin);
    send(own_zone(zone_local), seg_offset + 12'(bin));
  endtask

  task automatic idle(input int cycles);
    tdc_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic swap_banks();
    seg_bank = !seg_bank;
  endtask

  task automatic check_drop_counts();
    idle(10);
    check_request = 1'b1;
    @(negedge clk);
    check_request = 1'b0;
    @(negedge clk);
  endtask

  task automatic run_scan(input int mode);
    tdc_valid    = 1'b0;
    scan_request = mode;
    @(negedge clk);
    scan_request = SCAN_IDLE;
    @(negedge clk);
    while (scan_busy)
      @(negedge clk);
    idle(4);
  endtask

  task automatic open_segment(input logic [11:0] offset);
    seg_open     = 1'b1;
    seg_overrun  = 1'b0;
    seg_offset   = offset;
    group_enable = 4'hF;
    idle(1);
  endtask

  // events outside the segment, in a foreign zone, or both
  task automatic send_drop(input int zone_local, input int bin, input int kind);
    logic [6:0]  zone;
    logic [11:0] time_bins;
    zone      = own_zone(zone_local);
    time_bins = seg_offset + 12'(bin);
    if (kind == 0 || kind == 2)
      zone = other_zone(zone_local);
    if (kind == 1 || kind == 2)
      time_bins = random_below(2) == 0 ? seg_offset + 12'(32 + bin) : seg_offset - 12'(1 + random_below(8));
    send(zone, time_bins);
  endtask

  // random traffic on a few words, with drops
  task automatic random_cycle(input int valid_percent, input int drop_percent);
    int zone_local;
    int bin;
    zone_local = random_below(4);
    zone_local = zone_local == 3 ? 31 : zone_local;
    bin        = random_below(6);
    bin        = bin >= 4 ? 26 + bin : bin;
    if (random_below(100) >= valid_percent)
      idle(1);
    else if (random_below(100) < drop_percent)
      send_drop(zone_local, bin, random_below(3));
    else
      send_bin(zone_local, bin);
  endtask

  // first and last words of a bank just before a marker
  task automatic send_before_marker();
    for (int i = 0; i < 6; i++)
      send_bin(i % 2 == 0 ? 0 : 31, i % 2 == 0 ? i / 2 : 31 - i / 2);
  endtask

  initial begin : stimulus
    int seed;
    int zone_local;
    int bin;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;
    @(negedge clk);

    // ------------------------------------------------------------------------
    // Reset and clearing pass, with events ignored
    // ------------------------------------------------------------------------
    repeat (8) send_bin(random_below(32), random_below(32));
    rst_sync_n = 1'b1;
    scan_request = SCAN_CLEAR;
    @(negedge clk);
    scan_request = SCAN_IDLE;
    for (int cycle = 0; cycle < WORDS + 4; cycle++) begin
      if (cycle == WORDS / 2) begin
        seg_open     = 1'b1;
        group_enable = ~(4'b1 << GROUP);
      end
      seg_overrun = random_below(4) == 0;
      send_bin(random_below(32), random_below(32));
    end
    while (scan_busy)
      @(negedge clk);
    check_drop_counts();

    // ------------------------------------------------------------------------
    // Bypass distances, same half and other half, idle and busy gaps
    // ------------------------------------------------------------------------
    open_segment(12'd200);
    for (int bank = 0; bank < 2; bank++) begin
      for (int distance = 1; distance <= HISTORY; distance++) begin
        for (int other_half = 0; other_half < 2; other_half++) begin
          for (int busy = 0; busy < 2; busy++) begin
            zone_local = 2 + distance;
            bin        = 2 * other_half + 4;
            send_bin(zone_local, bin);
            for (int gap = 1; gap < distance; gap++) begin
              if (busy != 0)
                send_bin(zone_local + gap % 3 + 1, bin);
              else
                idle(1);
            end
            send_bin(zone_local, bin + other_half);
            idle(6);
          end
        end
      end
      swap_banks();
      idle(1);
    end

    // ------------------------------------------------------------------------
    // Same bin every cycle, both halves, and fixed rotations
    // ------------------------------------------------------------------------
    repeat (40) send_bin(12, 9);
    for (int i = 0; i < 40; i++)
      send_bin(12, 8 + i % 2);
    for (int period = 2; period <= 6; period++) begin
      for (int i = 0; i < 36; i++)
        send_bin(13 + i % period, i % 2);
      idle(6);
    end
    for (int i = 0; i < 200; i++)
      send_bin(14, random_below(4));
    idle(6);

    // ------------------------------------------------------------------------
    // Bank swaps with writes in flight
    // ------------------------------------------------------------------------
    for (int interval = 1; interval <= 6; interval++) begin
      for (int i = 0; i < 36; i++) begin
        if (i % interval == 0)
          swap_banks();
        send_bin(15, 3);
      end
      for (int i = 0; i < 36; i++) begin
        if (i % interval == 0)
          swap_banks();
        send_bin(16 + i % 3, i % 2);
      end
      idle(6);
    end

    // ------------------------------------------------------------------------
    // Drops between hits on one word, and segment boundaries
    // ------------------------------------------------------------------------
    for (int kind = 0; kind < 3; kind++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        send_bin(20, 6);
        for (int gap = 1; gap < distance; gap++)
          send_drop(20, 6, kind);
        send_bin(20, 6);
        send_drop(20, 7, kind);
        send_bin(20, 7);
        idle(2);
      end
    end
    seg_offset = 12'd4064;
    idle(1);
    send(own_zone(21), 12'd4064);
    send(own_zone(21), 12'd4095);
    send(own_zone(21), 12'd4063);
    send(own_zone(21), 12'd0);
    send(own_zone(21), 12'd31);
    seg_offset = 12'd4090;
    idle(1);
    send(own_zone(21), 12'd5);
    send(own_zone(21), 12'd4095);
    seg_offset = 12'd0;
    idle(1);
    send(own_zone(22), 12'd0);
    send(own_zone(22), 12'd31);
    send(own_zone(22), 12'd32);
    send(own_zone(22), 12'd4095);
    seg_offset = 12'd100;
    idle(1);
    send(own_zone(22), 12'd99);
    send(own_zone(22), 12'd100);
    send(own_zone(22), 12'd131);
    send(own_zone(22), 12'd132);
    for (int other = 0; other < 4; other++)
      send({2'(other), 5'd23}, 12'd110);
    check_drop_counts();

    // overrun, closed subframe and disabled group around counted hits
    seg_overrun = 1'b1;
    send_bin(24, 1);
    send_bin(24, 1);
    seg_overrun = 1'b0;
    send_bin(24, 1);
    seg_open = 1'b0;
    send_bin(24, 1);
    send_bin(24, 1);
    seg_open = 1'b1;
    group_enable = ~(4'b1 << GROUP);
    send_bin(24, 1);
    send_drop(24, 1, 1);
    group_enable = 4'hF;
    send_bin(24, 1);
    idle(4);
    check_drop_counts();

    // ------------------------------------------------------------------------
    // Random traffic with swaps, drops and segment changes
    // ------------------------------------------------------------------------
    for (int cycle = 0; cycle < 6000; cycle++) begin
      if (random_below(100) < 3)
        swap_banks();
      if (random_below(200) == 0)
        seg_offset = 12'(random_below(4064));
      if (random_below(100) == 0)
        seg_overrun = !seg_overrun;
      if (random_below(150) == 0)
        seg_open = !seg_open;
      if (random_below(150) == 0)
        group_enable[GROUP] = !group_enable[GROUP];
      random_cycle(90, 15);
    end
    open_segment(12'd640);
    check_drop_counts();

    // ------------------------------------------------------------------------
    // Subframes with a scan and clear of each finished bank
    // ------------------------------------------------------------------------
    scan_on_swap = 1'b1;
    for (int subframe = 0; subframe < 5; subframe++) begin
      for (int cycle = 0; cycle < 560; cycle++)
        random_cycle(85, 10);
      send_before_marker();
      swap_banks();
      send_bin(0, 0);
      send_bin(0, 1);
      send_bin(31, 31);
    end
    idle(WORDS + 10);
    scan_on_swap = 1'b0;
    check_drop_counts();

    // ------------------------------------------------------------------------
    // Saturation of a bin count
    // ------------------------------------------------------------------------
    for (int i = 0; i < COUNT_MAX + 4000; i++) begin
      if (i % 64 == 5)
        send_bin(25, 11);
      else if (i % 31 == 3)
        send_bin(26, 11);
      else
        send_bin(25, 10);
    end
    idle(6);

    // ------------------------------------------------------------------------
    // Reset in mid-traffic, and an event in the first cycle after it
    // ------------------------------------------------------------------------
    repeat (3) send_bin(28, 12);
    idle(10);
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0)
        send_drop(29, 4, 0);
      else
        send_bin(29, 4 + i % 2);
    end
    #(PERIOD_NS / 3.0);
    if (tdc_gate != 1'b1)
      report("tdc_gate low before the reset test");
    rst_sync_n = 1'b0;
    #(1.0);
    if (tdc_gate != 1'b0)
      report("tdc_gate still high after rst_sync_n fell");
    @(negedge clk);
    for (int i = 0; i < 8; i++)
      send_bin(28, 12);
    rst_sync_n = 1'b1;
    send_bin(28, 12);
    send_bin(28, 12);
    idle(1);
    send_bin(28, 13);
    idle(10);
    check_drop_counts();
    seg_open = 1'b0;
    run_scan(SCAN_CLEAR);

    // ------------------------------------------------------------------------
    // Traffic in both banks, then every word read back
    // ------------------------------------------------------------------------
    open_segment(12'd1000);
    for (int cycle = 0; cycle < 800; cycle++) begin
      if (random_below(100) < 2)
        swap_banks();
      random_cycle(90, 10);
    end
    idle(12);
    check_drop_counts();
    run_scan(SCAN_READ);
    idle(4);

    // ------------------------------------------------------------------------
    // Coverage of the stimulus and result
    // ------------------------------------------------------------------------
    for (int back = 1; back <= HISTORY; back++)
      for (int other_half = 0; other_half < 2; other_half++)
        if (distance_hits[back][other_half] == 0)
          report($sformatf("no hit on the %s half of a word %0d cycles after another",
                           other_half != 0 ? "other" : "same", back));
    if (collisions_guarded == 0)
      report("no event met the write three events back on its word");
    if (cross_bank_in_flight == 0)
      report("no swap with a write of the same word in flight");
    if (saturated_increments == 0)
      report("no count reached saturation");
    if (first_cycle_events == 0)
      report("no event counted in the first cycle after reset");
    if (scan_passes < 5)
      report($sformatf("%0d bank scans, expected 5", scan_passes));
    for (int i = 0; i < 3; i++)
      if (drops_seen[i] == 0)
        report($sformatf("no drop of kind %0d", i));
    for (int reasons = 3; reasons < 8; reasons++)
      if ($countones(3'(reasons)) > 1 && reason_sets[reasons] == 0)
        report($sformatf("no event dropped for reasons %03b", 3'(reasons)));
    if (expected_writes.size() != 0)
      report($sformatf("%0d counted events never written", expected_writes.size()));

    $display("lane bench: %0d events counted, %0d written, %0d collisions guarded, %0d swaps in flight",
             counted_events, written_events, collisions_guarded, cross_bank_in_flight);
    $display("lane bench: %0d saturated increments, %0d words compared in %0d scans and the read-back",
             saturated_increments, scan_words_compared, scan_passes);
    $display("lane bench: drop pulses %0d wrong zone, %0d outside, %0d overrun, %0d events with several reasons",
             pulses_seen[WRONG_ZONE], pulses_seen[OUTSIDE], pulses_seen[OVERRUN],
             reason_sets[3] + reason_sets[5] + reason_sets[6] + reason_sets[7]);
    for (int back = 1; back <= HISTORY; back++)
      $display("lane bench: distance %0d, %0d same half, %0d other half",
               back, distance_hits[back][0], distance_hits[back][1]);
    if (written_events != 0)
      $display("FIGURE event_to_write_cycles %0d", worst_latency);
    if (error_count != 0) begin
      $display("lane bench: %0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired at edge %0d", edge_number);
    $display("BENCH FAIL");
    $fatal(1, "lane bench timed out");
  end

endmodule

`default_nettype wire
