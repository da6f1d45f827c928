// ---------------------------------------------------------------------------
// hpu_lane.v  Histogram increment lane
// ---------------------------------------------------------------------------
`default_nettype none

module hpu_lane #(
  parameter GROUP = 0
) (
  input  wire        clk,
  input  wire        rst_sync_n,          // clk domain reset, synchronized

  // TDC group port
  input  wire        tdc_valid,           // event valid
  input  wire [6:0]  tdc_zone,            // event zone
  input  wire [11:0] tdc_time,            // event timestamp in bins
  output wire        tdc_gate,            // window gate of this group

  // Segment state from sequencer
  input  wire        seg_open,            // subframe open
  input  wire        seg_overrun,         // overrun, drop events
  input  wire        seg_bank,            // bank being filled
  input  wire [11:0] seg_offset,          // first bin of segment
  input  wire [3:0]  group_enable,        // enabled groups

  // Drop pulses to command decoder
  output reg         wrong_zone_drop,     // event of another group's zone
  output reg         outside_drop,        // event outside the segment
  output reg         overrun_drop,        // event dropped in overrun

  // Bank requests, one enable per bank
  output wire [1:0]  lane_a_en,           // port A read enable
  output wire [8:0]  lane_a_addr,         // port A word address
  output wire [1:0]  lane_b_en,           // port B write enable
  output wire [8:0]  lane_b_addr,         // port B word address
  output wire [31:0] lane_b_data,         // port B write word

  // Captured read data
  input  wire [31:0] bank0_read_data,     // bank 0 of the pair
  input  wire [31:0] bank1_read_data      // bank 1 of the pair
);

  localparam [1:0] ZONE_GROUP = GROUP[1:0];

  function [15:0] saturating_increment;
    input [15:0] value;
    begin
      if (&value)
        saturating_increment = value;
      else
        saturating_increment = value + 16'd1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port and transport registers (edges 0 and 1)
  // ---------------------------------------------------------------------------

  reg        port_valid;
  reg [6:0]  port_zone;
  reg [11:0] port_time;
  reg        transport_valid;
  reg [6:0]  transport_zone;
  reg [11:0] transport_time;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid      <= 1'b0;
      transport_valid <= 1'b0;
    end else begin
      port_valid      <= tdc_valid;
      transport_valid <= port_valid;
    end
  end

  always @(posedge clk) begin
    port_zone      <= tdc_zone;
    port_time      <= tdc_time;
    transport_zone <= port_zone;
    transport_time <= port_time;
  end

  // ---------------------------------------------------------------------------
  // Rebase and accept (edge 2)
  // ---------------------------------------------------------------------------

  wire [12:0] difference  = {1'b0, transport_time} - {1'b0, seg_offset};
  wire        in_segment  = (difference[12:5] == 8'd0);
  wire        zone_match  = (transport_zone[6:5] == ZONE_GROUP);
  wire        event_seen  = transport_valid & seg_open & group_enable[GROUP];
  wire        counted     = event_seen & ~seg_overrun & zone_match & in_segment;
  wire [8:0]  read_word   = {transport_zone[4:0], difference[4:1]};

  // drop causes
  wire overrun_event    = event_seen & seg_overrun;
  wire wrong_zone_event = event_seen & ~seg_overrun & ~zone_match;
  wire outside_event    = event_seen & ~seg_overrun & zone_match & ~in_segment;

  // count register, also read by the guard
  reg        count_valid;
  reg        count_bank;
  reg [8:0]  count_word;
  reg [31:0] count_data;

  // The write three events back lands on port B at the same edge as this
  // read, and the macro has no conflict handling. Port A stays idle and the
  // word comes from the second history register instead.
  wire collision = count_valid & (count_bank == seg_bank) & (count_word == read_word);
  wire reading   = counted & ~collision;

  assign lane_a_en[0] = reading & ~seg_bank;
  assign lane_a_en[1] = reading & seg_bank;
  assign lane_a_addr  = read_word;

  reg       address_valid;
  reg       address_bank;
  reg [8:0] address_word;
  reg       address_half;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      address_valid   <= 1'b0;
      overrun_drop    <= 1'b0;
      wrong_zone_drop <= 1'b0;
      outside_drop    <= 1'b0;
    end else begin
      address_valid   <= counted;
      overrun_drop    <= overrun_event;
      wrong_zone_drop <= wrong_zone_event;
      outside_drop    <= outside_event;
    end
  end

  always @(posedge clk) begin
    address_bank <= seg_bank;
    address_word <= read_word;
    address_half <= difference[0];
  end

  // ---------------------------------------------------------------------------
  // Bypass match (edge 3)
  // ---------------------------------------------------------------------------

  reg        increment_valid;
  reg        increment_bank;
  reg [8:0]  increment_word;
  reg        increment_half;
  reg        history_1_valid;
  reg        history_1_bank;
  reg [8:0]  history_1_word;
  reg [31:0] history_1_data;
  reg [31:0] history_2_data;

  // one event, two and three back
  wire match_1 = increment_valid & (increment_bank == address_bank) & (increment_word == address_word);
  wire match_2 = count_valid & (count_bank == address_bank) & (count_word == address_word);
  wire match_3 = history_1_valid & (history_1_bank == address_bank) & (history_1_word == address_word);
  wire match_none = ~match_1 & ~match_2 & ~match_3;

  reg take_count;
  reg take_history_1;
  reg take_history_2;
  reg take_bank0;
  reg take_bank1;

  always @(posedge clk) begin
    if (!rst_sync_n)
      increment_valid <= 1'b0;
    else
      increment_valid <= address_valid;
  end

  always @(posedge clk) begin
    increment_bank <= address_bank;
    increment_word <= address_word;
    increment_half <= address_half;
    take_count     <= match_1;
    take_history_1 <= ~match_1 & match_2;
    take_history_2 <= ~match_1 & ~match_2 & match_3;
    take_bank0     <= match_none & ~address_bank;
    take_bank1     <= match_none & address_bank;
  end

  // ---------------------------------------------------------------------------
  // Increment loop (edge 4)
  // ---------------------------------------------------------------------------

  wire [31:0] current_word = ({32{take_count}}     & count_data)
                           | ({32{take_history_1}} & history_1_data)
                           | ({32{take_history_2}} & history_2_data)
                           | ({32{take_bank0}}     & bank0_read_data)
                           | ({32{take_bank1}}     & bank1_read_data);

  wire [15:0] current_count = increment_half ? current_word[31:16] : current_word[15:0];
  wire [15:0] next_count    = saturating_increment(current_count);
  wire [31:0] next_word     = increment_half ? {next_count, current_word[15:0]}
                                             : {current_word[31:16], next_count};

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      count_valid     <= 1'b0;
      history_1_valid <= 1'b0;
    end else begin
      count_valid     <= increment_valid;
      history_1_valid <= count_valid;
    end
  end

  always @(posedge clk) begin
    count_bank     <= increment_bank;
    count_word     <= increment_word;
    count_data     <= next_word;
    history_1_bank <= count_bank;
    history_1_word <= count_word;
    history_1_data <= count_data;
    history_2_data <= history_1_data;
  end

  // ---------------------------------------------------------------------------
  // Write request (edge 5)
  // ---------------------------------------------------------------------------

  assign lane_b_en[0] = count_valid & ~count_bank;
  assign lane_b_en[1] = count_valid & count_bank;
  assign lane_b_addr  = count_word;
  assign lane_b_data  = count_data;

  // ---------------------------------------------------------------------------
  // Window gate
  // ---------------------------------------------------------------------------

  reg gate_register;

  always @(posedge clk) begin
    if (!rst_sync_n)
      gate_register <= 1'b0;
    else
      gate_register <= seg_open & ~seg_overrun & group_enable[GROUP];
  end

  // Forced low straight from the synchronizer output, which falls with the
  // reset pin, so the gate closes before the next clock edge.
  assign tdc_gate = gate_register & rst_sync_n;

endmodule

`default_nettype wire
