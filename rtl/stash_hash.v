module stash_hash (
  input  wire [11:0] index,
  input  wire [31:0] seed,
  output wire [3:0]  bank
);

  wire [7:0] row;

  assign row = index[11:4];

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_bit
      assign bank[j] = index[j] ^ (^(seed[8*j+7:8*j] & row));
    end
  endgenerate

endmodule
