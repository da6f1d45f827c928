// ---------------------------------------------------------------------------
// RM_IHPSG13_2P_512x32_c2_bm_bist.v  Two-port bank simulation model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output reg  [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output reg  [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  localparam WORDS = 512;

  reg [31:0]      memory [0:WORDS-1];
  reg [WORDS-1:0] written = {WORDS{1'b0}};
  integer         unwritten = WORDS;

  // ---------------------------------------------------------------------------
  // Accesses at the current edge
  // ---------------------------------------------------------------------------

  // Each port keeps its last access and the time of its edge. The port whose
  // edge is handled second at one time step resolves a conflict for both.
  realtime   a_time = -1.0;
  reg        a_read;
  reg        a_write;
  reg [8:0]  a_address;
  reg [31:0] a_word;
  reg [31:0] a_mask;
  realtime   b_time = -1.0;
  reg        b_read;
  reg        b_write;
  reg [8:0]  b_address;
  reg [31:0] b_word;
  reg [31:0] b_mask;

  function [31:0] merged;
    input [31:0] old;
    input [31:0] data;
    input [31:0] mask;
    begin
      merged = (old & ~mask) | (data & mask);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port A
  // ---------------------------------------------------------------------------

  task access_a;
    input       enable;
    input       write_enable;
    input       read_enable;
    input [8:0] address;
    input [31:0] data;
    input [31:0] mask;
    reg [31:0] old;
    begin
      a_time    = $realtime;
      a_read    = (enable === 1'b1) && (read_enable !== 1'b0);
      a_write   = (enable === 1'b1) && (write_enable !== 1'b0);
      a_address = address;
      old       = memory[address];
      a_word    = merged(old, data, mask);
      a_mask    = mask;

      // Unknown controls or address
      if (enable !== 1'b0 && ^{enable, write_enable, read_enable, address} === 1'bx) begin
        A_DOUT <= 32'bx;
        if (write_enable !== 1'b0)
          invalidate_all();
      end else if (a_write) begin
        memory[address] <= a_word;
        mark_written(address);
        if (a_read)
          A_DOUT <= a_word;
      end else if (a_read) begin
        A_DOUT <= old;
      end

      if (b_time == a_time)
        resolve();
    end
  endtask

  always @(posedge A_CLK)
    if (A_BIST_EN === 1'b0)
      access_a(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN === 1'b1)
      access_a(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------

  task access_b;
    input       enable;
    input       write_enable;
    input       read_enable;
    input [8:0] address;
    input [31:0] data;
    input [31:0] mask;
    reg [31:0] old;
    begin
      b_time    = $realtime;
      b_read    = (enable === 1'b1) && (read_enable !== 1'b0);
      b_write   = (enable === 1'b1) && (write_enable !== 1'b0);
      b_address = address;
      old       = memory[address];
      b_word    = merged(old, data, mask);
      b_mask    = mask;

      // Unknown controls or address
      if (enable !== 1'b0 && ^{enable, write_enable, read_enable, address} === 1'bx) begin
        B_DOUT <= 32'bx;
        if (write_enable !== 1'b0)
          invalidate_all();
      end else if (b_write) begin
        memory[address] <= b_word;
        mark_written(address);
        if (b_read)
          B_DOUT <= b_word;
      end else if (b_read) begin
        B_DOUT <= old;
      end

      if (a_time == b_time)
        resolve();
    end
  endtask

  always @(posedge B_CLK)
    if (B_BIST_EN === 1'b0)
      access_b(B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);

  always @(posedge B_BIST_CLK)
    if (B_BIST_EN === 1'b1)
      access_b(B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);

  // ---------------------------------------------------------------------------
  // Conflicts between the ports
  // ---------------------------------------------------------------------------

  // The macro has no conflict handling, so a word that one port writes while
  // the other port reads or writes it at the same edge is undefined. A read
  // then returns the written word inverted, so that a two-state simulation
  // sees it, and the write lands. Two writes leave the word inverted. These
  // assignments come after those of both ports and override them.
  //
  // The conflict is also reported, because a design that rewrites the word
  // soon after can hide the corrupted data. Reports start once every word has
  // been written, since a bench that starts from a random state can collide
  // before the array has been cleared.
  task resolve;
    begin
      if (a_address === b_address
          && (a_write && (b_read || b_write) || b_write && a_read)) begin
        if (a_write && b_write)
          memory[a_address] <= ~merged(a_word, b_word, b_mask);
        if (a_read)
          A_DOUT <= ~(a_write ? a_word : b_word);
        if (b_read)
          B_DOUT <= ~(b_write ? b_word : a_word);
        if (unwritten == 0)
          $error("%m: word %0d written on one port and accessed on the other at one edge",
                 a_address);
      end
    end
  endtask

  task mark_written;
    input [8:0] address;
    begin
      if (!written[address]) begin
        written[address] = 1'b1;
        unwritten = unwritten - 1;
      end
    end
  endtask

  // A write to an unknown address leaves every word unknown
  task invalidate_all;
    integer index;
    begin
      for (index = 0; index < WORDS; index = index + 1)
        memory[index] <= 32'bx;
    end
  endtask

endmodule
