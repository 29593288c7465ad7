module slice_ecc_encode (
  input  wire [119:0] data,
  output wire [127:0] codeword
);

  // Data bit d takes the d-th byte value, counting upwards, whose weight is odd and at
  // least three. These 120 columns and the eight unit columns of the check bits are
  // every odd-weight byte, so each check bit covers exactly 63 data bits.
  function [959:0] parity_rows;
    input integer width;
    integer value;
    integer index;
    integer ones;
    integer position;
    begin
      parity_rows = 960'd0;
      position = 0;
      for (value = 0; value < 256; value = value + 1) begin
        ones = 0;
        for (index = 0; index < 8; index = index + 1)
          ones = ones + ((value >> index) & 1);
        if (ones >= 3 && ones % 2 == 1 && position < width) begin
          for (index = 0; index < 8; index = index + 1)
            parity_rows[index * width + position] = value[index];
          position = position + 1;
        end
      end
    end
  endfunction

  localparam [959:0] ROWS = parity_rows(120);

  wire [7:0] check;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_check
      assign check[i] = ^(data & ROWS[i * 120 +: 120]);
    end
  endgenerate

  assign codeword = {check, data};

endmodule
