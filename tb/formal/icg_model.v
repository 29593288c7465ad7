// behaviour of the kit's clock gate for the proofs, which cannot read its simulation model
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
