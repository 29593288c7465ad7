module slice_ecc_check (
  input  wire [127:0] codeword,
  output wire [119:0] data,
  output wire         corrected,
  output wire         uncorrectable
);

  // same column order as slice_ecc_encode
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
  wire [7:0]   syndrome;
  wire [119:0] flip;

  genvar d;
  genvar i;
  generate
    for (d = 0; d < 120; d = d + 1) begin : g_column
      localparam [7:0] COLUMN = column(d);
      for (i = 0; i < 8; i = i + 1) begin : g_row
        assign rows[i * 120 + d] = COLUMN[i];
      end
      assign flip[d] = (syndrome == COLUMN);
    end

    for (i = 0; i < 8; i = i + 1) begin : g_syndrome
      assign syndrome[i] = ^(codeword[119:0] & rows[i * 120 +: 120]) ^ codeword[120 + i];
    end
  endgenerate

  // correction and flags
  assign data = codeword[119:0] ^ flip;
  assign corrected = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
