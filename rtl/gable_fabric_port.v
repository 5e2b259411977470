// Fabric port: two-entry skid buffer on requests and a response register.
// Both directions are one flop from the port, so a read whose bank grants it in
// the first cycle after the accepting edge answers in the cycle that starts two
// edges after that edge. Ready and response valid are also ANDed with the reset
// pin, so nothing is accepted or answered from the moment a reset arrives. The
// pin reaches nothing else here, because the buffers feed the banks.
module gable_fabric_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_rst_n,
  input  wire        hold,

  input  wire        fab_req_valid,
  output wire        fab_req_ready,
  input  wire        fab_req_write,
  input  wire [10:0] fab_req_addr,
  input  wire [63:0] fab_req_wdata,
  output wire        fab_rsp_valid,
  output wire [63:0] fab_rsp_rdata,

  output wire        fab_req,
  output wire        fab_write,
  output wire [10:0] fab_addr,
  output wire [63:0] fab_wdata,
  input  wire        fab_gnt,
  input  wire [63:0] fab_rdata
);

  // Skid buffer, head entry first
  reg        head_valid;
  reg        head_write;
  reg [10:0] head_addr;
  reg [63:0] head_wdata;
  reg        tail_valid;
  reg        tail_write;
  reg [10:0] tail_addr;
  reg [63:0] tail_wdata;
  reg        ready;

  // Response
  reg        read_granted;
  reg        rsp_valid;
  reg [63:0] rsp_rdata;

  assign fab_req_ready = ready & rst_n & port_rst_n;

  wire accept = fab_req_valid & ready & rst_n;
  wire pop = head_valid & fab_gnt;

  wire head_from_input = accept & (~head_valid | (pop & ~tail_valid));
  wire head_from_tail = pop & tail_valid;
  wire tail_from_input = accept & ~head_from_input;

  wire [1:0] count_next = {1'b0, head_valid} + {1'b0, tail_valid} + {1'b0, accept} - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      head_valid <= count_next != 2'd0;
      tail_valid <= count_next == 2'd2;
      ready <= ~hold & (count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_write <= 1'b0;
      head_addr <= 11'd0;
      head_wdata <= 64'd0;
    end else if (head_from_input) begin
      head_write <= fab_req_write;
      head_addr <= fab_req_addr;
      head_wdata <= fab_req_wdata;
    end else if (head_from_tail) begin
      head_write <= tail_write;
      head_addr <= tail_addr;
      head_wdata <= tail_wdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_write <= 1'b0;
      tail_addr <= 11'd0;
      tail_wdata <= 64'd0;
    end else if (tail_from_input) begin
      tail_write <= fab_req_write;
      tail_addr <= fab_req_addr;
      tail_wdata <= fab_req_wdata;
    end
  end

  assign fab_req = head_valid;
  assign fab_write = head_write;
  assign fab_addr = head_addr;
  assign fab_wdata = head_wdata;

  // Response register
  always @(posedge clk) begin
    if (!rst_n) begin
      read_granted <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_granted <= pop & ~head_write;
      rsp_valid <= read_granted;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_rdata <= 64'd0;
    end else if (read_granted) begin
      rsp_rdata <= fab_rdata;
    end
  end

  assign fab_rsp_valid = rsp_valid & rst_n & port_rst_n;
  assign fab_rsp_rdata = rsp_rdata;

endmodule
