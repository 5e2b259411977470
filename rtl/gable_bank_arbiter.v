// Fixed-priority arbiter with a starvation override
module gable_bank_arbiter #(
  parameter MASTERS = 5
) (
  input  wire [MASTERS-1:0] request,
  input  wire [MASTERS-1:0] starved,
  output wire [MASTERS-1:0] grant
);

  wire [MASTERS-1:0] starved_request = request & starved;
  wire               any_starved = |starved_request;
  wire [MASTERS-1:0] candidate = any_starved ? starved_request : request;

  // Lowest index wins
  wire [MASTERS:0] taken;

  assign taken[0] = 1'b0;

  genvar i;

  generate
    for (i = 0; i < MASTERS; i = i + 1) begin : g_priority
      assign grant[i] = candidate[i] & ~taken[i];
      assign taken[i+1] = taken[i] | candidate[i];
    end
  endgenerate

endmodule
