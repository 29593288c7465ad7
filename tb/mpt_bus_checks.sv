`timescale 1ns/1ps

// The stash's outputs to the four slices, judged at every slot edge against the bench's own
// reset and initialization slots. Slot s is seen at the slot edge that ends it and judged at
// the next falling clk_bank edge, once the bench has taken in the same slot. The names relied
// on are the s0_ to s3_ bus wires, clk_slot and test_mode of mpt_top, and the bench's
// edge_count, engine_on, bank_a, bank_b, slot_a, slot_b, init_done and fail.
module mpt_bus_checks (
  input wire        clk_slot,
  input wire        clk_bank,
  input wire        test_mode,
  input wire [15:0] enables,
  input wire [7:0]  zeros,
  input wire [15:0] banks,
  input wire [63:0] rows
);

  reg [15:0] seen_enables;
  reg [7:0]  seen_zeros;
  reg [15:0] seen_banks;
  reg [63:0] seen_rows;
  reg        pending;
  integer    seen_slot;
  integer    walk_step;
  integer    walk_last;
  integer    quiet_bank;
  integer    quiet_slot;
  integer    walk_slots;
  integer    walk_passes;
  integer    k;
  reg [1:0]  lane_banks [0:1];
  reg [7:0]  lane_rows [0:1];
  reg [7:0]  walk_row;
  reg        walk_high;
  reg [7:0]  zero_writes;

  initial begin
    pending = 1'b0;
    walk_step = -1;
    walk_last = -1;
    quiet_bank = 0;
    quiet_slot = 0;
    walk_slots = 0;
    walk_passes = 0;
  end

  always @(posedge clk_slot) begin
    if (!test_mode && mpt_tb.engine_on) begin
      seen_enables = enables;
      seen_zeros = zeros;
      seen_banks = banks;
      seen_rows = rows;
      seen_slot = mpt_tb.edge_count / 2 - 1;
      pending = 1'b1;
    end
  end

  always @(negedge clk_bank) begin
    if (pending) begin
      pending = 1'b0;

      // nothing while the loop sees the image of a bank reset, or while the stash is in reset
      if (mpt_tb.bank_b > mpt_tb.bank_a && seen_slot >= mpt_tb.bank_a + 2 && seen_slot <= mpt_tb.bank_b + 1) begin
        quiet_bank = quiet_bank + 1;
        if (seen_enables != 16'd0) begin
          $display("  slot %0d: slice bus enables %b during a bank reset", seen_slot, seen_enables);
          mpt_tb.fail("stash issued to the slices while the loop saw a bank reset");
        end
      end
      if (seen_slot >= mpt_tb.slot_a + 2 && seen_slot <= mpt_tb.slot_b + 1) begin
        quiet_slot = quiet_slot + 1;
        if (seen_enables != 16'd0) begin
          $display("  slot %0d: slice bus enables %b during a slot reset", seen_slot, seen_enables);
          mpt_tb.fail("stash issued to the slices while it was in reset");
        end
      end

      // A walker slot writes zero on both lanes of every slice, banks 0 and 1 and then 2 and 3
      // of one row, and carries no read. A walk counts its steps from its first slot, so a
      // restart after a bank reset begins at row 0 again. The zero codes load behind the lane
      // gates and count only with their write enables.
      for (k = 0; k < 8; k = k + 1)
        zero_writes[k] = seen_zeros[k] & seen_enables[4 * (k / 2) + 2 + k % 2];
      if (zero_writes != 8'd0) begin
        walk_step = (walk_last == seen_slot - 1) ? walk_step + 1 : 0;
        walk_last = seen_slot;
        walk_slots = walk_slots + 1;
        walk_row = walk_step / 2;
        walk_high = walk_step % 2;
        if (zero_writes != 8'hff || seen_enables != 16'b1100_1100_1100_1100) begin
          $display("  slot %0d: slice bus enables %b, zero writes %b", seen_slot, seen_enables, zero_writes);
          mpt_tb.fail("walker slot without both zero writes on every slice, or with a read");
        end
        for (k = 0; k < 4; k = k + 1) begin
          lane_banks[0] = seen_banks[4 * k +: 2];
          lane_banks[1] = seen_banks[4 * k + 2 +: 2];
          lane_rows[0] = seen_rows[16 * k +: 8];
          lane_rows[1] = seen_rows[16 * k + 8 +: 8];
          if (lane_rows[0] != walk_row || lane_rows[1] != walk_row || lane_banks[0][1] != walk_high
              || lane_banks[1][1] != walk_high || lane_banks[0][0] == lane_banks[1][0]) begin
            $display("  slot %0d, walk step %0d, slice %0d: banks %0d and %0d, rows %0d and %0d", seen_slot, walk_step, k,
                     lane_banks[0], lane_banks[1], lane_rows[0], lane_rows[1]);
            mpt_tb.fail("walker writes out of order");
          end
        end
        if (seen_slot >= mpt_tb.init_done) begin
          $display("  slot %0d: walker write, initialization due to complete in slot %0d", seen_slot, mpt_tb.init_done);
          mpt_tb.fail("walker write after the initialization completed");
        end
      end

      // the slot before ready rises closes a full pass of 512 steps
      if (seen_slot == mpt_tb.init_done - 1) begin
        walk_passes = walk_passes + 1;
        if (walk_last != seen_slot || walk_step != 511) begin
          $display("  slot %0d: last walker slot %0d at step %0d", seen_slot, walk_last, walk_step);
          mpt_tb.fail("initialization completes without a full walk just before it");
        end
      end
    end
  end

  final
    $display("bus checks: %0d slots quiet for bank resets, %0d for slot resets, %0d walker slots, %0d full walks",
             quiet_bank, quiet_slot, walk_slots, walk_passes);

endmodule

bind mpt_top mpt_bus_checks u_bus_checks (
  .clk_slot  (clk_slot),
  .clk_bank  (clk_bank),
  .test_mode (test_mode),
  .enables   ({s3_acc_wr1_en, s3_acc_wr0_en, s3_acc_rd1_en, s3_acc_rd0_en, s2_acc_wr1_en, s2_acc_wr0_en, s2_acc_rd1_en, s2_acc_rd0_en, s1_acc_wr1_en, s1_acc_wr0_en, s1_acc_rd1_en, s1_acc_rd0_en, s0_acc_wr1_en, s0_acc_wr0_en, s0_acc_rd1_en, s0_acc_rd0_en}),
  .zeros     ({s3_lane_zero1, s3_lane_zero0, s2_lane_zero1, s2_lane_zero0, s1_lane_zero1, s1_lane_zero0, s0_lane_zero1, s0_lane_zero0}),
  .banks     ({s3_acc_wr1_bank, s3_acc_wr0_bank, s2_acc_wr1_bank, s2_acc_wr0_bank, s1_acc_wr1_bank, s1_acc_wr0_bank, s0_acc_wr1_bank, s0_acc_wr0_bank}),
  .rows      ({s3_acc_wr1_row, s3_acc_wr0_row, s2_acc_wr1_row, s2_acc_wr0_row, s1_acc_wr1_row, s1_acc_wr0_row, s0_acc_wr1_row, s0_acc_wr0_row})
);
