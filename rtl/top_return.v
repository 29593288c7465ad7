module top_return (
  input  wire         clk_slot,
  input  wire         scan_en,
  input  wire         rst_slot_q,

  input  wire         port_rd0_rvalid,
  input  wire [119:0] port_rd0_rdata,
  input  wire         port_rd0_uerr,
  input  wire         port_rd1_rvalid,
  input  wire [119:0] port_rd1_rdata,
  input  wire         port_rd1_uerr,
  input  wire         register_valid,
  input  wire [31:0]  register_value,

  output reg          rd0_rvalid,
  output reg  [119:0] rd0_rdata,
  output reg          rd0_rerr,
  output reg          rd1_rvalid,
  output reg  [119:0] rd1_rdata,
  output reg          rd1_rerr
);

  wire rd0_clock;
  wire rd1_clock;

  // a register read leaves its slot's rd0 table read refused, so the two never meet
  always @(posedge clk_slot) begin
    if (!rst_slot_q) begin
      rd0_rvalid <= 1'b0;
      rd1_rvalid <= 1'b0;
    end else begin
      rd0_rvalid <= port_rd0_rvalid | register_valid;
      rd1_rvalid <= port_rd1_rvalid;
    end
  end

  always @(posedge clk_slot) begin
    rd0_rerr <= port_rd0_uerr;
    rd1_rerr <= port_rd1_uerr;
  end

  mpt_clock_gate u_rd0_gate (
    .clk         (clk_slot),
    .enable      (port_rd0_rvalid | register_valid),
    .test_enable (scan_en),
    .gated_clock (rd0_clock)
  );

  mpt_clock_gate u_rd1_gate (
    .clk         (clk_slot),
    .enable      (port_rd1_rvalid),
    .test_enable (scan_en),
    .gated_clock (rd1_clock)
  );

  always @(posedge rd0_clock) begin
    rd0_rdata <= register_valid ? {88'd0, register_value} : port_rd0_rdata;
  end

  always @(posedge rd1_clock) begin
    rd1_rdata <= port_rd1_rdata;
  end

endmodule
