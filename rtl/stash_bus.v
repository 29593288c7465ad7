module stash_bus #(
  parameter SLICE = 0
) (
  input  wire         clk_slot,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         rd0_claim,
  input  wire [3:0]   rd0_bank,
  input  wire [7:0]   rd0_row,
  input  wire         rd1_claim,
  input  wire [3:0]   rd1_bank,
  input  wire [7:0]   rd1_row,
  input  wire         rd1_b,

  input  wire         wr0_issue,
  input  wire [3:0]   wr0_bank,
  input  wire [7:0]   wr0_row,
  input  wire         wr0_b,
  input  wire [119:0] wr0_data,
  input  wire [15:0]  wr0_inject,
  input  wire         wr1_issue,
  input  wire [3:0]   wr1_bank,
  input  wire [7:0]   wr1_row,
  input  wire         wr1_b,
  input  wire [119:0] wr1_data,

  input  wire         drain_valid,
  input  wire [3:0]   drain_bank,
  input  wire [7:0]   drain_row,
  input  wire         drain_b,
  input  wire [119:0] drain_data,
  input  wire [15:0]  drain_inject,
  input  wire         drain_candidate,

  input  wire         walk,
  input  wire [8:0]   walk_count,

  output reg          acc_rd0_en,
  output reg  [1:0]   acc_rd0_bank,
  output reg  [7:0]   acc_rd0_row,
  output reg          acc_rd1_en,
  output reg  [1:0]   acc_rd1_bank,
  output reg  [7:0]   acc_rd1_row,
  output reg          acc_rd1_b,

  output reg          acc_wr0_en,
  output reg  [1:0]   acc_wr0_bank,
  output reg  [7:0]   acc_wr0_row,
  output reg          acc_wr0_b,
  output reg  [119:0] lane_data0,
  output reg  [15:0]  lane_inject0,
  output reg          lane_zero0,
  output reg          acc_wr1_en,
  output reg  [1:0]   acc_wr1_bank,
  output reg  [7:0]   acc_wr1_row,
  output reg          acc_wr1_b,
  output reg  [119:0] lane_data1,
  output reg  [15:0]  lane_inject1,
  output reg          lane_zero1
);

  localparam [1:0] SLICE_ID = SLICE[1:0];

  wire       rd0_here;
  wire       rd1_here;
  wire       wr0_here;
  wire       wr1_here;
  wire       drain_here;
  wire       drain_lane0;
  wire       drain_lane1;
  wire       lane0_load;
  wire       lane1_load;
  wire       lane0_gate;
  wire       lane1_gate;
  wire [1:0] lane0_bank;
  wire [7:0] lane0_row;
  wire       lane0_b;
  wire [1:0] lane1_bank;
  wire [7:0] lane1_row;
  wire       lane1_b;
  wire       lane0_gated_clock;
  wire       lane1_gated_clock;

  assign rd0_here = rd0_claim & (rd0_bank[3:2] == SLICE_ID);
  assign rd1_here = rd1_claim & (rd1_bank[3:2] == SLICE_ID);
  assign wr0_here = wr0_issue & (wr0_bank[3:2] == SLICE_ID);
  assign wr1_here = wr1_issue & (wr1_bank[3:2] == SLICE_ID);
  assign drain_here = drain_valid & (drain_bank[3:2] == SLICE_ID);

  // lane 0 carries wr0, lane 1 wr1, and the drain takes whichever is left
  assign drain_lane0 = drain_here & ~wr0_here;
  assign drain_lane1 = drain_here & wr0_here;

  // the walker owns both lanes while it runs and writes banks {count[0], lane}
  assign lane0_load = wr0_here | drain_lane0 | walk;
  assign lane1_load = wr1_here | drain_lane1 | walk;

  assign lane0_bank = wr0_here ? wr0_bank[1:0] : drain_lane0 ? drain_bank[1:0] : {walk_count[0], 1'b0};
  assign lane0_row = wr0_here ? wr0_row : drain_lane0 ? drain_row : walk_count[8:1];
  assign lane0_b = wr0_here ? wr0_b : drain_lane0 & drain_b;
  assign lane1_bank = wr1_here ? wr1_bank[1:0] : drain_lane1 ? drain_bank[1:0] : {walk_count[0], 1'b1};
  assign lane1_row = wr1_here ? wr1_row : drain_lane1 ? drain_row : walk_count[8:1];
  assign lane1_b = wr1_here ? wr1_b : drain_lane1 & drain_b;

  // reads
  always @(posedge clk_slot) begin
    if (!rst_n) begin
      acc_rd0_en <= 1'b0;
      acc_rd1_en <= 1'b0;
    end else begin
      acc_rd0_en <= rd0_here;
      acc_rd1_en <= rd1_here;
    end
  end

  // Each slice's copy loads only for its own reads, so synthesis cannot share one register
  // between the four buses, which leave the stash on opposite edges.
  always @(posedge clk_slot) begin
    if (rd0_here) begin
      acc_rd0_bank <= rd0_bank[1:0];
      acc_rd0_row <= rd0_row;
    end
    if (rd1_here) begin
      acc_rd1_bank <= rd1_bank[1:0];
      acc_rd1_row <= rd1_row;
      acc_rd1_b <= rd1_b;
    end
  end

  // write lanes
  always @(posedge clk_slot) begin
    if (!rst_n) begin
      acc_wr0_en <= 1'b0;
      acc_wr1_en <= 1'b0;
    end else begin
      acc_wr0_en <= lane0_load;
      acc_wr1_en <= lane1_load;
    end
  end

  always @(posedge clk_slot) begin
    acc_wr0_bank <= lane0_bank;
    acc_wr0_row <= lane0_row;
    acc_wr0_b <= lane0_b;
    acc_wr1_bank <= lane1_bank;
    acc_wr1_row <= lane1_row;
    acc_wr1_b <= lane1_b;
  end

  // The data gates open on any drain candidate in this slice rather than on the pick, which
  // keeps the gate enables out of the loop's longest path. The walker meets no drain, so its
  // lanes load zero data and no injection.
  assign lane0_gate = wr0_here | walk | drain_candidate;
  assign lane1_gate = wr1_here | walk | (drain_candidate & wr0_here);

  mpt_clock_gate u_gate_lane0 (
    .clk         (clk_slot),
    .enable      (lane0_gate),
    .test_enable (scan_en),
    .gated_clock (lane0_gated_clock)
  );

  // The zero flags load behind the lane gates too. A slice reads them only with its write
  // enable, and a gate is open whenever its lane loads, so each bus keeps a flag of its own
  // where synthesis had merged all four into one register for both edges.
  always @(posedge lane0_gated_clock) begin
    lane_zero0 <= walk;
    lane_data0 <= wr0_here ? wr0_data : drain_data;
    lane_inject0 <= wr0_here ? wr0_inject : drain_inject;
  end

  mpt_clock_gate u_gate_lane1 (
    .clk         (clk_slot),
    .enable      (lane1_gate),
    .test_enable (scan_en),
    .gated_clock (lane1_gated_clock)
  );

  always @(posedge lane1_gated_clock) begin
    lane_zero1 <= walk;
    lane_data1 <= wr1_here ? wr1_data : drain_data;
    lane_inject1 <= wr1_here ? 16'd0 : drain_inject;
  end

endmodule
