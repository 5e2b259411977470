// One bank of the crossbar: arbiter, request mux, merge buffer and the SRAM.
// A granted request reaches the SRAM at the end of its cycle and is kept in the
// request register for the next cycle, where read data returns and a store's
// read-modify-write merges into the one-entry merge buffer. The buffer writes
// back in a cycle with no grant. Masters are the fabric (index 0), then the
// data ports and the instruction ports by core index.
module gable_bank #(
  parameter NUM_CORES = 2,
  parameter MASTERS   = 2 * NUM_CORES + 1
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire [MASTERS-1:0]    request,
  input  wire [8*MASTERS-1:0]  row,
  input  wire [MASTERS-1:0]    write,
  input  wire [64*MASTERS-1:0] write_data,
  input  wire [8*MASTERS-1:0]  write_mask,
  input  wire [MASTERS-1:0]    repeat_read,
  input  wire [MASTERS-1:0]    starved,
  output wire [MASTERS-1:0]    grant,
  output wire [63:0]           read_data,

  input  wire                  bist_active,
  input  wire                  bist_write,
  input  wire [7:0]            bist_addr,
  input  wire [63:0]           bist_wdata,
  output wire [63:0]           bist_rdata
);

  localparam FABRIC = 0;
  localparam FIRST_DATA = 1;
  localparam LAST_DATA = NUM_CORES;

  // Request register
  reg        r_store;
  reg        r_repeat;
  reg        r_hit;
  reg [7:0]  r_row;
  reg [63:0] r_wdata;
  reg [7:0]  r_mask;

  // Merge buffer
  reg        buf_valid;
  reg [7:0]  buf_row;
  reg [63:0] buf_data;

  reg [2:0]  blocked_cycles;

  wire [63:0] sram_rdata;

  // Stores blocked by the buffer
  wire [MASTERS-1:0] blocked;

  genvar m;
  genvar k;

  generate
    for (m = 0; m < MASTERS; m = m + 1) begin : g_blocked
      if (m >= FIRST_DATA && m <= LAST_DATA) begin : g_data
        assign blocked[m] = request[m] & write[m] & buf_valid & (row[8*m +: 8] != buf_row);
      end else begin : g_other
        assign blocked[m] = 1'b0;
      end
    end
  endgenerate

  wire repeat_cycle = r_repeat;
  wire drain = (blocked_cycles == 3'd4) & buf_valid;
  wire stall = ~rst_n | bist_active | repeat_cycle | drain;

  wire [MASTERS-1:0] eligible = request & ~blocked & {MASTERS{~stall}};

  gable_bank_arbiter #(
    .MASTERS (MASTERS)
  ) u_arbiter (
    .request (eligible),
    .starved (starved),
    .grant   (grant)
  );

  wire any_grant = |grant;

  // Request mux
  wire [8*(MASTERS+1)-1:0]  row_chain;
  wire [MASTERS:0]          repeat_chain;
  wire [MASTERS:0]          store_chain;
  wire [64*(MASTERS+1)-1:0] wdata_chain;
  wire [8*(MASTERS+1)-1:0]  mask_chain;

  assign row_chain[7:0] = 8'd0;
  assign repeat_chain[0] = 1'b0;
  assign store_chain[0] = 1'b0;
  assign wdata_chain[63:0] = 64'd0;
  assign mask_chain[7:0] = 8'd0;

  generate
    for (m = 0; m < MASTERS; m = m + 1) begin : g_mux
      assign row_chain[8*(m+1) +: 8] = row_chain[8*m +: 8] | ({8{grant[m]}} & row[8*m +: 8]);
      assign repeat_chain[m+1] = repeat_chain[m] | (grant[m] & ~write[m] & repeat_read[m]);
      if (m >= FIRST_DATA && m <= LAST_DATA) begin : g_data
        assign store_chain[m+1] = store_chain[m] | (grant[m] & write[m]);
        assign wdata_chain[64*(m+1) +: 64] = wdata_chain[64*m +: 64] | ({64{grant[m]}} & write_data[64*m +: 64]);
        assign mask_chain[8*(m+1) +: 8] = mask_chain[8*m +: 8] | ({8{grant[m]}} & write_mask[8*m +: 8]);
      end else begin : g_other
        assign store_chain[m+1] = store_chain[m];
        assign wdata_chain[64*(m+1) +: 64] = wdata_chain[64*m +: 64];
        assign mask_chain[8*(m+1) +: 8] = mask_chain[8*m +: 8];
      end
    end
  endgenerate

  wire [7:0]  grant_row = row_chain[8*MASTERS +: 8];
  wire        grant_repeat = repeat_chain[MASTERS];
  wire        grant_store = store_chain[MASTERS];
  wire [63:0] grant_wdata = wdata_chain[64*MASTERS +: 64];
  wire [7:0]  grant_mask = mask_chain[8*MASTERS +: 8];

  wire fabric_write = grant[FABRIC] & write[FABRIC];
  wire grant_hit = buf_valid & (grant_row == buf_row);

  // Merge
  wire [63:0] merge_base = r_hit ? buf_data : sram_rdata;
  wire [63:0] merged;
  wire [63:0] buffer_merged;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_merge
      assign merged[8*k +: 8] = r_mask[k] ? r_wdata[8*k +: 8] : merge_base[8*k +: 8];
      assign buffer_merged[8*k +: 8] = r_mask[k] ? r_wdata[8*k +: 8] : buf_data[8*k +: 8];
    end
  endgenerate

  // Write-back
  // A store that has just allocated the buffer blocks the write-back for one
  // cycle, because its merged word would come straight from the SRAM output.
  // A store that merges into a full buffer is forwarded from the flops instead.
  wire fresh_store = r_store & ~r_hit;
  wire writeback = rst_n & buf_valid & ~fresh_store & ~repeat_cycle & ~bist_active & ~any_grant;
  wire [63:0] writeback_data = r_store ? buffer_merged : buf_data;

  // SRAM access
  wire       sram_enable = rst_n & (bist_active | any_grant | repeat_cycle | writeback);
  wire       sram_write = bist_active ? bist_write : (fabric_write | writeback);
  wire [7:0] sram_addr = bist_active ? bist_addr : repeat_cycle ? r_row : any_grant ? grant_row : buf_row;
  wire [63:0] sram_wdata = bist_active ? bist_wdata : fabric_write ? write_data[64*FABRIC +: 64] : writeback_data;

  wire sram_clk;

  gable_icg u_sram_gate (
    .clk         (clk),
    .enable      (sram_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  gable_sram u_sram (
    .clk          (sram_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_addr),
    .write_data   (sram_wdata),
    .read_data    (sram_rdata)
  );

  // Request register control
  always @(posedge clk) begin
    if (!rst_n || bist_active) begin
      r_store <= 1'b0;
      r_repeat <= 1'b0;
      r_hit <= 1'b0;
    end else if (repeat_cycle) begin
      r_repeat <= 1'b0;
    end else begin
      r_store <= grant_store;
      r_repeat <= grant_repeat;
      r_hit <= grant_hit;
    end
  end

  // Request register data
  wire request_clk;

  gable_icg u_request_gate (
    .clk         (clk),
    .enable      (any_grant | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    if (!rst_n) begin
      r_row <= 8'd0;
      r_wdata <= 64'd0;
      r_mask <= 8'd0;
    end else begin
      r_row <= grant_row;
      r_wdata <= grant_wdata;
      r_mask <= grant_mask;
    end
  end

  // Merge buffer state
  // A fabric write to the buffered row goes to the SRAM and empties the buffer,
  // which has the same outcome as replacing the buffered word.
  always @(posedge clk) begin
    if (!rst_n || bist_active) begin
      buf_valid <= 1'b0;
      buf_row <= 8'd0;
    end else if (grant_store) begin
      buf_valid <= 1'b1;
      buf_row <= grant_row;
    end else if ((fabric_write & grant_hit) | writeback) begin
      buf_valid <= 1'b0;
    end
  end

  wire buffer_clk;

  gable_icg u_buffer_gate (
    .clk         (clk),
    .enable      (r_store | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (!rst_n) begin
      buf_data <= 64'd0;
    end else begin
      buf_data <= merged;
    end
  end

  // Drain guard
  // A fabric master granted every cycle would keep the buffer full for ever,
  // so after four cycles of a blocked store the bank grants nothing until the
  // buffer has written back.
  always @(posedge clk) begin
    if (!rst_n || bist_active || !(|blocked)) begin
      blocked_cycles <= 3'd0;
    end else if (blocked_cycles != 3'd4) begin
      blocked_cycles <= blocked_cycles + 3'd1;
    end
  end

  // Read return
  assign read_data = r_hit ? buf_data : sram_rdata;
  assign bist_rdata = sram_rdata;

endmodule
