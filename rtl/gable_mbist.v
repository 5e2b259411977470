// Memory BIST: March C- over all eight banks at once, one access per cycle.
// Every bank gets the same access, and each bank's read data is compared in the
// cycle after the read against a solid background of zeros or ones. The march
// is {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}, so the banks end at
// zero. The status holds until the next accepted start.
module gable_mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         start,
  input  wire         cores_idle,

  output wire         bist_active,
  output wire         bist_write,
  output wire [7:0]   bist_addr,
  output wire [63:0]  bist_wdata,
  input  wire [511:0] bist_rdata,

  output wire         busy,
  output reg          done,
  output wire         fail,
  output reg          refused,
  output reg  [7:0]   fail_map
);

  reg       running;
  reg [2:0] element;
  reg [7:0] address;
  reg       phase;
  reg       compare;
  reg       expect_ones;

  assign busy = running | compare;

  wire accepted = start & cores_idle & ~busy;

  wire bist_clk;

  gable_icg u_gate (
    .clk         (clk),
    .enable      (busy | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Access of this cycle
  wire write_element = (element == 3'd0);
  wire read_element = (element == 3'd5);
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire is_write = write_element | (~read_element & phase);
  wire is_read = running & ~is_write;
  wire write_ones = (element == 3'd1) | (element == 3'd3);
  wire read_ones = (element == 3'd2) | (element == 3'd4);
  wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
  wire step_address = write_element | read_element | phase;

  assign bist_active = running;
  assign bist_write = running & is_write;
  assign bist_addr = address;
  assign bist_wdata = {64{write_ones}};

  // March sequence
  always @(posedge bist_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (accepted) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (running) begin
      if (!write_element && !read_element) begin
        phase <= ~phase;
      end
      if (step_address && last_address) begin
        running <= ~read_element;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (step_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Compare in the cycle after each read
  wire [7:0] mismatch;

  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_compare
      assign mismatch[b] = expect_ones ? ~(&bist_rdata[64*b +: 64]) : (|bist_rdata[64*b +: 64]);
    end
  endgenerate

  always @(posedge bist_clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      compare <= is_read;
      expect_ones <= read_ones;
    end
  end

  // Status
  always @(posedge bist_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      refused <= 1'b0;
      fail_map <= 8'd0;
    end else if (accepted) begin
      done <= 1'b0;
      refused <= 1'b0;
      fail_map <= 8'd0;
    end else begin
      if (start) begin
        refused <= 1'b1;
      end
      if (compare) begin
        fail_map <= fail_map | mismatch;
      end
      if (compare && !running) begin
        done <= 1'b1;
      end
    end
  end

  assign fail = |fail_map;

endmodule
