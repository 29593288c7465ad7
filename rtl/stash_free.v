module stash_free #(
  parameter DEPTH = 16
) (
  input  wire [DEPTH-1:0] valid,
  output wire [DEPTH-1:0] lowest,
  output wire [DEPTH-1:0] highest,
  output wire             one_free,
  output wire             two_free
);

  wire [DEPTH-1:0] free;
  wire [DEPTH-1:0] free_below;
  wire [DEPTH-1:0] free_above;

  assign free = ~valid;

  // each a balanced or-tree over the entries on one side
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      if (e == 0) begin : g_bottom
        assign free_below[e] = 1'b0;
      end else begin : g_below
        assign free_below[e] = |free[e-1:0];
      end

      if (e == DEPTH - 1) begin : g_top
        assign free_above[e] = 1'b0;
      end else begin : g_above
        assign free_above[e] = |free[DEPTH-1:e+1];
      end

      assign lowest[e] = free[e] & ~free_below[e];
      assign highest[e] = free[e] & ~free_above[e];
    end
  endgenerate

  assign one_free = |free;
  assign two_free = |(free & ~lowest);

endmodule
