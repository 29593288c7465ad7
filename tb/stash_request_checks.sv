`timescale 1ns/1ps

// The stash's write data registers must not be clocked, and must hold, in every slot without a
// valid write on their port. Their clock gates are enabled by the port's valid bit, so a gate
// that opens anyway costs clock power and shows nowhere at the block's ports. Only register
// writes on port 0 change the port's data without a table write, so the hold is seen on port 0
// alone, and the gated clocks are counted on both. Slot values are sampled at the falling
// clk_slot edge, between loads. The names relied on are the ports, data registers and gated
// clocks of stash_request, and the bench's test_mode and fail.
module stash_request_checks (
  input wire         clk_slot,
  input wire         scan_en,
  input wire         wr0_gated_clock,
  input wire         wr1_gated_clock,
  input wire         port_wr0_valid,
  input wire [119:0] port_wr0_data,
  input wire [15:0]  port_wr0_inject,
  input wire         port_wr1_valid,
  input wire [119:0] port_wr1_data,
  input wire [119:0] req_wr0_data,
  input wire [15:0]  req_wr0_inject,
  input wire [119:0] req_wr1_data
);

  reg         judge0;
  reg         judge1;
  reg [119:0] held0_data;
  reg [15:0]  held0_inject;
  reg [119:0] held1_data;
  integer     idle0;
  integer     idle1;
  integer     differing0;
  integer     differing1;
  integer     pulses0;
  integer     pulses1;

  initial begin
    judge0 = 1'b0;
    judge1 = 1'b0;
    idle0 = 0;
    idle1 = 0;
    differing0 = 0;
    differing1 = 0;
    pulses0 = 0;
    pulses1 = 0;
  end

  always @(posedge wr0_gated_clock)
    pulses0 = pulses0 + 1;

  always @(posedge wr1_gated_clock)
    pulses1 = pulses1 + 1;

  always @(negedge clk_slot) begin
    if (judge0) begin
      idle0 = idle0 + 1;
      if (pulses0 != 0)
        mpt_tb.fail("stash write data clock of port 0 pulsed in a slot without a write");
      if (req_wr0_data !== held0_data || req_wr0_inject !== held0_inject) begin
        $display("  port 0 write data register %h, was %h", req_wr0_data, held0_data);
        mpt_tb.fail("stash write data register of port 0 loaded in a slot without a write");
      end
    end
    if (judge1) begin
      idle1 = idle1 + 1;
      if (pulses1 != 0)
        mpt_tb.fail("stash write data clock of port 1 pulsed in a slot without a write");
      if (req_wr1_data !== held1_data) begin
        $display("  port 1 write data register %h, was %h", req_wr1_data, held1_data);
        mpt_tb.fail("stash write data register of port 1 loaded in a slot without a write");
      end
    end

    // the coming edge must not load a port without a valid write
    judge0 = !port_wr0_valid && !scan_en && !mpt_tb.test_mode;
    judge1 = !port_wr1_valid && !scan_en && !mpt_tb.test_mode;
    held0_data = req_wr0_data;
    held0_inject = req_wr0_inject;
    held1_data = req_wr1_data;
    pulses0 = 0;
    pulses1 = 0;
    if (judge0 && (port_wr0_data !== req_wr0_data || port_wr0_inject !== req_wr0_inject))
      differing0 = differing0 + 1;
    if (judge1 && port_wr1_data !== req_wr1_data)
      differing1 = differing1 + 1;
  end

  final
    $display("request checks: %0d and %0d slots without a write on ports 0 and 1, %0d and %0d of them with other data at the port",
             idle0, idle1, differing0, differing1);

endmodule

bind stash_request stash_request_checks u_request_checks (
  .clk_slot        (clk_slot),
  .scan_en         (scan_en),
  .wr0_gated_clock (wr0_gated_clock),
  .wr1_gated_clock (wr1_gated_clock),
  .port_wr0_valid  (port_wr0_valid),
  .port_wr0_data   (port_wr0_data),
  .port_wr0_inject (port_wr0_inject),
  .port_wr1_valid  (port_wr1_valid),
  .port_wr1_data   (port_wr1_data),
  .req_wr0_data    (req_wr0_data),
  .req_wr0_inject  (req_wr0_inject),
  .req_wr1_data    (req_wr1_data)
);
