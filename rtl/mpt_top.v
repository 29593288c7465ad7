module mpt_top (
  input  wire         clk_bank,
  input  wire         slot_phase,
  input  wire         rst_bank_n,
  input  wire         rst_slot_n,

  input  wire         rd0_valid,
  input  wire [11:0]  rd0_index,
  input  wire         rd0_cfg,
  input  wire         rd1_valid,
  input  wire [11:0]  rd1_index,
  output wire         rd0_rvalid,
  output wire [119:0] rd0_rdata,
  output wire         rd0_rerr,
  output wire         rd1_rvalid,
  output wire [119:0] rd1_rdata,
  output wire         rd1_rerr,

  input  wire         wr0_valid,
  input  wire [11:0]  wr0_index,
  input  wire [119:0] wr0_data,
  input  wire         wr0_cfg,
  input  wire         wr1_valid,
  input  wire [11:0]  wr1_index,
  input  wire [119:0] wr1_data,
  output wire         wr0_ready,
  output wire         wr1_ready,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  // slot clock, never reset
  // The divider sits at the clock root, ahead of the port registers, so it takes slot_phase
  // from the port register phase_a_q. slot_phase toggles at every edge, so the divider holds
  // the slot clock inverted and clk_slot still rises at the edge that samples slot_phase low.
  // A true copy of phase_a_q would be merged with phase_b_q in synthesis.
  reg  phase_a_q;
  reg  div_q;
  wire div_clock;
  wire clk_slot;

  always @(posedge clk_bank) begin
    div_q <= ~phase_a_q;
  end

  assign div_clock = ~div_q;

  mpt_clock_mux u_clock_mux (
    .clock_a   (div_clock),
    .clock_b   (clk_bank),
    .select    (test_mode),
    .clock_out (clk_slot)
  );

  // phase registers, the second one drives the slices
  reg phase_b_q;

  always @(posedge clk_bank) begin
    phase_a_q <= slot_phase;
    phase_b_q <= phase_a_q;
  end

  // resets
  reg rst_slot_q;
  reg rst_bank_q;
  reg rst_bank_mid_q;
  reg bank_reset_q;

  always @(posedge clk_slot) begin
    rst_slot_q <= rst_slot_n;
  end

  always @(posedge clk_bank) begin
    rst_bank_q <= rst_bank_n;
  end

  // The bank reset reaches the slot domain and the slices only through a copy loaded at
  // mid-slot edges. A slot-edge load would be seen one slot early in zero-delay simulation.
  always @(posedge clk_bank) begin
    if (!phase_a_q)
      rst_bank_mid_q <= rst_bank_q;
  end

  always @(posedge clk_slot) begin
    bank_reset_q <= ~rst_bank_mid_q;
  end

  // port side
  wire         write_ready;
  wire         port_rd0_valid;
  wire [11:0]  port_rd0_index;
  wire         port_rd1_valid;
  wire [11:0]  port_rd1_index;
  wire         port_wr0_valid;
  wire [11:0]  port_wr0_index;
  wire [119:0] port_wr0_data;
  wire [15:0]  port_wr0_inject;
  wire         port_wr1_valid;
  wire [11:0]  port_wr1_index;
  wire [119:0] port_wr1_data;
  wire         port_rd0_rvalid;
  wire [119:0] port_rd0_rdata;
  wire         port_rd0_corr;
  wire         port_rd0_uerr;
  wire         port_rd1_rvalid;
  wire [119:0] port_rd1_rdata;
  wire         port_rd1_corr;
  wire         port_rd1_uerr;
  wire [4:0]   port_free;
  wire         port_init_busy;
  wire         register_read;
  wire         register_write;
  wire         status_busy;
  wire         cfg_init;
  wire [31:0]  cfg_seed;
  wire [15:0]  inject_mark;
  wire         register_valid;
  wire [31:0]  register_value;

  assign wr0_ready = write_ready;
  assign wr1_ready = write_ready;

  top_ports u_ports (
    .clk_slot        (clk_slot),
    .scan_en         (scan_en),
    .rst_slot_q      (rst_slot_q),
    .bank_reset_q    (bank_reset_q),
    .rd0_valid       (rd0_valid),
    .rd0_index       (rd0_index),
    .rd0_cfg         (rd0_cfg),
    .rd1_valid       (rd1_valid),
    .rd1_index       (rd1_index),
    .wr0_valid       (wr0_valid),
    .wr0_index       (wr0_index),
    .wr0_data        (wr0_data),
    .wr0_cfg         (wr0_cfg),
    .wr1_valid       (wr1_valid),
    .wr1_index       (wr1_index),
    .wr1_data        (wr1_data),
    .write_ready     (write_ready),
    .inject_mark     (inject_mark),
    .port_free       (port_free),
    .port_init_busy  (port_init_busy),
    .port_rd0_valid  (port_rd0_valid),
    .port_rd0_index  (port_rd0_index),
    .port_rd1_valid  (port_rd1_valid),
    .port_rd1_index  (port_rd1_index),
    .port_wr0_valid  (port_wr0_valid),
    .port_wr0_index  (port_wr0_index),
    .port_wr0_data   (port_wr0_data),
    .port_wr0_inject (port_wr0_inject),
    .port_wr1_valid  (port_wr1_valid),
    .port_wr1_index  (port_wr1_index),
    .port_wr1_data   (port_wr1_data),
    .register_read   (register_read),
    .register_write  (register_write),
    .cfg_init        (cfg_init),
    .status_busy     (status_busy)
  );

  top_config u_config (
    .clk_slot       (clk_slot),
    .scan_en        (scan_en),
    .rst_slot_q     (rst_slot_q),
    .register_write (register_write),
    .write_address  (port_wr0_index),
    .write_value    (port_wr0_data[31:0]),
    .table_write0   (port_wr0_valid),
    .register_read  (register_read),
    .read_address   (port_rd0_index),
    .status_busy    (status_busy),
    .corrected      ({port_rd1_corr, port_rd0_corr}),
    .uncorrectable  ({port_rd1_uerr, port_rd0_uerr}),
    .seed           (cfg_seed),
    .inject_mark    (inject_mark),
    .read_valid     (register_valid),
    .read_value     (register_value)
  );

  top_return u_return (
    .clk_slot        (clk_slot),
    .scan_en         (scan_en),
    .rst_slot_q      (rst_slot_q),
    .port_rd0_rvalid (port_rd0_rvalid),
    .port_rd0_rdata  (port_rd0_rdata),
    .port_rd0_uerr   (port_rd0_uerr),
    .port_rd1_rvalid (port_rd1_rvalid),
    .port_rd1_rdata  (port_rd1_rdata),
    .port_rd1_uerr   (port_rd1_uerr),
    .register_valid  (register_valid),
    .register_value  (register_value),
    .rd0_rvalid      (rd0_rvalid),
    .rd0_rdata       (rd0_rdata),
    .rd0_rerr        (rd0_rerr),
    .rd1_rvalid      (rd1_rvalid),
    .rd1_rdata       (rd1_rdata),
    .rd1_rerr        (rd1_rerr)
  );

  // slice buses
  wire         s0_acc_rd0_en;
  wire [1:0]   s0_acc_rd0_bank;
  wire [7:0]   s0_acc_rd0_row;
  wire         s0_acc_rd1_en;
  wire [1:0]   s0_acc_rd1_bank;
  wire [7:0]   s0_acc_rd1_row;
  wire         s0_acc_rd1_b;
  wire         s0_acc_wr0_en;
  wire [1:0]   s0_acc_wr0_bank;
  wire [7:0]   s0_acc_wr0_row;
  wire         s0_acc_wr0_b;
  wire [119:0] s0_lane_data0;
  wire [15:0]  s0_lane_inject0;
  wire         s0_lane_zero0;
  wire         s0_acc_wr1_en;
  wire [1:0]   s0_acc_wr1_bank;
  wire [7:0]   s0_acc_wr1_row;
  wire         s0_acc_wr1_b;
  wire [119:0] s0_lane_data1;
  wire [15:0]  s0_lane_inject1;
  wire         s0_lane_zero1;
  wire         s0_ret_rd0_valid;
  wire [119:0] s0_ret_rd0_data;
  wire         s0_ret_rd0_corr;
  wire         s0_ret_rd0_uerr;
  wire         s0_ret_rd1_valid;
  wire [119:0] s0_ret_rd1_data;
  wire         s0_ret_rd1_corr;
  wire         s0_ret_rd1_uerr;

  wire         s1_acc_rd0_en;
  wire [1:0]   s1_acc_rd0_bank;
  wire [7:0]   s1_acc_rd0_row;
  wire         s1_acc_rd1_en;
  wire [1:0]   s1_acc_rd1_bank;
  wire [7:0]   s1_acc_rd1_row;
  wire         s1_acc_rd1_b;
  wire         s1_acc_wr0_en;
  wire [1:0]   s1_acc_wr0_bank;
  wire [7:0]   s1_acc_wr0_row;
  wire         s1_acc_wr0_b;
  wire [119:0] s1_lane_data0;
  wire [15:0]  s1_lane_inject0;
  wire         s1_lane_zero0;
  wire         s1_acc_wr1_en;
  wire [1:0]   s1_acc_wr1_bank;
  wire [7:0]   s1_acc_wr1_row;
  wire         s1_acc_wr1_b;
  wire [119:0] s1_lane_data1;
  wire [15:0]  s1_lane_inject1;
  wire         s1_lane_zero1;
  wire         s1_ret_rd0_valid;
  wire [119:0] s1_ret_rd0_data;
  wire         s1_ret_rd0_corr;
  wire         s1_ret_rd0_uerr;
  wire         s1_ret_rd1_valid;
  wire [119:0] s1_ret_rd1_data;
  wire         s1_ret_rd1_corr;
  wire         s1_ret_rd1_uerr;

  wire         s2_acc_rd0_en;
  wire [1:0]   s2_acc_rd0_bank;
  wire [7:0]   s2_acc_rd0_row;
  wire         s2_acc_rd1_en;
  wire [1:0]   s2_acc_rd1_bank;
  wire [7:0]   s2_acc_rd1_row;
  wire         s2_acc_rd1_b;
  wire         s2_acc_wr0_en;
  wire [1:0]   s2_acc_wr0_bank;
  wire [7:0]   s2_acc_wr0_row;
  wire         s2_acc_wr0_b;
  wire [119:0] s2_lane_data0;
  wire [15:0]  s2_lane_inject0;
  wire         s2_lane_zero0;
  wire         s2_acc_wr1_en;
  wire [1:0]   s2_acc_wr1_bank;
  wire [7:0]   s2_acc_wr1_row;
  wire         s2_acc_wr1_b;
  wire [119:0] s2_lane_data1;
  wire [15:0]  s2_lane_inject1;
  wire         s2_lane_zero1;
  wire         s2_ret_rd0_valid;
  wire [119:0] s2_ret_rd0_data;
  wire         s2_ret_rd0_corr;
  wire         s2_ret_rd0_uerr;
  wire         s2_ret_rd1_valid;
  wire [119:0] s2_ret_rd1_data;
  wire         s2_ret_rd1_corr;
  wire         s2_ret_rd1_uerr;

  wire         s3_acc_rd0_en;
  wire [1:0]   s3_acc_rd0_bank;
  wire [7:0]   s3_acc_rd0_row;
  wire         s3_acc_rd1_en;
  wire [1:0]   s3_acc_rd1_bank;
  wire [7:0]   s3_acc_rd1_row;
  wire         s3_acc_rd1_b;
  wire         s3_acc_wr0_en;
  wire [1:0]   s3_acc_wr0_bank;
  wire [7:0]   s3_acc_wr0_row;
  wire         s3_acc_wr0_b;
  wire [119:0] s3_lane_data0;
  wire [15:0]  s3_lane_inject0;
  wire         s3_lane_zero0;
  wire         s3_acc_wr1_en;
  wire [1:0]   s3_acc_wr1_bank;
  wire [7:0]   s3_acc_wr1_row;
  wire         s3_acc_wr1_b;
  wire [119:0] s3_lane_data1;
  wire [15:0]  s3_lane_inject1;
  wire         s3_lane_zero1;
  wire         s3_ret_rd0_valid;
  wire [119:0] s3_ret_rd0_data;
  wire         s3_ret_rd0_corr;
  wire         s3_ret_rd0_uerr;
  wire         s3_ret_rd1_valid;
  wire [119:0] s3_ret_rd1_data;
  wire         s3_ret_rd1_corr;
  wire         s3_ret_rd1_uerr;

  // chains 0 and 1 belong to the top and are stitched after placement
  assign scan_out[1:0] = 2'b00;

  // The partitions' chain ends reach the scan outputs through gates that scan_en opens, so
  // that in the functional mode no partition register has to reach a top pin within half a
  // bank cycle.
  wire [11:2] chain_end;

  assign scan_out[11:2] = chain_end & {10{scan_en}};

  mpt_stash u_stash (
    .clk_slot        (clk_slot),
    .rst_slot_n      (rst_slot_q),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (chain_end[3:2]),
    .port_rd0_valid  (port_rd0_valid),
    .port_rd0_index  (port_rd0_index),
    .port_rd1_valid  (port_rd1_valid),
    .port_rd1_index  (port_rd1_index),
    .port_wr0_valid  (port_wr0_valid),
    .port_wr0_index  (port_wr0_index),
    .port_wr0_data   (port_wr0_data),
    .port_wr0_inject (port_wr0_inject),
    .port_wr1_valid  (port_wr1_valid),
    .port_wr1_index  (port_wr1_index),
    .port_wr1_data   (port_wr1_data),
    .port_rd0_rvalid (port_rd0_rvalid),
    .port_rd0_rdata  (port_rd0_rdata),
    .port_rd0_corr   (port_rd0_corr),
    .port_rd0_uerr   (port_rd0_uerr),
    .port_rd1_rvalid (port_rd1_rvalid),
    .port_rd1_rdata  (port_rd1_rdata),
    .port_rd1_corr   (port_rd1_corr),
    .port_rd1_uerr   (port_rd1_uerr),
    .port_free       (port_free),
    .port_init_busy  (port_init_busy),
    .cfg_seed        (cfg_seed),
    .cfg_init        (cfg_init),
    .cfg_bank_reset      (bank_reset_q),
    .s0_acc_rd0_en       (s0_acc_rd0_en),
    .s0_acc_rd0_bank     (s0_acc_rd0_bank),
    .s0_acc_rd0_row      (s0_acc_rd0_row),
    .s0_acc_rd1_en       (s0_acc_rd1_en),
    .s0_acc_rd1_bank     (s0_acc_rd1_bank),
    .s0_acc_rd1_row      (s0_acc_rd1_row),
    .s0_acc_rd1_b        (s0_acc_rd1_b),
    .s0_acc_wr0_en       (s0_acc_wr0_en),
    .s0_acc_wr0_bank     (s0_acc_wr0_bank),
    .s0_acc_wr0_row      (s0_acc_wr0_row),
    .s0_acc_wr0_b        (s0_acc_wr0_b),
    .s0_lane_data0       (s0_lane_data0),
    .s0_lane_inject0     (s0_lane_inject0),
    .s0_lane_zero0       (s0_lane_zero0),
    .s0_acc_wr1_en       (s0_acc_wr1_en),
    .s0_acc_wr1_bank     (s0_acc_wr1_bank),
    .s0_acc_wr1_row      (s0_acc_wr1_row),
    .s0_acc_wr1_b        (s0_acc_wr1_b),
    .s0_lane_data1       (s0_lane_data1),
    .s0_lane_inject1     (s0_lane_inject1),
    .s0_lane_zero1       (s0_lane_zero1),
    .s0_ret_rd0_valid    (s0_ret_rd0_valid),
    .s0_ret_rd0_data     (s0_ret_rd0_data),
    .s0_ret_rd0_corr     (s0_ret_rd0_corr),
    .s0_ret_rd0_uerr     (s0_ret_rd0_uerr),
    .s0_ret_rd1_valid    (s0_ret_rd1_valid),
    .s0_ret_rd1_data     (s0_ret_rd1_data),
    .s0_ret_rd1_corr     (s0_ret_rd1_corr),
    .s0_ret_rd1_uerr     (s0_ret_rd1_uerr),
    .s1_acc_rd0_en       (s1_acc_rd0_en),
    .s1_acc_rd0_bank     (s1_acc_rd0_bank),
    .s1_acc_rd0_row      (s1_acc_rd0_row),
    .s1_acc_rd1_en       (s1_acc_rd1_en),
    .s1_acc_rd1_bank     (s1_acc_rd1_bank),
    .s1_acc_rd1_row      (s1_acc_rd1_row),
    .s1_acc_rd1_b        (s1_acc_rd1_b),
    .s1_acc_wr0_en       (s1_acc_wr0_en),
    .s1_acc_wr0_bank     (s1_acc_wr0_bank),
    .s1_acc_wr0_row      (s1_acc_wr0_row),
    .s1_acc_wr0_b        (s1_acc_wr0_b),
    .s1_lane_data0       (s1_lane_data0),
    .s1_lane_inject0     (s1_lane_inject0),
    .s1_lane_zero0       (s1_lane_zero0),
    .s1_acc_wr1_en       (s1_acc_wr1_en),
    .s1_acc_wr1_bank     (s1_acc_wr1_bank),
    .s1_acc_wr1_row      (s1_acc_wr1_row),
    .s1_acc_wr1_b        (s1_acc_wr1_b),
    .s1_lane_data1       (s1_lane_data1),
    .s1_lane_inject1     (s1_lane_inject1),
    .s1_lane_zero1       (s1_lane_zero1),
    .s1_ret_rd0_valid    (s1_ret_rd0_valid),
    .s1_ret_rd0_data     (s1_ret_rd0_data),
    .s1_ret_rd0_corr     (s1_ret_rd0_corr),
    .s1_ret_rd0_uerr     (s1_ret_rd0_uerr),
    .s1_ret_rd1_valid    (s1_ret_rd1_valid),
    .s1_ret_rd1_data     (s1_ret_rd1_data),
    .s1_ret_rd1_corr     (s1_ret_rd1_corr),
    .s1_ret_rd1_uerr     (s1_ret_rd1_uerr),
    .s2_acc_rd0_en       (s2_acc_rd0_en),
    .s2_acc_rd0_bank     (s2_acc_rd0_bank),
    .s2_acc_rd0_row      (s2_acc_rd0_row),
    .s2_acc_rd1_en       (s2_acc_rd1_en),
    .s2_acc_rd1_bank     (s2_acc_rd1_bank),
    .s2_acc_rd1_row      (s2_acc_rd1_row),
    .s2_acc_rd1_b        (s2_acc_rd1_b),
    .s2_acc_wr0_en       (s2_acc_wr0_en),
    .s2_acc_wr0_bank     (s2_acc_wr0_bank),
    .s2_acc_wr0_row      (s2_acc_wr0_row),
    .s2_acc_wr0_b        (s2_acc_wr0_b),
    .s2_lane_data0       (s2_lane_data0),
    .s2_lane_inject0     (s2_lane_inject0),
    .s2_lane_zero0       (s2_lane_zero0),
    .s2_acc_wr1_en       (s2_acc_wr1_en),
    .s2_acc_wr1_bank     (s2_acc_wr1_bank),
    .s2_acc_wr1_row      (s2_acc_wr1_row),
    .s2_acc_wr1_b        (s2_acc_wr1_b),
    .s2_lane_data1       (s2_lane_data1),
    .s2_lane_inject1     (s2_lane_inject1),
    .s2_lane_zero1       (s2_lane_zero1),
    .s2_ret_rd0_valid    (s2_ret_rd0_valid),
    .s2_ret_rd0_data     (s2_ret_rd0_data),
    .s2_ret_rd0_corr     (s2_ret_rd0_corr),
    .s2_ret_rd0_uerr     (s2_ret_rd0_uerr),
    .s2_ret_rd1_valid    (s2_ret_rd1_valid),
    .s2_ret_rd1_data     (s2_ret_rd1_data),
    .s2_ret_rd1_corr     (s2_ret_rd1_corr),
    .s2_ret_rd1_uerr     (s2_ret_rd1_uerr),
    .s3_acc_rd0_en       (s3_acc_rd0_en),
    .s3_acc_rd0_bank     (s3_acc_rd0_bank),
    .s3_acc_rd0_row      (s3_acc_rd0_row),
    .s3_acc_rd1_en       (s3_acc_rd1_en),
    .s3_acc_rd1_bank     (s3_acc_rd1_bank),
    .s3_acc_rd1_row      (s3_acc_rd1_row),
    .s3_acc_rd1_b        (s3_acc_rd1_b),
    .s3_acc_wr0_en       (s3_acc_wr0_en),
    .s3_acc_wr0_bank     (s3_acc_wr0_bank),
    .s3_acc_wr0_row      (s3_acc_wr0_row),
    .s3_acc_wr0_b        (s3_acc_wr0_b),
    .s3_lane_data0       (s3_lane_data0),
    .s3_lane_inject0     (s3_lane_inject0),
    .s3_lane_zero0       (s3_lane_zero0),
    .s3_acc_wr1_en       (s3_acc_wr1_en),
    .s3_acc_wr1_bank     (s3_acc_wr1_bank),
    .s3_acc_wr1_row      (s3_acc_wr1_row),
    .s3_acc_wr1_b        (s3_acc_wr1_b),
    .s3_lane_data1       (s3_lane_data1),
    .s3_lane_inject1     (s3_lane_inject1),
    .s3_lane_zero1       (s3_lane_zero1),
    .s3_ret_rd0_valid    (s3_ret_rd0_valid),
    .s3_ret_rd0_data     (s3_ret_rd0_data),
    .s3_ret_rd0_corr     (s3_ret_rd0_corr),
    .s3_ret_rd0_uerr     (s3_ret_rd0_uerr),
    .s3_ret_rd1_valid    (s3_ret_rd1_valid),
    .s3_ret_rd1_data     (s3_ret_rd1_data),
    .s3_ret_rd1_corr     (s3_ret_rd1_corr),
    .s3_ret_rd1_uerr     (s3_ret_rd1_uerr)
  );

  mpt_slice u_slice0 (
    .clk_bank      (clk_bank),
    .clk_slot      (clk_slot),
    .slot_phase    (phase_b_q),
    .rst_bank_n    (rst_bank_mid_q),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (chain_end[5:4]),
    .acc_rd0_en    (s0_acc_rd0_en),
    .acc_rd0_bank  (s0_acc_rd0_bank),
    .acc_rd0_row   (s0_acc_rd0_row),
    .acc_rd1_en    (s0_acc_rd1_en),
    .acc_rd1_bank  (s0_acc_rd1_bank),
    .acc_rd1_row   (s0_acc_rd1_row),
    .acc_rd1_b     (s0_acc_rd1_b),
    .acc_wr0_en    (s0_acc_wr0_en),
    .acc_wr0_bank  (s0_acc_wr0_bank),
    .acc_wr0_row   (s0_acc_wr0_row),
    .acc_wr0_b     (s0_acc_wr0_b),
    .lane_data0    (s0_lane_data0),
    .lane_inject0  (s0_lane_inject0),
    .lane_zero0    (s0_lane_zero0),
    .acc_wr1_en    (s0_acc_wr1_en),
    .acc_wr1_bank  (s0_acc_wr1_bank),
    .acc_wr1_row   (s0_acc_wr1_row),
    .acc_wr1_b     (s0_acc_wr1_b),
    .lane_data1    (s0_lane_data1),
    .lane_inject1  (s0_lane_inject1),
    .lane_zero1    (s0_lane_zero1),
    .ret_rd0_valid (s0_ret_rd0_valid),
    .ret_rd0_data  (s0_ret_rd0_data),
    .ret_rd0_corr  (s0_ret_rd0_corr),
    .ret_rd0_uerr  (s0_ret_rd0_uerr),
    .ret_rd1_valid (s0_ret_rd1_valid),
    .ret_rd1_data  (s0_ret_rd1_data),
    .ret_rd1_corr  (s0_ret_rd1_corr),
    .ret_rd1_uerr  (s0_ret_rd1_uerr)
  );

  mpt_slice u_slice1 (
    .clk_bank      (clk_bank),
    .clk_slot      (clk_slot),
    .slot_phase    (phase_b_q),
    .rst_bank_n    (rst_bank_mid_q),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (chain_end[7:6]),
    .acc_rd0_en    (s1_acc_rd0_en),
    .acc_rd0_bank  (s1_acc_rd0_bank),
    .acc_rd0_row   (s1_acc_rd0_row),
    .acc_rd1_en    (s1_acc_rd1_en),
    .acc_rd1_bank  (s1_acc_rd1_bank),
    .acc_rd1_row   (s1_acc_rd1_row),
    .acc_rd1_b     (s1_acc_rd1_b),
    .acc_wr0_en    (s1_acc_wr0_en),
    .acc_wr0_bank  (s1_acc_wr0_bank),
    .acc_wr0_row   (s1_acc_wr0_row),
    .acc_wr0_b     (s1_acc_wr0_b),
    .lane_data0    (s1_lane_data0),
    .lane_inject0  (s1_lane_inject0),
    .lane_zero0    (s1_lane_zero0),
    .acc_wr1_en    (s1_acc_wr1_en),
    .acc_wr1_bank  (s1_acc_wr1_bank),
    .acc_wr1_row   (s1_acc_wr1_row),
    .acc_wr1_b     (s1_acc_wr1_b),
    .lane_data1    (s1_lane_data1),
    .lane_inject1  (s1_lane_inject1),
    .lane_zero1    (s1_lane_zero1),
    .ret_rd0_valid (s1_ret_rd0_valid),
    .ret_rd0_data  (s1_ret_rd0_data),
    .ret_rd0_corr  (s1_ret_rd0_corr),
    .ret_rd0_uerr  (s1_ret_rd0_uerr),
    .ret_rd1_valid (s1_ret_rd1_valid),
    .ret_rd1_data  (s1_ret_rd1_data),
    .ret_rd1_corr  (s1_ret_rd1_corr),
    .ret_rd1_uerr  (s1_ret_rd1_uerr)
  );

  mpt_slice u_slice2 (
    .clk_bank      (clk_bank),
    .clk_slot      (clk_slot),
    .slot_phase    (phase_b_q),
    .rst_bank_n    (rst_bank_mid_q),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (chain_end[9:8]),
    .acc_rd0_en    (s2_acc_rd0_en),
    .acc_rd0_bank  (s2_acc_rd0_bank),
    .acc_rd0_row   (s2_acc_rd0_row),
    .acc_rd1_en    (s2_acc_rd1_en),
    .acc_rd1_bank  (s2_acc_rd1_bank),
    .acc_rd1_row   (s2_acc_rd1_row),
    .acc_rd1_b     (s2_acc_rd1_b),
    .acc_wr0_en    (s2_acc_wr0_en),
    .acc_wr0_bank  (s2_acc_wr0_bank),
    .acc_wr0_row   (s2_acc_wr0_row),
    .acc_wr0_b     (s2_acc_wr0_b),
    .lane_data0    (s2_lane_data0),
    .lane_inject0  (s2_lane_inject0),
    .lane_zero0    (s2_lane_zero0),
    .acc_wr1_en    (s2_acc_wr1_en),
    .acc_wr1_bank  (s2_acc_wr1_bank),
    .acc_wr1_row   (s2_acc_wr1_row),
    .acc_wr1_b     (s2_acc_wr1_b),
    .lane_data1    (s2_lane_data1),
    .lane_inject1  (s2_lane_inject1),
    .lane_zero1    (s2_lane_zero1),
    .ret_rd0_valid (s2_ret_rd0_valid),
    .ret_rd0_data  (s2_ret_rd0_data),
    .ret_rd0_corr  (s2_ret_rd0_corr),
    .ret_rd0_uerr  (s2_ret_rd0_uerr),
    .ret_rd1_valid (s2_ret_rd1_valid),
    .ret_rd1_data  (s2_ret_rd1_data),
    .ret_rd1_corr  (s2_ret_rd1_corr),
    .ret_rd1_uerr  (s2_ret_rd1_uerr)
  );

  mpt_slice u_slice3 (
    .clk_bank      (clk_bank),
    .clk_slot      (clk_slot),
    .slot_phase    (phase_b_q),
    .rst_bank_n    (rst_bank_mid_q),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (chain_end[11:10]),
    .acc_rd0_en    (s3_acc_rd0_en),
    .acc_rd0_bank  (s3_acc_rd0_bank),
    .acc_rd0_row   (s3_acc_rd0_row),
    .acc_rd1_en    (s3_acc_rd1_en),
    .acc_rd1_bank  (s3_acc_rd1_bank),
    .acc_rd1_row   (s3_acc_rd1_row),
    .acc_rd1_b     (s3_acc_rd1_b),
    .acc_wr0_en    (s3_acc_wr0_en),
    .acc_wr0_bank  (s3_acc_wr0_bank),
    .acc_wr0_row   (s3_acc_wr0_row),
    .acc_wr0_b     (s3_acc_wr0_b),
    .lane_data0    (s3_lane_data0),
    .lane_inject0  (s3_lane_inject0),
    .lane_zero0    (s3_lane_zero0),
    .acc_wr1_en    (s3_acc_wr1_en),
    .acc_wr1_bank  (s3_acc_wr1_bank),
    .acc_wr1_row   (s3_acc_wr1_row),
    .acc_wr1_b     (s3_acc_wr1_b),
    .lane_data1    (s3_lane_data1),
    .lane_inject1  (s3_lane_inject1),
    .lane_zero1    (s3_lane_zero1),
    .ret_rd0_valid (s3_ret_rd0_valid),
    .ret_rd0_data  (s3_ret_rd0_data),
    .ret_rd0_corr  (s3_ret_rd0_corr),
    .ret_rd0_uerr  (s3_ret_rd0_uerr),
    .ret_rd1_valid (s3_ret_rd1_valid),
    .ret_rd1_data  (s3_ret_rd1_data),
    .ret_rd1_corr  (s3_ret_rd1_corr),
    .ret_rd1_uerr  (s3_ret_rd1_uerr)
  );

endmodule
