module stash_view (
  input  wire [11:0] index,
  input  wire [3:0]  bank,
  input  wire        rd0_valid,
  input  wire [3:0]  rd0_bank,
  input  wire        rd1_valid,
  input  wire [3:0]  rd1_bank,
  input  wire [11:0] wr0_index,
  input  wire [3:0]  wr0_bank,
  input  wire [11:0] wr1_index,
  input  wire [3:0]  wr1_bank,
  output wire        match_wr0,
  output wire        match_wr1,
  output wire        read_one,
  output wire        read_two,
  output wire        with_wr0,
  output wire        with_wr1,
  output wire        slice_both
);

  wire rd0_here;
  wire rd1_here;

  assign match_wr0 = index == wr0_index;
  assign match_wr1 = index == wr1_index;

  // bank claims of the reads
  assign rd0_here = rd0_valid & (bank == rd0_bank);
  assign rd1_here = rd1_valid & (bank == rd1_bank);
  assign read_one = rd0_here | rd1_here;
  assign read_two = rd0_here & rd1_here;

  // banks and slice of the writes
  assign with_wr0 = bank == wr0_bank;
  assign with_wr1 = bank == wr1_bank;
  assign slice_both = (bank[3:2] == wr0_bank[3:2]) & (bank[3:2] == wr1_bank[3:2]);

endmodule
