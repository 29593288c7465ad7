module stash_age #(
  parameter DEPTH = 16
) (
  input  wire                   clk_slot,
  input  wire [DEPTH-1:0]       alloc,
  output wire [DEPTH*DEPTH-1:0] older_than
);

  // older_than[DEPTH*e+f] is set when entry f is older than entry e
  genvar e;
  genvar f;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_row
      for (f = 0; f < DEPTH; f = f + 1) begin : g_column
        if (e < f) begin : g_pair
          reg e_older;

          // both allocated in one slot means e took wr0 and f took wr1
          always @(posedge clk_slot) begin
            if (alloc[f]) begin
              e_older <= 1'b1;
            end else if (alloc[e]) begin
              e_older <= 1'b0;
            end
          end

          assign older_than[DEPTH*f+e] = e_older;
          assign older_than[DEPTH*e+f] = ~e_older;
        end else if (e == f) begin : g_self
          assign older_than[DEPTH*e+f] = 1'b0;
        end
      end
    end
  endgenerate

endmodule
