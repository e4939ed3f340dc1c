// Clock gate cell, tick model

// In the miter a clock net is high only in a formal step that holds its rising edge. The cell's latch holds
// the enable from before that edge, which here is the enable of the same step.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
