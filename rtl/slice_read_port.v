module slice_read_port (
  input  wire         clk_bank,
  input  wire         clk_slot,
  input  wire         scan_en,
  input  wire         half,
  input  wire         reset_n,
  input  wire         request_en,
  input  wire [1:0]   request_bank,
  input  wire         request_b,
  input  wire [511:0] bank_data,
  output reg          ret_valid,
  output reg  [119:0] ret_data,
  output reg          ret_corr,
  output reg          ret_uerr
);

  reg          access_en;
  reg  [1:0]   access_bank;
  reg          access_b;
  reg          capture_en;
  reg  [1:0]   capture_bank;
  reg          capture_b;
  reg          check_en;
  reg  [127:0] read_word;
  reg  [127:0] held_word;
  wire         capture_clock;
  wire         hold_clock;
  wire         return_clock;
  wire [119:0] checked_data;
  wire         corrected;
  wire         uncorrectable;

  // Control moves only at mid-slot edges. check_en feeds a clk_slot register, and in
  // zero-delay simulation a slot-edge load would be seen one slot early.
  always @(posedge clk_bank) begin
    if (!half) begin
      access_en <= request_en & reset_n;
      access_bank <= request_bank;
      access_b <= request_b;
      capture_en <= access_en & reset_n;
      capture_bank <= access_bank;
      capture_b <= access_b;
      check_en <= capture_en & reset_n;
    end
  end

  // read data capture: access A at 5.5, access B at 6
  wire       capture_load = half ? (capture_en & capture_b) : (access_en & ~access_b);
  wire [1:0] capture_select = half ? capture_bank : access_bank;

  mpt_clock_gate u_capture_gate (
    .clk         (clk_bank),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always @(posedge capture_clock) begin
    read_word <= bank_data[capture_select * 128 +: 128];
  end

  // mid-slot copy for the slot-clocked check
  mpt_clock_gate u_hold_gate (
    .clk         (clk_bank),
    .enable      (~half & capture_en),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always @(posedge hold_clock) begin
    held_word <= read_word;
  end

  // check and return
  slice_ecc_check u_check (
    .codeword      (held_word),
    .data          (checked_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always @(posedge clk_slot) begin
    ret_valid <= check_en;
    ret_corr <= check_en & corrected;
    ret_uerr <= check_en & uncorrectable;
  end

  mpt_clock_gate u_return_gate (
    .clk         (clk_slot),
    .enable      (check_en),
    .test_enable (scan_en),
    .gated_clock (return_clock)
  );

  always @(posedge return_clock) begin
    ret_data <= checked_data;
  end

endmodule
