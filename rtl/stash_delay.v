module stash_delay (
  input  wire         clk_slot,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         valid_in,
  input  wire         hit_in,
  input  wire [1:0]   slice_in,
  input  wire [119:0] data_in,
  output wire         valid_out,
  output wire         hit_out,
  output wire [1:0]   slice_out,
  output wire [119:0] data_out
);

  // edges 3 to 7
  localparam STAGES = 5;

  reg  [STAGES-1:0]     valid;
  reg  [STAGES-1:0]     hit;
  reg  [2*STAGES-1:0]   slice;
  wire [120*STAGES-1:0] data;
  wire [STAGES-1:0]     valid_chain;
  wire [STAGES-1:0]     hit_chain;
  wire [2*STAGES-1:0]   slice_chain;
  wire [120*STAGES-1:0] data_chain;

  assign valid_chain = {valid[STAGES-2:0], valid_in};
  assign hit_chain = {hit[STAGES-2:0], valid_in & hit_in};
  assign slice_chain = {slice[2*STAGES-3:0], slice_in};
  assign data_chain = {data[120*STAGES-121:0], data_in};

  always @(posedge clk_slot) begin
    if (!rst_n) begin
      valid <= {STAGES{1'b0}};
      hit <= {STAGES{1'b0}};
    end else begin
      valid <= valid_chain;
      hit <= hit_chain;
    end
  end

  always @(posedge clk_slot) begin
    slice <= slice_chain;
  end

  // forwarded data moves only behind a hit
  genvar s;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : g_stage
      wire         gated_clock;
      reg  [119:0] word;

      mpt_clock_gate u_gate (
        .clk         (clk_slot),
        .enable      (hit_chain[s]),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
      );

      always @(posedge gated_clock) begin
        word <= data_chain[120*s+119:120*s];
      end

      assign data[120*s+119:120*s] = word;
    end
  endgenerate

  assign valid_out = valid[STAGES-1];
  assign hit_out = hit[STAGES-1];
  assign slice_out = slice[2*STAGES-1:2*STAGES-2];
  assign data_out = data[120*STAGES-1:120*STAGES-120];

endmodule
