// A slice's write lane must store the same codeword whatever its data, mark and zero code hold
// in a slot without a load, and whatever the position fields of a mark hold while their flip
// bit is clear. Two lanes share the load and take inputs that may differ only there.
module write_lane_ignored_proof (
  input wire         clk_slot,
  input wire         load,
  input wire [119:0] data_a,
  input wire [119:0] data_b,
  input wire [15:0]  inject_a,
  input wire [15:0]  inject_b,
  input wire         zero_a,
  input wire         zero_b
);

  wire [127:0] codeword_a;
  wire [127:0] codeword_b;

  always @* begin
    if (load) begin
      assume (zero_a == zero_b);
      assume (zero_a || data_a == data_b);
      assume (inject_a[15:14] == inject_b[15:14]);
      assume (!inject_a[14] || inject_a[6:0] == inject_b[6:0]);
      assume (!inject_a[15] || inject_a[13:7] == inject_b[13:7]);
    end
  end

  slice_write_lane u_lane_a (
    .clk_slot (clk_slot),
    .scan_en  (1'b0),
    .load     (load),
    .data     (data_a),
    .inject   (inject_a),
    .zero     (zero_a),
    .codeword (codeword_a)
  );

  slice_write_lane u_lane_b (
    .clk_slot (clk_slot),
    .scan_en  (1'b0),
    .load     (load),
    .data     (data_b),
    .inject   (inject_b),
    .zero     (zero_b),
    .codeword (codeword_b)
  );

  always @*
    assert (codeword_a == codeword_b);

endmodule
