// A slice's read port must return the same in every cycle whatever request_b holds while
// request_en is low. Two ports share every input but request_b, which is loaded with the
// request at slot edges and may differ only where the request is not enabled. Clocks as in
// the functional mode.
module read_port_ignored_proof (
  input wire         clk_bank,
  input wire         reset_next,
  input wire         request_en_next,
  input wire [1:0]   request_bank_next,
  input wire         request_b_next_a,
  input wire         request_b_next_b,
  input wire [511:0] bank_data_next
);

  reg         half;
  reg         clk_slot;
  reg         reset_n;
  reg [511:0] bank_data;
  reg         request_en;
  reg [1:0]   request_bank;
  reg         request_b_a;
  reg         request_b_b;

  always @($global_clock)
    assume (clk_bank == !$past(clk_bank));

  always @* begin
    if (request_en_next)
      assume (request_b_next_a == request_b_next_b);
  end

  always @(posedge clk_bank) begin
    half <= ~half;
    clk_slot <= half;
    reset_n <= reset_next;
    bank_data <= bank_data_next;
  end

  // the request registers start with the request disabled
  initial request_en = 1'b0;

  always @(posedge clk_slot) begin
    request_en <= request_en_next;
    request_bank <= request_bank_next;
    request_b_a <= request_b_next_a;
    request_b_b <= request_b_next_b;
  end

  wire [122:0] return_a;
  wire [122:0] return_b;

  slice_read_port u_port_a (
    .clk_bank     (clk_bank),
    .clk_slot     (clk_slot),
    .scan_en      (1'b0),
    .half         (half),
    .reset_n      (reset_n),
    .request_en   (request_en),
    .request_bank (request_bank),
    .request_b    (request_b_a),
    .bank_data    (bank_data),
    .ret_valid    (return_a[122]),
    .ret_data     (return_a[121:2]),
    .ret_corr     (return_a[1]),
    .ret_uerr     (return_a[0])
  );

  slice_read_port u_port_b (
    .clk_bank     (clk_bank),
    .clk_slot     (clk_slot),
    .scan_en      (1'b0),
    .half         (half),
    .reset_n      (reset_n),
    .request_en   (request_en),
    .request_bank (request_bank),
    .request_b    (request_b_b),
    .bank_data    (bank_data),
    .ret_valid    (return_b[122]),
    .ret_data     (return_b[121:2]),
    .ret_corr     (return_b[1]),
    .ret_uerr     (return_b[0])
  );

  always @*
    assert (return_a == return_b);

endmodule
