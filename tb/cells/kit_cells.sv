// Stand-in models of the kit cells in the RTL, for local bench runs
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OR2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AOI21x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = ~((A1 & A2) | B);
endmodule
