module slice_ecc_encode (
  input  wire [119:0] data,
  output wire [127:0] codeword
);

  // Data bit d takes the d-th byte value, counting upwards, whose weight is odd and at
  // least three. These 120 columns and the eight unit columns of the check bits are
  // every odd-weight byte, so each check bit covers exactly 63 data bits.
  function [7:0] column;
    input integer position;
    integer value;
    integer index;
    integer ones;
    integer count;
    begin
      column = 8'd0;
      count = 0;
      for (value = 0; value < 256; value = value + 1) begin
        ones = 0;
        for (index = 0; index < 8; index = index + 1)
          ones = ones + ((value >> index) & 1);
        if (ones >= 3 && ones % 2 == 1) begin
          if (count == position)
            column = value[7:0];
          count = count + 1;
        end
      end
    end
  endfunction

  wire [959:0] rows;
  wire [7:0]   check;

  genvar d;
  genvar i;
  generate
    for (d = 0; d < 120; d = d + 1) begin : g_column
      localparam [7:0] COLUMN = column(d);
      for (i = 0; i < 8; i = i + 1) begin : g_row
        assign rows[i * 120 + d] = COLUMN[i];
      end
    end

    for (i = 0; i < 8; i = i + 1) begin : g_check
      assign check[i] = ^(data & rows[i * 120 +: 120]);
    end
  endgenerate

  assign codeword = {check, data};

endmodule
