module stash_oldest #(
  parameter DEPTH = 16
) (
  input  wire [DEPTH*DEPTH-1:0] older_than,
  input  wire [DEPTH-1:0]       candidate,
  output wire [DEPTH-1:0]       oldest
);

  wire [DEPTH-1:0] blocked;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      assign blocked[e] = |(candidate & older_than[DEPTH*e+DEPTH-1:DEPTH*e]);
      assign oldest[e] = candidate[e] & ~blocked[e];
    end
  endgenerate

endmodule
