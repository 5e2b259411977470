// Release 1.1's text of rtl/gable_core_csr.v (commit ed094be), the reference of make check-unit-equiv; do not edit
// Machine-mode CSRs, written only when the write-back register commits
module gable_core_csr #(
  parameter HART_ID = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        irq_ext,
  input  wire [3:0]  read_index,
  output reg  [31:0] read_data,
  input  wire        commit_ready,
  input  wire        hold,
  input  wire        retire_counted,
  input  wire        csr_write,
  input  wire [3:0]  csr_index,
  input  wire [31:0] csr_data,
  input  wire        trap,
  input  wire [31:0] trap_pc,
  input  wire [31:0] trap_cause,
  input  wire        mret,
  output wire [31:0] mtvec,
  output wire [31:0] mepc,
  output wire        interrupt_pending
);

  localparam [31:0] MISA = 32'h4000_1104;

  reg        mie_q;
  reg        mpie_q;
  reg        meie_q;
  reg        meip_q;
  reg [29:0] mtvec_q;
  reg [31:0] mscratch_q;
  reg [30:0] mepc_q;
  reg [31:0] mcause_q;
  reg [63:0] mcycle_q;
  reg [63:0] minstret_q;

  assign mtvec = {mtvec_q, 2'b00};
  assign mepc = {mepc_q, 1'b0};
  assign interrupt_pending = meip_q && meie_q && mie_q;

  // Read port
  always @(*) begin
    case (read_index)
      4'd0:    read_data = {19'd0, 2'b11, 3'd0, mpie_q, 3'd0, mie_q, 3'd0};
      4'd1:    read_data = MISA;
      4'd2:    read_data = {20'd0, meie_q, 11'd0};
      4'd3:    read_data = mtvec;
      4'd4:    read_data = mscratch_q;
      4'd5:    read_data = mepc;
      4'd6:    read_data = mcause_q;
      4'd8:    read_data = {20'd0, meip_q, 11'd0};
      4'd9:    read_data = mcycle_q[31:0];
      4'd10:   read_data = minstret_q[31:0];
      4'd11:   read_data = mcycle_q[63:32];
      4'd12:   read_data = minstret_q[63:32];
      4'd13:   read_data = HART_ID;
      default: read_data = 32'd0;
    endcase
  end

  // Commit writes
  // Every enable is decoded from commit_ready first and the hold from the
  // canary compare comes in at the last gate, because the compare settles
  // late in the cycle.
  wire write = commit_ready && csr_write;
  wire write_mstatus = write && (csr_index == 4'd0) && !hold;
  wire write_mie = write && (csr_index == 4'd2) && !hold;
  wire write_mtvec = write && (csr_index == 4'd3) && !hold;
  wire write_mscratch = write && (csr_index == 4'd4) && !hold;
  wire write_mepc = write && (csr_index == 4'd5) && !hold;
  wire write_mcause = write && (csr_index == 4'd6) && !hold;
  wire write_mcycle = write && (csr_index == 4'd9);
  wire write_minstret = write && (csr_index == 4'd10);
  wire write_mcycleh = write && (csr_index == 4'd11);
  wire write_minstreth = write && (csr_index == 4'd12);
  wire take_trap = commit_ready && trap && !hold;
  wire take_mret = commit_ready && mret && !hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      mie_q <= 1'b0;
      mpie_q <= 1'b0;
      meie_q <= 1'b0;
      meip_q <= 1'b0;
      mtvec_q <= 30'd0;
      mscratch_q <= 32'd0;
      mepc_q <= 31'd0;
      mcause_q <= 32'd0;
    end else begin
      meip_q <= irq_ext;
      if (take_trap) begin
        mpie_q <= mie_q;
        mie_q <= 1'b0;
        mepc_q <= trap_pc[31:1];
        mcause_q <= trap_cause;
      end else if (take_mret) begin
        mie_q <= mpie_q;
        mpie_q <= 1'b1;
      end else if (write_mstatus) begin
        mie_q <= csr_data[3];
        mpie_q <= csr_data[7];
      end
      if (write_mie)
        meie_q <= csr_data[11];
      if (write_mtvec)
        mtvec_q <= csr_data[31:2];
      if (write_mscratch)
        mscratch_q <= csr_data;
      if (write_mepc)
        mepc_q <= csr_data[31:1];
      if (write_mcause)
        mcause_q <= csr_data;
    end
  end

  // Counters
  // A write replaces that cycle's increment. The value for a commit is
  // chosen first and a hold picks the plain increment or the old count.
  wire [63:0] mcycle_next = mcycle_q + 64'd1;
  wire [63:0] minstret_next = minstret_q + 64'd1;

  reg [63:0] mcycle_committed;
  reg [63:0] minstret_committed;

  always @(*) begin
    if (write_mcycle)
      mcycle_committed = {mcycle_q[63:32], csr_data};
    else if (write_mcycleh)
      mcycle_committed = {csr_data, mcycle_q[31:0]};
    else
      mcycle_committed = mcycle_next;

    if (write_minstret)
      minstret_committed = {minstret_q[63:32], csr_data};
    else if (write_minstreth)
      minstret_committed = {csr_data, minstret_q[31:0]};
    else if (commit_ready && retire_counted)
      minstret_committed = minstret_next;
    else
      minstret_committed = minstret_q;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mcycle_q <= 64'd0;
      minstret_q <= 64'd0;
    end else begin
      mcycle_q <= hold ? mcycle_next : mcycle_committed;
      minstret_q <= hold ? minstret_q : minstret_committed;
    end
  end

endmodule
