module mpt_stash #(
  parameter STASH_DEPTH = 24
) (
  input  wire           clk_slot,
  input  wire           rst_slot_n,
  input  wire           scan_en,
  input  wire           test_mode,
  input  wire [1:0]     scan_in,
  output wire [1:0]     scan_out,

  input  wire           port_rd0_valid,
  input  wire [11:0]    port_rd0_index,
  input  wire           port_rd1_valid,
  input  wire [11:0]    port_rd1_index,
  input  wire           port_wr0_valid,
  input  wire [11:0]    port_wr0_index,
  input  wire [119:0]   port_wr0_data,
  input  wire [15:0]    port_wr0_inject,
  input  wire           port_wr1_valid,
  input  wire [11:0]    port_wr1_index,
  input  wire [119:0]   port_wr1_data,

  output wire           port_rd0_rvalid,
  output wire [119:0]   port_rd0_rdata,
  output wire           port_rd0_corr,
  output wire           port_rd0_uerr,
  output wire           port_rd1_rvalid,
  output wire [119:0]   port_rd1_rdata,
  output wire           port_rd1_corr,
  output wire           port_rd1_uerr,
  output wire [4:0]     port_free,
  output wire           port_init_busy,

  input  wire [31:0]    cfg_seed,
  input  wire           cfg_init,
  input  wire           cfg_bank_reset,

  output wire           s0_acc_rd0_en,
  output wire [1:0]     s0_acc_rd0_bank,
  output wire [7:0]     s0_acc_rd0_row,
  output wire           s0_acc_rd1_en,
  output wire [1:0]     s0_acc_rd1_bank,
  output wire [7:0]     s0_acc_rd1_row,
  output wire           s0_acc_rd1_b,
  output wire           s0_acc_wr0_en,
  output wire [1:0]     s0_acc_wr0_bank,
  output wire [7:0]     s0_acc_wr0_row,
  output wire           s0_acc_wr0_b,
  output wire [119:0]   s0_lane_data0,
  output wire [15:0]    s0_lane_inject0,
  output wire           s0_lane_zero0,
  output wire           s0_acc_wr1_en,
  output wire [1:0]     s0_acc_wr1_bank,
  output wire [7:0]     s0_acc_wr1_row,
  output wire           s0_acc_wr1_b,
  output wire [119:0]   s0_lane_data1,
  output wire [15:0]    s0_lane_inject1,
  output wire           s0_lane_zero1,
  input  wire           s0_ret_rd0_valid,
  input  wire [119:0]   s0_ret_rd0_data,
  input  wire           s0_ret_rd0_corr,
  input  wire           s0_ret_rd0_uerr,
  input  wire           s0_ret_rd1_valid,
  input  wire [119:0]   s0_ret_rd1_data,
  input  wire           s0_ret_rd1_corr,
  input  wire           s0_ret_rd1_uerr,

  output wire           s1_acc_rd0_en,
  output wire [1:0]     s1_acc_rd0_bank,
  output wire [7:0]     s1_acc_rd0_row,
  output wire           s1_acc_rd1_en,
  output wire [1:0]     s1_acc_rd1_bank,
  output wire [7:0]     s1_acc_rd1_row,
  output wire           s1_acc_rd1_b,
  output wire           s1_acc_wr0_en,
  output wire [1:0]     s1_acc_wr0_bank,
  output wire [7:0]     s1_acc_wr0_row,
  output wire           s1_acc_wr0_b,
  output wire [119:0]   s1_lane_data0,
  output wire [15:0]    s1_lane_inject0,
  output wire           s1_lane_zero0,
  output wire           s1_acc_wr1_en,
  output wire [1:0]     s1_acc_wr1_bank,
  output wire [7:0]     s1_acc_wr1_row,
  output wire           s1_acc_wr1_b,
  output wire [119:0]   s1_lane_data1,
  output wire [15:0]    s1_lane_inject1,
  output wire           s1_lane_zero1,
  input  wire           s1_ret_rd0_valid,
  input  wire [119:0]   s1_ret_rd0_data,
  input  wire           s1_ret_rd0_corr,
  input  wire           s1_ret_rd0_uerr,
  input  wire           s1_ret_rd1_valid,
  input  wire [119:0]   s1_ret_rd1_data,
  input  wire           s1_ret_rd1_corr,
  input  wire           s1_ret_rd1_uerr,

  output wire           s2_acc_rd0_en,
  output wire [1:0]     s2_acc_rd0_bank,
  output wire [7:0]     s2_acc_rd0_row,
  output wire           s2_acc_rd1_en,
  output wire [1:0]     s2_acc_rd1_bank,
  output wire [7:0]     s2_acc_rd1_row,
  output wire           s2_acc_rd1_b,
  output wire           s2_acc_wr0_en,
  output wire [1:0]     s2_acc_wr0_bank,
  output wire [7:0]     s2_acc_wr0_row,
  output wire           s2_acc_wr0_b,
  output wire [119:0]   s2_lane_data0,
  output wire [15:0]    s2_lane_inject0,
  output wire           s2_lane_zero0,
  output wire           s2_acc_wr1_en,
  output wire [1:0]     s2_acc_wr1_bank,
  output wire [7:0]     s2_acc_wr1_row,
  output wire           s2_acc_wr1_b,
  output wire [119:0]   s2_lane_data1,
  output wire [15:0]    s2_lane_inject1,
  output wire           s2_lane_zero1,
  input  wire           s2_ret_rd0_valid,
  input  wire [119:0]   s2_ret_rd0_data,
  input  wire           s2_ret_rd0_corr,
  input  wire           s2_ret_rd0_uerr,
  input  wire           s2_ret_rd1_valid,
  input  wire [119:0]   s2_ret_rd1_data,
  input  wire           s2_ret_rd1_corr,
  input  wire           s2_ret_rd1_uerr,

  output wire           s3_acc_rd0_en,
  output wire [1:0]     s3_acc_rd0_bank,
  output wire [7:0]     s3_acc_rd0_row,
  output wire           s3_acc_rd1_en,
  output wire [1:0]     s3_acc_rd1_bank,
  output wire [7:0]     s3_acc_rd1_row,
  output wire           s3_acc_rd1_b,
  output wire           s3_acc_wr0_en,
  output wire [1:0]     s3_acc_wr0_bank,
  output wire [7:0]     s3_acc_wr0_row,
  output wire           s3_acc_wr0_b,
  output wire [119:0]   s3_lane_data0,
  output wire [15:0]    s3_lane_inject0,
  output wire           s3_lane_zero0,
  output wire           s3_acc_wr1_en,
  output wire [1:0]     s3_acc_wr1_bank,
  output wire [7:0]     s3_acc_wr1_row,
  output wire           s3_acc_wr1_b,
  output wire [119:0]   s3_lane_data1,
  output wire [15:0]    s3_lane_inject1,
  output wire           s3_lane_zero1,
  input  wire           s3_ret_rd0_valid,
  input  wire [119:0]   s3_ret_rd0_data,
  input  wire           s3_ret_rd0_corr,
  input  wire           s3_ret_rd0_uerr,
  input  wire           s3_ret_rd1_valid,
  input  wire [119:0]   s3_ret_rd1_data,
  input  wire           s3_ret_rd1_corr,
  input  wire           s3_ret_rd1_uerr
);

  reg          rst_n;
  wire [31:0]  seed;
  wire         walk;
  wire [8:0]   walk_count;

  wire         req_init;
  wire         req_rd0_valid;
  wire [11:0]  req_rd0_index;
  wire [3:0]   req_rd0_bank;
  wire         req_rd1_valid;
  wire [11:0]  req_rd1_index;
  wire [3:0]   req_rd1_bank;
  wire         req_wr0_valid;
  wire [11:0]  req_wr0_index;
  wire [3:0]   req_wr0_bank;
  wire [119:0] req_wr0_data;
  wire [15:0]  req_wr0_inject;
  wire         req_wr1_valid;
  wire [11:0]  req_wr1_index;
  wire [3:0]   req_wr1_bank;
  wire [119:0] req_wr1_data;
  wire         req_rd1_b;
  wire         req_wr0_room;
  wire         req_wr0_b;
  wire         req_wr1_room;
  wire         req_wr1_after_read;
  wire         req_same_bank;
  wire         next_wr0_valid;
  wire         next_wr1_valid;
  wire         next_rd0_valid;
  wire [3:0]   next_rd0_bank;
  wire         next_rd1_valid;
  wire [3:0]   next_rd1_bank;
  wire [11:0]  next_wr0_index;
  wire [3:0]   next_wr0_bank;
  wire [11:0]  next_wr1_index;
  wire [3:0]   next_wr1_bank;

  wire [STASH_DEPTH-1:0]     entry_valid;
  wire [12*STASH_DEPTH-1:0]  entry_index;
  wire [120*STASH_DEPTH-1:0] entry_data;
  wire         rd0_claim;
  wire         rd1_claim;
  wire         wr0_issue;
  wire         wr1_issue;
  wire         wr1_b;
  wire         drain_valid;
  wire [3:0]   drain_bank;
  wire [7:0]   drain_row;
  wire         drain_b;
  wire [119:0] drain_data;
  wire [15:0]  drain_inject;
  wire [3:0]   drain_candidate;

  wire         rd0_hit;
  wire [119:0] rd0_forward;
  wire         rd1_hit;
  wire [119:0] rd1_forward;
  wire         rd0_valid_late;
  wire         rd0_hit_late;
  wire [1:0]   rd0_slice_late;
  wire [119:0] rd0_forward_late;
  wire         rd1_valid_late;
  wire         rd1_hit_late;
  wire [1:0]   rd1_slice_late;
  wire [119:0] rd1_forward_late;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  always @(posedge clk_slot) begin
    rst_n <= rst_slot_n;
  end

  // edge 2
  stash_walker u_walker (
    .clk_slot   (clk_slot),
    .rst_n      (rst_n),
    .init       (req_init),
    .cfg_seed   (cfg_seed),
    .bank_reset (cfg_bank_reset),
    .seed       (seed),
    .busy       (port_init_busy),
    .walk       (walk),
    .count      (walk_count)
  );

  stash_request u_request (
    .clk_slot           (clk_slot),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .seed               (seed),
    .cfg_init           (cfg_init),
    .port_rd0_valid     (port_rd0_valid),
    .port_rd0_index     (port_rd0_index),
    .port_rd1_valid     (port_rd1_valid),
    .port_rd1_index     (port_rd1_index),
    .port_wr0_valid     (port_wr0_valid),
    .port_wr0_index     (port_wr0_index),
    .port_wr0_data      (port_wr0_data),
    .port_wr0_inject    (port_wr0_inject),
    .port_wr1_valid     (port_wr1_valid),
    .port_wr1_index     (port_wr1_index),
    .port_wr1_data      (port_wr1_data),
    .req_init           (req_init),
    .req_rd0_valid      (req_rd0_valid),
    .req_rd0_index      (req_rd0_index),
    .req_rd0_bank       (req_rd0_bank),
    .req_rd1_valid      (req_rd1_valid),
    .req_rd1_index      (req_rd1_index),
    .req_rd1_bank       (req_rd1_bank),
    .req_wr0_valid      (req_wr0_valid),
    .req_wr0_index      (req_wr0_index),
    .req_wr0_bank       (req_wr0_bank),
    .req_wr0_data       (req_wr0_data),
    .req_wr0_inject     (req_wr0_inject),
    .req_wr1_valid      (req_wr1_valid),
    .req_wr1_index      (req_wr1_index),
    .req_wr1_bank       (req_wr1_bank),
    .req_wr1_data       (req_wr1_data),
    .req_rd1_b          (req_rd1_b),
    .req_wr0_room       (req_wr0_room),
    .req_wr0_b          (req_wr0_b),
    .req_wr1_room       (req_wr1_room),
    .req_wr1_after_read (req_wr1_after_read),
    .req_same_bank      (req_same_bank),
    .next_wr0_valid     (next_wr0_valid),
    .next_wr1_valid     (next_wr1_valid),
    .next_rd0_valid     (next_rd0_valid),
    .next_rd0_bank      (next_rd0_bank),
    .next_rd1_valid     (next_rd1_valid),
    .next_rd1_bank      (next_rd1_bank),
    .next_wr0_index     (next_wr0_index),
    .next_wr0_bank      (next_wr0_bank),
    .next_wr1_index     (next_wr1_index),
    .next_wr1_bank      (next_wr1_bank)
  );

  // edge 3
  stash_loop #(
    .DEPTH (STASH_DEPTH)
  ) u_loop (
    .clk_slot        (clk_slot),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .walker_busy     (port_init_busy),
    .bank_reset      (cfg_bank_reset),
    .clear           (req_init),
    .rd0_valid       (req_rd0_valid),
    .rd0_bank        (req_rd0_bank),
    .rd1_valid       (req_rd1_valid),
    .rd1_bank        (req_rd1_bank),
    .wr0_valid       (req_wr0_valid),
    .wr0_index       (req_wr0_index),
    .wr0_bank        (req_wr0_bank),
    .wr0_data        (req_wr0_data),
    .wr0_inject      (req_wr0_inject),
    .wr1_valid       (req_wr1_valid),
    .wr1_index       (req_wr1_index),
    .wr1_bank        (req_wr1_bank),
    .wr1_data        (req_wr1_data),
    .wr0_room        (req_wr0_room),
    .wr1_room        (req_wr1_room),
    .wr1_after_read  (req_wr1_after_read),
    .same_bank       (req_same_bank),
    .next_wr0_valid  (next_wr0_valid),
    .next_wr1_valid  (next_wr1_valid),
    .next_rd0_valid  (next_rd0_valid),
    .next_rd0_bank   (next_rd0_bank),
    .next_rd1_valid  (next_rd1_valid),
    .next_rd1_bank   (next_rd1_bank),
    .next_wr0_index  (next_wr0_index),
    .next_wr0_bank   (next_wr0_bank),
    .next_wr1_index  (next_wr1_index),
    .next_wr1_bank   (next_wr1_bank),
    .entry_valid     (entry_valid),
    .entry_index     (entry_index),
    .entry_data      (entry_data),
    .rd0_claim       (rd0_claim),
    .rd1_claim       (rd1_claim),
    .wr0_issue       (wr0_issue),
    .wr1_issue       (wr1_issue),
    .wr1_b           (wr1_b),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_b         (drain_b),
    .drain_data      (drain_data),
    .drain_inject    (drain_inject),
    .drain_candidate (drain_candidate),
    .free_count      (port_free)
  );

  // reads see the entries as they stood before this update
  stash_forward #(
    .DEPTH (STASH_DEPTH)
  ) u_forward_rd0 (
    .read_valid  (req_rd0_valid),
    .read_index  (req_rd0_index),
    .entry_valid (entry_valid),
    .entry_index (entry_index),
    .entry_data  (entry_data),
    .hit         (rd0_hit),
    .data        (rd0_forward)
  );

  stash_forward #(
    .DEPTH (STASH_DEPTH)
  ) u_forward_rd1 (
    .read_valid  (req_rd1_valid),
    .read_index  (req_rd1_index),
    .entry_valid (entry_valid),
    .entry_index (entry_index),
    .entry_data  (entry_data),
    .hit         (rd1_hit),
    .data        (rd1_forward)
  );

  // slice buses
  stash_bus #(
    .SLICE (0)
  ) u_bus0 (
    .clk_slot        (clk_slot),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd0_claim       (rd0_claim),
    .rd0_bank        (req_rd0_bank),
    .rd0_row         (req_rd0_index[11:4]),
    .rd1_claim       (rd1_claim),
    .rd1_bank        (req_rd1_bank),
    .rd1_row         (req_rd1_index[11:4]),
    .rd1_b           (req_rd1_b),
    .wr0_issue       (wr0_issue),
    .wr0_bank        (req_wr0_bank),
    .wr0_row         (req_wr0_index[11:4]),
    .wr0_b           (req_wr0_b),
    .wr0_data        (req_wr0_data),
    .wr0_inject      (req_wr0_inject),
    .wr1_issue       (wr1_issue),
    .wr1_bank        (req_wr1_bank),
    .wr1_row         (req_wr1_index[11:4]),
    .wr1_b           (wr1_b),
    .wr1_data        (req_wr1_data),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_b         (drain_b),
    .drain_data      (drain_data),
    .drain_inject    (drain_inject),
    .drain_candidate (drain_candidate[0]),
    .walk            (walk),
    .walk_count      (walk_count),
    .acc_rd0_en      (s0_acc_rd0_en),
    .acc_rd0_bank    (s0_acc_rd0_bank),
    .acc_rd0_row     (s0_acc_rd0_row),
    .acc_rd1_en      (s0_acc_rd1_en),
    .acc_rd1_bank    (s0_acc_rd1_bank),
    .acc_rd1_row     (s0_acc_rd1_row),
    .acc_rd1_b       (s0_acc_rd1_b),
    .acc_wr0_en      (s0_acc_wr0_en),
    .acc_wr0_bank    (s0_acc_wr0_bank),
    .acc_wr0_row     (s0_acc_wr0_row),
    .acc_wr0_b       (s0_acc_wr0_b),
    .lane_data0      (s0_lane_data0),
    .lane_inject0    (s0_lane_inject0),
    .lane_zero0      (s0_lane_zero0),
    .acc_wr1_en      (s0_acc_wr1_en),
    .acc_wr1_bank    (s0_acc_wr1_bank),
    .acc_wr1_row     (s0_acc_wr1_row),
    .acc_wr1_b       (s0_acc_wr1_b),
    .lane_data1      (s0_lane_data1),
    .lane_inject1    (s0_lane_inject1),
    .lane_zero1      (s0_lane_zero1)
  );

  stash_bus #(
    .SLICE (1)
  ) u_bus1 (
    .clk_slot        (clk_slot),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd0_claim       (rd0_claim),
    .rd0_bank        (req_rd0_bank),
    .rd0_row         (req_rd0_index[11:4]),
    .rd1_claim       (rd1_claim),
    .rd1_bank        (req_rd1_bank),
    .rd1_row         (req_rd1_index[11:4]),
    .rd1_b           (req_rd1_b),
    .wr0_issue       (wr0_issue),
    .wr0_bank        (req_wr0_bank),
    .wr0_row         (req_wr0_index[11:4]),
    .wr0_b           (req_wr0_b),
    .wr0_data        (req_wr0_data),
    .wr0_inject      (req_wr0_inject),
    .wr1_issue       (wr1_issue),
    .wr1_bank        (req_wr1_bank),
    .wr1_row         (req_wr1_index[11:4]),
    .wr1_b           (wr1_b),
    .wr1_data        (req_wr1_data),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_b         (drain_b),
    .drain_data      (drain_data),
    .drain_inject    (drain_inject),
    .drain_candidate (drain_candidate[1]),
    .walk            (walk),
    .walk_count      (walk_count),
    .acc_rd0_en      (s1_acc_rd0_en),
    .acc_rd0_bank    (s1_acc_rd0_bank),
    .acc_rd0_row     (s1_acc_rd0_row),
    .acc_rd1_en      (s1_acc_rd1_en),
    .acc_rd1_bank    (s1_acc_rd1_bank),
    .acc_rd1_row     (s1_acc_rd1_row),
    .acc_rd1_b       (s1_acc_rd1_b),
    .acc_wr0_en      (s1_acc_wr0_en),
    .acc_wr0_bank    (s1_acc_wr0_bank),
    .acc_wr0_row     (s1_acc_wr0_row),
    .acc_wr0_b       (s1_acc_wr0_b),
    .lane_data0      (s1_lane_data0),
    .lane_inject0    (s1_lane_inject0),
    .lane_zero0      (s1_lane_zero0),
    .acc_wr1_en      (s1_acc_wr1_en),
    .acc_wr1_bank    (s1_acc_wr1_bank),
    .acc_wr1_row     (s1_acc_wr1_row),
    .acc_wr1_b       (s1_acc_wr1_b),
    .lane_data1      (s1_lane_data1),
    .lane_inject1    (s1_lane_inject1),
    .lane_zero1      (s1_lane_zero1)
  );

  stash_bus #(
    .SLICE (2)
  ) u_bus2 (
    .clk_slot        (clk_slot),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd0_claim       (rd0_claim),
    .rd0_bank        (req_rd0_bank),
    .rd0_row         (req_rd0_index[11:4]),
    .rd1_claim       (rd1_claim),
    .rd1_bank        (req_rd1_bank),
    .rd1_row         (req_rd1_index[11:4]),
    .rd1_b           (req_rd1_b),
    .wr0_issue       (wr0_issue),
    .wr0_bank        (req_wr0_bank),
    .wr0_row         (req_wr0_index[11:4]),
    .wr0_b           (req_wr0_b),
    .wr0_data        (req_wr0_data),
    .wr0_inject      (req_wr0_inject),
    .wr1_issue       (wr1_issue),
    .wr1_bank        (req_wr1_bank),
    .wr1_row         (req_wr1_index[11:4]),
    .wr1_b           (wr1_b),
    .wr1_data        (req_wr1_data),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_b         (drain_b),
    .drain_data      (drain_data),
    .drain_inject    (drain_inject),
    .drain_candidate (drain_candidate[2]),
    .walk            (walk),
    .walk_count      (walk_count),
    .acc_rd0_en      (s2_acc_rd0_en),
    .acc_rd0_bank    (s2_acc_rd0_bank),
    .acc_rd0_row     (s2_acc_rd0_row),
    .acc_rd1_en      (s2_acc_rd1_en),
    .acc_rd1_bank    (s2_acc_rd1_bank),
    .acc_rd1_row     (s2_acc_rd1_row),
    .acc_rd1_b       (s2_acc_rd1_b),
    .acc_wr0_en      (s2_acc_wr0_en),
    .acc_wr0_bank    (s2_acc_wr0_bank),
    .acc_wr0_row     (s2_acc_wr0_row),
    .acc_wr0_b       (s2_acc_wr0_b),
    .lane_data0      (s2_lane_data0),
    .lane_inject0    (s2_lane_inject0),
    .lane_zero0      (s2_lane_zero0),
    .acc_wr1_en      (s2_acc_wr1_en),
    .acc_wr1_bank    (s2_acc_wr1_bank),
    .acc_wr1_row     (s2_acc_wr1_row),
    .acc_wr1_b       (s2_acc_wr1_b),
    .lane_data1      (s2_lane_data1),
    .lane_inject1    (s2_lane_inject1),
    .lane_zero1      (s2_lane_zero1)
  );

  stash_bus #(
    .SLICE (3)
  ) u_bus3 (
    .clk_slot        (clk_slot),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd0_claim       (rd0_claim),
    .rd0_bank        (req_rd0_bank),
    .rd0_row         (req_rd0_index[11:4]),
    .rd1_claim       (rd1_claim),
    .rd1_bank        (req_rd1_bank),
    .rd1_row         (req_rd1_index[11:4]),
    .rd1_b           (req_rd1_b),
    .wr0_issue       (wr0_issue),
    .wr0_bank        (req_wr0_bank),
    .wr0_row         (req_wr0_index[11:4]),
    .wr0_b           (req_wr0_b),
    .wr0_data        (req_wr0_data),
    .wr0_inject      (req_wr0_inject),
    .wr1_issue       (wr1_issue),
    .wr1_bank        (req_wr1_bank),
    .wr1_row         (req_wr1_index[11:4]),
    .wr1_b           (wr1_b),
    .wr1_data        (req_wr1_data),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_b         (drain_b),
    .drain_data      (drain_data),
    .drain_inject    (drain_inject),
    .drain_candidate (drain_candidate[3]),
    .walk            (walk),
    .walk_count      (walk_count),
    .acc_rd0_en      (s3_acc_rd0_en),
    .acc_rd0_bank    (s3_acc_rd0_bank),
    .acc_rd0_row     (s3_acc_rd0_row),
    .acc_rd1_en      (s3_acc_rd1_en),
    .acc_rd1_bank    (s3_acc_rd1_bank),
    .acc_rd1_row     (s3_acc_rd1_row),
    .acc_rd1_b       (s3_acc_rd1_b),
    .acc_wr0_en      (s3_acc_wr0_en),
    .acc_wr0_bank    (s3_acc_wr0_bank),
    .acc_wr0_row     (s3_acc_wr0_row),
    .acc_wr0_b       (s3_acc_wr0_b),
    .lane_data0      (s3_lane_data0),
    .lane_inject0    (s3_lane_inject0),
    .lane_zero0      (s3_lane_zero0),
    .acc_wr1_en      (s3_acc_wr1_en),
    .acc_wr1_bank    (s3_acc_wr1_bank),
    .acc_wr1_row     (s3_acc_wr1_row),
    .acc_wr1_b       (s3_acc_wr1_b),
    .lane_data1      (s3_lane_data1),
    .lane_inject1    (s3_lane_inject1),
    .lane_zero1      (s3_lane_zero1)
  );

  // edges 3 to 7
  stash_delay u_delay_rd0 (
    .clk_slot  (clk_slot),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (rd0_claim),
    .hit_in    (rd0_hit),
    .slice_in  (req_rd0_bank[3:2]),
    .data_in   (rd0_forward),
    .valid_out (rd0_valid_late),
    .hit_out   (rd0_hit_late),
    .slice_out (rd0_slice_late),
    .data_out  (rd0_forward_late)
  );

  stash_delay u_delay_rd1 (
    .clk_slot  (clk_slot),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (rd1_claim),
    .hit_in    (rd1_hit),
    .slice_in  (req_rd1_bank[3:2]),
    .data_in   (rd1_forward),
    .valid_out (rd1_valid_late),
    .hit_out   (rd1_hit_late),
    .slice_out (rd1_slice_late),
    .data_out  (rd1_forward_late)
  );

  // edge 8
  stash_merge u_merge_rd0 (
    .clk_slot     (clk_slot),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (rd0_valid_late),
    .hit          (rd0_hit_late),
    .slice        (rd0_slice_late),
    .forward_data (rd0_forward_late),
    .ret_valid    ({s3_ret_rd0_valid, s2_ret_rd0_valid, s1_ret_rd0_valid, s0_ret_rd0_valid}),
    .ret_data     ({s3_ret_rd0_data, s2_ret_rd0_data, s1_ret_rd0_data, s0_ret_rd0_data}),
    .ret_corr     ({s3_ret_rd0_corr, s2_ret_rd0_corr, s1_ret_rd0_corr, s0_ret_rd0_corr}),
    .ret_uerr     ({s3_ret_rd0_uerr, s2_ret_rd0_uerr, s1_ret_rd0_uerr, s0_ret_rd0_uerr}),
    .rvalid       (port_rd0_rvalid),
    .rdata        (port_rd0_rdata),
    .corr         (port_rd0_corr),
    .uerr         (port_rd0_uerr)
  );

  stash_merge u_merge_rd1 (
    .clk_slot     (clk_slot),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (rd1_valid_late),
    .hit          (rd1_hit_late),
    .slice        (rd1_slice_late),
    .forward_data (rd1_forward_late),
    .ret_valid    ({s3_ret_rd1_valid, s2_ret_rd1_valid, s1_ret_rd1_valid, s0_ret_rd1_valid}),
    .ret_data     ({s3_ret_rd1_data, s2_ret_rd1_data, s1_ret_rd1_data, s0_ret_rd1_data}),
    .ret_corr     ({s3_ret_rd1_corr, s2_ret_rd1_corr, s1_ret_rd1_corr, s0_ret_rd1_corr}),
    .ret_uerr     ({s3_ret_rd1_uerr, s2_ret_rd1_uerr, s1_ret_rd1_uerr, s0_ret_rd1_uerr}),
    .rvalid       (port_rd1_rvalid),
    .rdata        (port_rd1_rdata),
    .corr         (port_rd1_corr),
    .uerr         (port_rd1_uerr)
  );

endmodule
