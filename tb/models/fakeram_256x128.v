`timescale 1ns/1ps

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // The macro's views define rd_out only after a read, so every other cycle drives noise.
  // The constant X turns it into X in four-state runs, and a two-state simulator keeps the
  // noise of the shift register.
  reg [127:0] noise;

  initial noise = 128'h9e37_79b9_7f4a_7c15_f39c_c060_5ced_c834;

  always @(posedge clk) begin
    noise <= {noise[126:0], noise[127] ^ noise[125] ^ noise[100] ^ noise[98]};
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= noise ^ {128{1'bx}};
  end

endmodule
