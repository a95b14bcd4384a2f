module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
