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

  assign walk = busy & ~bank_reset;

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
    end else if (busy) begin
      if (bank_reset) begin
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
