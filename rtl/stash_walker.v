module stash_walker (
  input  wire        clk_slot,
  input  wire        rst_n,
  input  wire        init,
  input  wire [31:0] cfg_seed,
  input  wire        bank_reset,
  output reg  [31:0] seed,
  output reg         busy,
  output wire        walk,
  output reg  [8:0]  count
);

  // walked: the walk chose requests in the last two slots. The slices discard the requests on
  // their buses in the first slot of a bank reset and, when it lasts longer, in the next one,
  // which were chosen in the two slots before the reset's image began. A bank reset that finds
  // either of them therefore restarts the walk, even after its last request has been chosen.
  reg  [1:0] walked;
  wire       lost = bank_reset & (|walked);

  assign walk = busy & ~bank_reset;

  always @(posedge clk_slot) begin
    if (!rst_n)
      walked <= 2'b00;
    else
      walked <= {walked[0], walk};
  end

  // a slot reset leaves the table to be cleared with seed 0
  always @(posedge clk_slot) begin
    if (!rst_n) begin
      seed <= 32'd0;
      busy <= 1'b1;
      count <= 9'd0;
    end else if (init) begin
      seed <= cfg_seed;
      busy <= 1'b1;
      count <= 9'd0;
    end else if (busy | lost) begin
      if (bank_reset) begin
        busy <= 1'b1;
        count <= 9'd0;
      end else begin
        count <= count + 9'd1;
        if (&count) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
