// Simulation models of the kit cells that the RTL instantiates

module INVx1_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module INVx2_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module AND2x2_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule

module AOI22xp5_ASAP7_75t_SL (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = ~((A1 & A2) | (B1 & B2));

endmodule

module OAI22xp5_ASAP7_75t_SL (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = ~((A1 | A2) & (B1 | B2));

endmodule

module NAND2xp5_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A & B);

endmodule

module XOR2xp5_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A ^ B;

endmodule

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule
