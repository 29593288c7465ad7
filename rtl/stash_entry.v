module stash_entry (
  input  wire         clk_slot,
  input  wire         scan_en,
  input  wire         load,
  input  wire         take_wr1,
  input  wire [11:0]  wr0_index,
  input  wire [3:0]   wr0_bank,
  input  wire [119:0] wr0_data,
  input  wire [15:0]  wr0_inject,
  input  wire [11:0]  wr1_index,
  input  wire [3:0]   wr1_bank,
  input  wire [119:0] wr1_data,
  output reg  [11:0]  index,
  output reg  [3:0]   bank,
  output reg  [119:0] data,
  output reg  [15:0]  inject
);

  wire gated_clock;

  mpt_clock_gate u_gate (
    .clk         (clk_slot),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // wr1 carries no injection, so a write from wr1 clears the mark
  always @(posedge gated_clock) begin
    index <= take_wr1 ? wr1_index : wr0_index;
    bank <= take_wr1 ? wr1_bank : wr0_bank;
    data <= take_wr1 ? wr1_data : wr0_data;
    inject <= take_wr1 ? 16'd0 : wr0_inject;
  end

endmodule
