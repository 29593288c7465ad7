module stash_forward #(
  parameter DEPTH = 16
) (
  input  wire                 read_valid,
  input  wire [11:0]          read_index,
  input  wire [DEPTH-1:0]     entry_valid,
  input  wire [12*DEPTH-1:0]  entry_index,
  input  wire [120*DEPTH-1:0] entry_data,
  output wire                 hit,
  output wire [119:0]         data
);

  wire [DEPTH-1:0] match;

  // search
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_search
      assign match[e] = entry_valid[e] & (entry_index[12*e+11:12*e] == read_index);
    end
  endgenerate

  assign hit = read_valid & (|match);

  // one-hot select of the matching entry
  stash_select #(
    .DEPTH (DEPTH),
    .WIDTH (120)
  ) u_select (
    .select (match),
    .words  (entry_data),
    .word   (data)
  );

endmodule
