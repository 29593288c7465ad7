// Slice mutant 95 loads u_read0.access_bank at slot edges instead of mid-slot edges. In the
// functional mode, where clk_slot is clk_bank divided by two and the read port's request
// changes only at slot edges, the mutated read port must return what the original returns
// in every cycle, from a start of zeros in both. The request, the bank data and the reset
// are free inputs at the edges of their own clocks.
module read_port_95_proof (
  input wire         clk_bank,
  input wire         reset_next,
  input wire         request_en_next,
  input wire [1:0]   request_bank_next,
  input wire         request_b_next,
  input wire [511:0] bank_data_next
);

  reg         half;
  reg         clk_slot;
  reg         reset_n;
  reg [511:0] bank_data;
  reg         request_en;
  reg [1:0]   request_bank;
  reg         request_b;

  always @($global_clock)
    assume (clk_bank == !$past(clk_bank));

  // half is high before a slot edge, where clk_slot rises
  always @(posedge clk_bank) begin
    half <= ~half;
    clk_slot <= half;
    reset_n <= reset_next;
    bank_data <= bank_data_next;
  end

  always @(posedge clk_slot) begin
    request_en <= request_en_next;
    request_bank <= request_bank_next;
    request_b <= request_b_next;
  end

  wire         original_valid;
  wire [119:0] original_data;
  wire         original_corr;
  wire         original_uerr;
  wire         mutant_valid;
  wire [119:0] mutant_data;
  wire         mutant_corr;
  wire         mutant_uerr;

  slice_read_port u_original (
    .clk_bank     (clk_bank),
    .clk_slot     (clk_slot),
    .scan_en      (1'b0),
    .half         (half),
    .reset_n      (reset_n),
    .request_en   (request_en),
    .request_bank (request_bank),
    .request_b    (request_b),
    .bank_data    (bank_data),
    .ret_valid    (original_valid),
    .ret_data     (original_data),
    .ret_corr     (original_corr),
    .ret_uerr     (original_uerr)
  );

  slice_read_port_mutant u_mutant (
    .clk_bank     (clk_bank),
    .clk_slot     (clk_slot),
    .scan_en      (1'b0),
    .half         (half),
    .reset_n      (reset_n),
    .request_en   (request_en),
    .request_bank (request_bank),
    .request_b    (request_b),
    .bank_data    (bank_data),
    .ret_valid    (mutant_valid),
    .ret_data     (mutant_data),
    .ret_corr     (mutant_corr),
    .ret_uerr     (mutant_uerr)
  );

  always @*
    assert ({original_valid, original_data, original_corr, original_uerr}
            == {mutant_valid, mutant_data, mutant_corr, mutant_uerr});

endmodule
