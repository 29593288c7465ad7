module slice_bank #(
  parameter [1:0] BANK = 2'd0
) (
  input  wire         clk_bank,
  input  wire         scan_en,
  input  wire         half,
  input  wire         reset_n,
  input  wire         read0_en,
  input  wire [1:0]   read0_bank,
  input  wire [7:0]   read0_row,
  input  wire         read0_b,
  input  wire         read1_en,
  input  wire [1:0]   read1_bank,
  input  wire [7:0]   read1_row,
  input  wire         read1_b,
  input  wire         write0_en,
  input  wire [1:0]   write0_bank,
  input  wire [7:0]   write0_row,
  input  wire         write0_b,
  input  wire [127:0] codeword0,
  input  wire         write1_en,
  input  wire [1:0]   write1_bank,
  input  wire [7:0]   write1_row,
  input  wire         write1_b,
  input  wire [127:0] codeword1,
  output wire [127:0] read_data
);

  // access A is loaded at the mid-slot edge, access B at the slot edge
  wire read0_hit = read0_en & (read0_bank == BANK) & (read0_b == half);
  wire read1_hit = read1_en & (read1_bank == BANK) & (read1_b == half);
  wire write0_hit = write0_en & (write0_bank == BANK) & (write0_b == half);
  wire write1_hit = write1_en & (write1_bank == BANK) & (write1_b == half);
  wire write_hit = write0_hit | write1_hit;

  reg          chip_enable;
  reg          write_enable;
  reg  [7:0]   address;
  reg  [127:0] write_data;
  wire         write_clock;

  // bank input register
  always @(posedge clk_bank) begin
    chip_enable <= reset_n & (read0_hit | read1_hit | write_hit);
    write_enable <= write_hit;
    address <= ({8{read0_hit}} & read0_row)
             | ({8{read1_hit}} & read1_row)
             | ({8{write0_hit}} & write0_row)
             | ({8{write1_hit}} & write1_row);
  end

  mpt_clock_gate u_write_gate (
    .clk         (clk_bank),
    .enable      (write_hit),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always @(posedge write_clock) begin
    write_data <= write0_hit ? codeword0 : codeword1;
  end

  mpt_sram u_sram (
    .clk          (clk_bank),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
