`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam CHAINS = 12;
`else
  localparam CHAINS = 2;
`endif
  localparam BURST = 128;
  localparam CHECKED = 160;
  localparam DEPTH = 8192;
  localparam PERIOD = 10.0;

  reg clock = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // shift mode: the clock mux passes clk_bank as clk_slot, and every clock gate is open
  // The functional inputs are left open. With scan_en high every flop takes its scan input,
  // and neither the clock gates nor the clock mux look at them.
`ifdef SCAN_TOP
  mpt_top dut (
    .clk_bank  (clock),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`elsif SCAN_STASH
  mpt_stash dut (
    .clk_slot  (clock),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  mpt_slice dut (
    .clk_bank  (clock),
    .clk_slot  (clock),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clock = ~clock;

  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer known_at [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS*DEPTH-1];

  reg [1023:0] chain_file;
  integer file;
  integer found;
  integer index;
  integer value_length;
  integer value_inverting;
  integer chain;
  integer shifts;
  integer longest;
  integer failures;
  reg expected;
  reg observed;

  // chain table: one line "chain INDEX LENGTH INVERTING" per chain
  initial begin
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      known_at[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan: no +chains= file given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan: cannot open %0s", chain_file);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    found = 3;
    while (found == 3) begin
      found = $fscanf(file, "chain %d %d %d\n", index, value_length, value_inverting);
      if (found == 3) begin
        if (index < 0 || index >= CHAINS) begin
          $display("scan: chain %0d in %0s is not a chain of this level", index, chain_file);
          failures = failures + 1;
        end else begin
          length[index] = value_length;
          inverting[index] = value_inverting;
        end
      end
    end
    $fclose(file);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1 || length[chain] > DEPTH - CHECKED) begin
        $display("scan: chain %0d has no usable length in %0s", chain, chain_file);
        failures = failures + 1;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // Every chain takes a pseudo-random burst of its own, then zeros, for the longest chain
    // plus the checked bits. The zeros keep the logic quiet, which sets the run time. Before
    // the first bit can arrive the output must be unknown, because no scan flop has a reset,
    // so a known value there shows a path shorter than the chain.
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      drive(chain, 0);
    for (shifts = 1; shifts <= longest + CHECKED; shifts = shifts + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed = scan_out[chain];
        if (known_at[chain] < 0 && observed !== 1'bx)
          known_at[chain] = shifts;
        if (shifts < length[chain]) begin
          if (observed !== 1'bx)
            mismatch(chain, shifts, 1'bx, observed);
        end else begin
          expected = sent[chain * DEPTH + shifts - length[chain]] ^ inverting[chain][0];
          checked[chain] = checked[chain] + 1;
          if (observed !== expected)
            mismatch(chain, shifts, expected, observed);
        end
        if (shifts < longest + CHECKED)
          drive(chain, shifts);
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d length %0d %0s first known bit after %0d shifts, %0d bits checked, %0d mismatches: %0s",
               chain, length[chain], inverting[chain] ? "inverting," : "not inverting,", known_at[chain],
               checked[chain], mismatches[chain], mismatches[chain] == 0 ? "pass" : "FAIL");
      if (mismatches[chain] != 0)
        failures = failures + 1;
    end
    $display("scan: %0d shifts at a %0.1f ns period, %0.1f us simulated", longest + CHECKED, PERIOD, $realtime / 1000.0);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

  task drive;
    input integer target;
    input integer position;
    begin
      sent[target * DEPTH + position] = position < BURST ? lfsr[target][0] : 1'b0;
      scan_in[target] = sent[target * DEPTH + position];
      lfsr[target] = lfsr[target][0] ? (lfsr[target] >> 1) ^ 32'h8020_0003 : lfsr[target] >> 1;
    end
  endtask

  task mismatch;
    input integer target;
    input integer position;
    input expected_bit;
    input observed_bit;
    begin
      mismatches[target] = mismatches[target] + 1;
      if (mismatches[target] <= 3)
        $display("scan: chain %0d after %0d shifts: expected %b, got %b", target, position, expected_bit, observed_bit);
    end
  endtask

endmodule
