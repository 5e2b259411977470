// Crossbar of eight bank controllers between the cores, the fabric and the BIST
module gable_xbar #(
  parameter NUM_CORES = 2
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire [NUM_CORES-1:0]    imem_req,
  input  wire [11*NUM_CORES-1:0] imem_addr,
  input  wire [NUM_CORES-1:0]    imem_repeat,
  output wire [NUM_CORES-1:0]    imem_gnt,
  output wire [64*NUM_CORES-1:0] imem_rdata,

  input  wire [NUM_CORES-1:0]    dmem_req,
  input  wire [11*NUM_CORES-1:0] dmem_addr,
  input  wire [NUM_CORES-1:0]    dmem_write,
  input  wire [64*NUM_CORES-1:0] dmem_wdata,
  input  wire [8*NUM_CORES-1:0]  dmem_wmask,
  input  wire [NUM_CORES-1:0]    dmem_repeat,
  output wire [NUM_CORES-1:0]    dmem_gnt,
  output wire [64*NUM_CORES-1:0] dmem_rdata,

  input  wire                   fab_req,
  input  wire                   fab_write,
  input  wire [10:0]            fab_addr,
  input  wire [63:0]            fab_wdata,
  output wire                   fab_gnt,
  output wire [63:0]            fab_rdata,

  input  wire                   bist_active,
  input  wire                   bist_write,
  input  wire [7:0]             bist_addr,
  input  wire [63:0]            bist_wdata,
  output wire [511:0]           bist_rdata
);

  localparam MASTERS = 2 * NUM_CORES + 1;

  // Masters in priority order
  wire [MASTERS-1:0]    master_req;
  wire [11*MASTERS-1:0] master_addr;
  wire [MASTERS-1:0]    master_write;
  wire [64*MASTERS-1:0] master_wdata;
  wire [8*MASTERS-1:0]  master_wmask;
  wire [MASTERS-1:0]    master_repeat;
  wire [MASTERS-1:0]    master_gnt;
  wire [64*MASTERS-1:0] master_rdata;
  wire [MASTERS-1:0]    master_starved;

  assign master_req = {imem_req, dmem_req, fab_req};
  assign master_addr = {imem_addr, dmem_addr, fab_addr};
  assign master_write = {{NUM_CORES{1'b0}}, dmem_write, fab_write};
  assign master_wdata = {{64*NUM_CORES{1'b0}}, dmem_wdata, fab_wdata};
  assign master_wmask = {{8*NUM_CORES{1'b0}}, dmem_wmask, 8'hff};
  assign master_repeat = {imem_repeat, dmem_repeat, 1'b0};

  assign fab_gnt = master_gnt[0];
  assign fab_rdata = master_rdata[63:0];
  assign dmem_gnt = master_gnt[NUM_CORES:1];
  assign dmem_rdata = master_rdata[64*(NUM_CORES+1)-1:64];
  assign imem_gnt = master_gnt[2*NUM_CORES:NUM_CORES+1];
  assign imem_rdata = master_rdata[64*MASTERS-1:64*(NUM_CORES+1)];

  // Each bank sees every master's request and row
  wire [8*MASTERS-1:0]  master_bank_request;
  wire [8*MASTERS-1:0]  bank_master_request;
  wire [8*MASTERS-1:0]  bank_master_grant;
  wire [8*MASTERS-1:0]  master_bank_grant;
  wire [8*MASTERS-1:0]  master_row;
  wire [511:0]          bank_rdata;

  genvar m;
  genvar b;

  generate
    for (m = 0; m < MASTERS; m = m + 1) begin : g_master
      assign master_row[8*m +: 8] = master_addr[11*m+3 +: 8];

      gable_xbar_master #(
        .GUARD (m != 0)
      ) u_master (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (master_req[m]),
        .bank         (master_addr[11*m +: 3]),
        .bank_request (master_bank_request[8*m +: 8]),
        .bank_grant   (master_bank_grant[8*m +: 8]),
        .bank_data    (bank_rdata),
        .grant        (master_gnt[m]),
        .starved      (master_starved[m]),
        .read_data    (master_rdata[64*m +: 64])
      );

      for (b = 0; b < 8; b = b + 1) begin : g_cross
        assign bank_master_request[MASTERS*b + m] = master_bank_request[8*m + b];
        assign master_bank_grant[8*m + b] = bank_master_grant[MASTERS*b + m];
      end
    end

    for (b = 0; b < 8; b = b + 1) begin : g_bank
      gable_bank #(
        .NUM_CORES (NUM_CORES)
      ) u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .request     (bank_master_request[MASTERS*b +: MASTERS]),
        .row         (master_row),
        .write       (master_write),
        .write_data  (master_wdata),
        .write_mask  (master_wmask),
        .repeat_read (master_repeat),
        .starved     (master_starved),
        .grant       (bank_master_grant[MASTERS*b +: MASTERS]),
        .read_data   (bank_rdata[64*b +: 64]),
        .bist_active (bist_active),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_rdata  (bist_rdata[64*b +: 64])
      );
    end
  endgenerate

endmodule
