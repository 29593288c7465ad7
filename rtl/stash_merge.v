module stash_merge (
  input  wire         clk_slot,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         valid,
  input  wire         hit,
  input  wire [1:0]   slice,
  input  wire [119:0] forward_data,

  input  wire [3:0]   ret_valid,
  input  wire [479:0] ret_data,
  input  wire [3:0]   ret_corr,
  input  wire [3:0]   ret_uerr,

  output reg          rvalid,
  output reg  [119:0] rdata,
  output reg          corr,
  output reg          uerr
);

  wire [3:0]   slice_select;
  wire         slice_valid;
  wire [119:0] slice_data;
  wire         slice_corr;
  wire         slice_uerr;
  wire         returned;
  wire         gated_clock;

  assign slice_select[0] = slice == 2'd0;
  assign slice_select[1] = slice == 2'd1;
  assign slice_select[2] = slice == 2'd2;
  assign slice_select[3] = slice == 2'd3;

  assign slice_valid = |(slice_select & ret_valid);
  assign slice_corr = |(slice_select & ret_corr);
  assign slice_uerr = |(slice_select & ret_uerr);
  assign slice_data = ({120{slice_select[0]}} & ret_data[119:0])
                    | ({120{slice_select[1]}} & ret_data[239:120])
                    | ({120{slice_select[2]}} & ret_data[359:240])
                    | ({120{slice_select[3]}} & ret_data[479:360]);

  assign returned = valid & slice_valid;

  // a hit returns the stash's word and flags, never the bank's
  always @(posedge clk_slot) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      corr <= 1'b0;
      uerr <= 1'b0;
    end else begin
      rvalid <= returned;
      corr <= returned & ~hit & slice_corr;
      uerr <= returned & ~hit & slice_uerr;
    end
  end

  mpt_clock_gate u_gate (
    .clk         (clk_slot),
    .enable      (returned),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock) begin
    rdata <= hit ? forward_data : slice_data;
  end

endmodule
