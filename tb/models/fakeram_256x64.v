// Simulation model of fakeram_256x64 in which a write replaces the word.
// The output goes X after a write or a clock edge with ce_in low, so that
// logic using it in any cycle but the one after a read shows up at once.
//
// For BIST runs one cell can be made faulty: +sram_stuck_high=MASK or
// +sram_stuck_low=MASK (hex) picks every instance whose path holds an index
// [N] with bit N set in MASK (the bank), and +sram_stuck_row and
// +sram_stuck_bit (default 0) pick the cell, which then reads 1 or 0 whatever
// was written.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer i;

  // Fault option
  reg [8*128-1:0] path;
  reg [8*8-1:0]   pattern;
  reg [31:0]      mask;
  integer         bank;
  reg             stuck_high;
  reg             stuck_low;
  integer         stuck_row;
  integer         stuck_bit;

  function contains;
    input [8*128-1:0] text;
    input [8*8-1:0]   part;
    integer length;
    integer offset;
    integer index;
    reg     same;
    begin
      length = 0;
      for (index = 0; index < 8; index = index + 1)
        if (part[8*index +: 8] != 8'd0) length = index + 1;
      contains = 1'b0;
      if (length > 0) begin
        for (offset = 0; offset + length <= 128; offset = offset + 1) begin
          same = 1'b1;
          for (index = 0; index < length; index = index + 1)
            if (text[8*(offset + index) +: 8] != part[8*index +: 8]) same = 1'b0;
          if (same) contains = 1'b1;
        end
      end
    end
  endfunction

  initial begin
    $sformat(path, "%m");
    stuck_high = 1'b0;
    stuck_low = 1'b0;
    stuck_row = 0;
    stuck_bit = 0;
    for (bank = 0; bank < 32; bank = bank + 1) begin
      $sformat(pattern, "[%0d]", bank);
      if ($value$plusargs("sram_stuck_high=%h", mask) && mask[bank] && contains(path, pattern)) stuck_high = 1'b1;
      if ($value$plusargs("sram_stuck_low=%h", mask) && mask[bank] && contains(path, pattern)) stuck_low = 1'b1;
    end
    if ($value$plusargs("sram_stuck_row=%d", stuck_row)) stuck_row = stuck_row % 256;
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) stuck_bit = stuck_bit % 64;
    if (stuck_high || stuck_low)
      $display("%m: row %0d bit %0d stuck at %0d", stuck_row, stuck_bit, stuck_high ? 1 : 0);
  end

  function [63:0] with_fault;
    input [7:0]  row;
    input [63:0] word;
    begin
      with_fault = word;
      if (row == stuck_row && stuck_high) with_fault[stuck_bit] = 1'b1;
      if (row == stuck_row && stuck_low) with_fault[stuck_bit] = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= with_fault(addr_in, mem[addr_in]);
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
