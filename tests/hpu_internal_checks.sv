// ---------------------------------------------------------------------------
// hpu_internal_checks.sv  Checks bound to units inside the top
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

// ---------------------------------------------------------------------------
// Clock gate
// ---------------------------------------------------------------------------
// The gated clock must rise with clk exactly when the enable or the test
// enable was high in the low phase before the edge, and never at other times.
module hpu_gate_check (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clk
);

  reg open;
  integer errors;
  integer edges;

  initial begin
    open = 1'bx;
    errors = 0;
    edges = 0;
  end

  always @(negedge clk) begin
    open = enable | test_enable;
  end

  // Every run asserts both resets within its first cycles, so an enable
  // still unknown after 64 edges is taken as one that never resolves.
  always @(posedge clk) begin
    edges = edges + 1;
    if (edges > 64 && open !== 1'b0 && open !== 1'b1 && errors < 4) begin
      errors = errors + 1;
      $display("BENCH FAIL gate %m: enable unknown at edge %0d, at %0.3f ns", edges, $realtime);
      $error("gate enable unknown");
    end
  end

  always @(posedge gated_clk) begin
    if (clk !== 1'b1 && errors < 4) begin
      errors = errors + 1;
      $display("BENCH FAIL gate %m: gated clock rose while clk is %b at %0.3f ns", clk, $realtime);
      $error("gated clock off its edge");
    end
  end

  always @(posedge clk) begin
    #0.01;
    if ((open === 1'b0 || open === 1'b1) && gated_clk !== open && errors < 4) begin
      errors = errors + 1;
      $display("BENCH FAIL gate %m: gated clock %b after an edge at which it should be %b, at %0.3f ns",
               gated_clk, open, $realtime);
      $error("gated clock differs from its enable");
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Lane drop pulses
// ---------------------------------------------------------------------------
// Each drop pulse is a register with a synchronous reset, so it must be low
// after every edge at which the lane's reset was low.
module hpu_drop_check (
  input wire       clk,
  input wire       rst_sync_n,
  input wire [2:0] drops
);

  integer errors;

  initial errors = 0;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b0) begin
      #0.01;
      if (drops !== 3'b000 && errors < 4) begin
        errors = errors + 1;
        $display("BENCH FAIL lane %m: drop pulses %b after an edge in reset, at %0.3f ns", drops, $realtime);
        $error("drop pulse not reset");
      end
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Frame completion of the two merge slices
// ---------------------------------------------------------------------------
// The four scanners start together and the slices merge in step, so both
// slices must report the end of a frame's last subframe in the same cycle.
module hpu_slice_check (
  input wire       clk,
  input wire [1:0] slice_frame_done
);

  integer errors;

  initial errors = 0;

  always @(posedge clk) begin
    if ((slice_frame_done == 2'b01 || slice_frame_done == 2'b10) && errors < 4) begin
      errors = errors + 1;
      $display("BENCH FAIL slices %m: frame done %b from one slice alone, at %0.3f ns",
               slice_frame_done, $realtime);
      $error("slices out of step");
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Binding
// ---------------------------------------------------------------------------
bind hpu_clock_gate hpu_gate_check u_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind hpu_lane hpu_drop_check u_drop_check (
  .clk        (clk),
  .rst_sync_n (rst_sync_n),
  .drops      ({overrun_drop, wrong_zone_drop, outside_drop})
);

bind stonechat_hpu hpu_slice_check u_slice_check (
  .clk              (clk),
  .slice_frame_done (slice_frame_done)
);

`default_nettype wire
