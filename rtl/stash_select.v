module stash_select #(
  parameter DEPTH = 16,
  parameter WIDTH = 120
) (
  input  wire [DEPTH-1:0]       select,
  input  wire [WIDTH*DEPTH-1:0] words,
  output wire [WIDTH-1:0]       word
);

  // and-or tree, balanced per bit
  wire [WIDTH*DEPTH-1:0] masked;
  wire [DEPTH*WIDTH-1:0] columns;

  genvar e;
  genvar b;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      assign masked[WIDTH*e+WIDTH-1:WIDTH*e] = words[WIDTH*e+WIDTH-1:WIDTH*e] & {WIDTH{select[e]}};
      for (b = 0; b < WIDTH; b = b + 1) begin : g_bit
        assign columns[DEPTH*b+e] = masked[WIDTH*e+b];
      end
    end
    for (b = 0; b < WIDTH; b = b + 1) begin : g_word
      assign word[b] = |columns[DEPTH*b+DEPTH-1:DEPTH*b];
    end
  endgenerate

endmodule
