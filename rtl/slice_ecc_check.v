module slice_ecc_check (
  input  wire [127:0] codeword,
  output wire [119:0] data,
  output wire         corrected,
  output wire         uncorrectable
);

  // same matrix as slice_ecc_encode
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

  wire [7:0]   syndrome;
  wire [119:0] flip;

  genvar d;
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_syndrome
      assign syndrome[i] = ^(codeword[119:0] & ROWS[i * 120 +: 120]) ^ codeword[120 + i];
    end

    for (d = 0; d < 120; d = d + 1) begin : g_flip
      wire [7:0] column;
      for (i = 0; i < 8; i = i + 1) begin : g_bit
        assign column[i] = ROWS[i * 120 + d];
      end
      assign flip[d] = (syndrome == column);
    end
  endgenerate

  // correction and flags
  assign data = codeword[119:0] ^ flip;
  assign corrected = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
