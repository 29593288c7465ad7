module stash_free #(
  parameter DEPTH = 16
) (
  input  wire [DEPTH-1:0] valid,
  output wire [DEPTH-1:0] first,
  output wire [DEPTH-1:0] second,
  output wire             one_free,
  output wire             two_free
);

  wire [DEPTH-1:0] free;
  wire [DEPTH-1:0] one_below;
  wire [DEPTH-1:0] two_below;
  wire [DEPTH-1:0] free_above_one;

  assign free = ~valid;

  // prefix counts saturating at two, each a balanced or-tree over the entries below
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      if (e == 0) begin : g_bottom
        assign one_below[e] = 1'b0;
        assign two_below[e] = 1'b0;
      end else begin : g_above
        assign one_below[e] = |free[e-1:0];
        assign two_below[e] = |free_above_one[e-1:0];
      end

      assign free_above_one[e] = free[e] & one_below[e];
      assign first[e] = free[e] & ~one_below[e];
      assign second[e] = free_above_one[e] & ~two_below[e];
    end
  endgenerate

  assign one_free = |free;
  assign two_free = |free_above_one;

endmodule
