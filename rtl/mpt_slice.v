module mpt_slice (
  input  wire         clk_bank,
  input  wire         clk_slot,
  input  wire         slot_phase,
  input  wire         rst_bank_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,

  input  wire         acc_rd0_en,
  input  wire [1:0]   acc_rd0_bank,
  input  wire [7:0]   acc_rd0_row,
  input  wire         acc_rd1_en,
  input  wire [1:0]   acc_rd1_bank,
  input  wire [7:0]   acc_rd1_row,
  input  wire         acc_rd1_b,

  input  wire         acc_wr0_en,
  input  wire [1:0]   acc_wr0_bank,
  input  wire [7:0]   acc_wr0_row,
  input  wire         acc_wr0_b,
  input  wire [119:0] lane_data0,
  input  wire [15:0]  lane_inject0,
  input  wire         lane_zero0,
  input  wire         acc_wr1_en,
  input  wire [1:0]   acc_wr1_bank,
  input  wire [7:0]   acc_wr1_row,
  input  wire         acc_wr1_b,
  input  wire [119:0] lane_data1,
  input  wire [15:0]  lane_inject1,
  input  wire         lane_zero1,

  output wire         ret_rd0_valid,
  output wire [119:0] ret_rd0_data,
  output wire         ret_rd0_corr,
  output wire         ret_rd0_uerr,
  output wire         ret_rd1_valid,
  output wire [119:0] ret_rd1_data,
  output wire         ret_rd1_corr,
  output wire         ret_rd1_uerr
);

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // phase and reset
  reg half_q;
  reg rst_bank_q;

  always @(posedge clk_bank) begin
    half_q <= slot_phase;
    rst_bank_q <= rst_bank_n;
  end

  // request registers
  reg       rd0_en_q;
  reg [1:0] rd0_bank_q;
  reg [7:0] rd0_row_q;
  reg       rd1_en_q;
  reg [1:0] rd1_bank_q;
  reg [7:0] rd1_row_q;
  reg       rd1_b_q;
  reg       wr0_en_q;
  reg [1:0] wr0_bank_q;
  reg [7:0] wr0_row_q;
  reg       wr0_b_q;
  reg       wr1_en_q;
  reg [1:0] wr1_bank_q;
  reg [7:0] wr1_row_q;
  reg       wr1_b_q;

  always @(posedge clk_slot) begin
    rd0_en_q <= acc_rd0_en;
    rd0_bank_q <= acc_rd0_bank;
    rd0_row_q <= acc_rd0_row;
    rd1_en_q <= acc_rd1_en;
    rd1_bank_q <= acc_rd1_bank;
    rd1_row_q <= acc_rd1_row;
    rd1_b_q <= acc_rd1_b;
    wr0_en_q <= acc_wr0_en;
    wr0_bank_q <= acc_wr0_bank;
    wr0_row_q <= acc_wr0_row;
    wr0_b_q <= acc_wr0_b;
    wr1_en_q <= acc_wr1_en;
    wr1_bank_q <= acc_wr1_bank;
    wr1_row_q <= acc_wr1_row;
    wr1_b_q <= acc_wr1_b;
  end

  // write lanes
  wire [127:0] codeword0;
  wire [127:0] codeword1;

  slice_write_lane u_lane0 (
    .clk_slot (clk_slot),
    .scan_en  (scan_en),
    .load     (acc_wr0_en),
    .data     (lane_data0),
    .inject   (lane_inject0),
    .zero     (lane_zero0),
    .codeword (codeword0)
  );

  slice_write_lane u_lane1 (
    .clk_slot (clk_slot),
    .scan_en  (scan_en),
    .load     (acc_wr1_en),
    .data     (lane_data1),
    .inject   (lane_inject1),
    .zero     (lane_zero1),
    .codeword (codeword1)
  );

  // banks
  wire [511:0] bank_data;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      slice_bank #(
        .BANK (k)
      ) u_bank (
        .clk_bank    (clk_bank),
        .scan_en     (scan_en),
        .half        (half_q),
        .reset_n     (rst_bank_q),
        .read0_en    (rd0_en_q),
        .read0_bank  (rd0_bank_q),
        .read0_row   (rd0_row_q),
        .read0_b     (1'b0),
        .read1_en    (rd1_en_q),
        .read1_bank  (rd1_bank_q),
        .read1_row   (rd1_row_q),
        .read1_b     (rd1_b_q),
        .write0_en   (wr0_en_q),
        .write0_bank (wr0_bank_q),
        .write0_row  (wr0_row_q),
        .write0_b    (wr0_b_q),
        .codeword0   (codeword0),
        .write1_en   (wr1_en_q),
        .write1_bank (wr1_bank_q),
        .write1_row  (wr1_row_q),
        .write1_b    (wr1_b_q),
        .codeword1   (codeword1),
        .read_data   (bank_data[k * 128 +: 128])
      );
    end
  endgenerate

  // read ports
  slice_read_port u_read0 (
    .clk_bank     (clk_bank),
    .clk_slot     (clk_slot),
    .scan_en      (scan_en),
    .half         (half_q),
    .reset_n      (rst_bank_q),
    .request_en   (rd0_en_q),
    .request_bank (rd0_bank_q),
    .request_b    (1'b0),
    .bank_data    (bank_data),
    .ret_valid    (ret_rd0_valid),
    .ret_data     (ret_rd0_data),
    .ret_corr     (ret_rd0_corr),
    .ret_uerr     (ret_rd0_uerr)
  );

  slice_read_port u_read1 (
    .clk_bank     (clk_bank),
    .clk_slot     (clk_slot),
    .scan_en      (scan_en),
    .half         (half_q),
    .reset_n      (rst_bank_q),
    .request_en   (rd1_en_q),
    .request_bank (rd1_bank_q),
    .request_b    (rd1_b_q),
    .bank_data    (bank_data),
    .ret_valid    (ret_rd1_valid),
    .ret_data     (ret_rd1_data),
    .ret_corr     (ret_rd1_corr),
    .ret_uerr     (ret_rd1_uerr)
  );

endmodule
