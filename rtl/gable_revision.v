// Revision number of the block on metal-programmable tie cells
module gable_revision #(
  parameter [7:0] MAJOR = 8'd1,
  parameter [7:0] MINOR = 8'd5
) (
  output wire [15:0] revision
);

  localparam [15:0] VALUE = {MAJOR, MINOR};

  // One tie pair per bit
  // Both cells are placed for every bit and only one drives the bit net, so a
  // later revision moves the net to the other output with metal and vias alone.
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_bit
      wire high;
      wire low;

      (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
      (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

      if (VALUE[i]) begin : g_one
        assign revision[i] = high;
      end else begin : g_zero
        assign revision[i] = low;
      end
    end
  endgenerate

endmodule
