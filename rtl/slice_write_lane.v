module slice_write_lane (
  input  wire         clk_slot,
  input  wire         scan_en,
  input  wire         load,
  input  wire [119:0] data,
  input  wire [15:0]  inject,
  input  wire         zero,
  output wire [127:0] codeword
);

  wire         lane_clock;
  reg  [119:0] data_q;
  reg  [15:0]  inject_q;
  wire [127:0] encoded;
  wire [127:0] flip_a;
  wire [127:0] flip_b;

  mpt_clock_gate u_lane_gate (
    .clk         (clk_slot),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  // the code is linear, so zero data encodes to the all-zero codeword
  always @(posedge lane_clock) begin
    data_q <= zero ? 120'd0 : data;
    inject_q <= inject;
  end

  slice_ecc_encode u_encode (
    .data     (data_q),
    .codeword (encoded)
  );

  // injection flips
  assign flip_a = {127'd0, inject_q[14]} << inject_q[6:0];
  assign flip_b = {127'd0, inject_q[15]} << inject_q[13:7];
  assign codeword = encoded ^ flip_a ^ flip_b;

endmodule
