module stash_request (
  input  wire         clk_slot,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [31:0]  seed,
  input  wire         cfg_init,

  input  wire         port_rd0_valid,
  input  wire [11:0]  port_rd0_index,
  input  wire         port_rd1_valid,
  input  wire [11:0]  port_rd1_index,
  input  wire         port_wr0_valid,
  input  wire [11:0]  port_wr0_index,
  input  wire [119:0] port_wr0_data,
  input  wire [15:0]  port_wr0_inject,
  input  wire         port_wr1_valid,
  input  wire [11:0]  port_wr1_index,
  input  wire [119:0] port_wr1_data,

  output reg          req_init,
  output reg          req_rd0_valid,
  output reg  [11:0]  req_rd0_index,
  output reg  [3:0]   req_rd0_bank,
  output reg          req_rd1_valid,
  output reg  [11:0]  req_rd1_index,
  output reg  [3:0]   req_rd1_bank,
  output reg          req_wr0_valid,
  output reg  [11:0]  req_wr0_index,
  output reg  [3:0]   req_wr0_bank,
  output reg  [119:0] req_wr0_data,
  output reg  [15:0]  req_wr0_inject,
  output reg          req_wr1_valid,
  output reg  [11:0]  req_wr1_index,
  output reg  [3:0]   req_wr1_bank,
  output reg  [119:0] req_wr1_data,

  output reg          req_rd1_b,
  output reg          req_wr0_room,
  output reg          req_wr0_b,
  output reg          req_wr1_room,
  output reg          req_wr1_after_read,
  output reg          req_same_bank,

  output wire         next_wr0_valid,
  output wire         next_wr1_valid,
  output wire         next_rd0_valid,
  output wire [3:0]   next_rd0_bank,
  output wire         next_rd1_valid,
  output wire [3:0]   next_rd1_bank,
  output wire [11:0]  next_wr0_index,
  output wire [3:0]   next_wr0_bank,
  output wire [11:0]  next_wr1_index,
  output wire [3:0]   next_wr1_bank
);

  wire [3:0] rd0_bank;
  wire [3:0] rd1_bank;
  wire [3:0] wr0_bank;
  wire [3:0] wr1_bank;
  wire       wr0_superseded;
  wire       rd0_on_wr0;
  wire       rd1_on_wr0;
  wire       rd0_on_wr1;
  wire       rd1_on_wr1;
  wire       wr0_gated_clock;
  wire       wr1_gated_clock;

  stash_hash u_hash_rd0 (
    .index (port_rd0_index),
    .seed  (seed),
    .bank  (rd0_bank)
  );

  stash_hash u_hash_rd1 (
    .index (port_rd1_index),
    .seed  (seed),
    .bank  (rd1_bank)
  );

  stash_hash u_hash_wr0 (
    .index (port_wr0_index),
    .seed  (seed),
    .bank  (wr0_bank)
  );

  stash_hash u_hash_wr1 (
    .index (port_wr1_index),
    .seed  (seed),
    .bank  (wr1_bank)
  );

  // wr1 wins over wr0 on one index, so wr0 never reaches the loop
  assign wr0_superseded = port_wr1_valid & (port_wr0_index == port_wr1_index);

  // what the loop sees of these requests in the next slot
  assign next_wr0_valid = rst_n & port_wr0_valid & ~wr0_superseded;
  assign next_wr1_valid = rst_n & port_wr1_valid;
  assign next_rd0_valid = rst_n & port_rd0_valid;
  assign next_rd0_bank = rd0_bank;
  assign next_rd1_valid = rst_n & port_rd1_valid;
  assign next_rd1_bank = rd1_bank;
  assign next_wr0_index = port_wr0_index;
  assign next_wr0_bank = wr0_bank;
  assign next_wr1_index = port_wr1_index;
  assign next_wr1_bank = wr1_bank;

  // valid bits
  always @(posedge clk_slot) begin
    if (!rst_n) begin
      req_init <= 1'b0;
      req_rd0_valid <= 1'b0;
      req_rd1_valid <= 1'b0;
      req_wr0_valid <= 1'b0;
      req_wr1_valid <= 1'b0;
    end else begin
      req_init <= cfg_init;
      req_rd0_valid <= port_rd0_valid;
      req_rd1_valid <= port_rd1_valid;
      req_wr0_valid <= next_wr0_valid;
      req_wr1_valid <= next_wr1_valid;
    end
  end

  // addresses
  always @(posedge clk_slot) begin
    req_rd0_index <= port_rd0_index;
    req_rd0_bank <= rd0_bank;
    req_rd1_index <= port_rd1_index;
    req_rd1_bank <= rd1_bank;
    req_wr0_index <= port_wr0_index;
    req_wr0_bank <= wr0_bank;
    req_wr1_index <= port_wr1_index;
    req_wr1_bank <= wr1_bank;
  end

  // Bank conflicts among the slot's own requests are settled here, a slot ahead of the loop,
  // so that the loop starts from registers.
  assign rd0_on_wr0 = next_rd0_valid & (rd0_bank == wr0_bank);
  assign rd1_on_wr0 = next_rd1_valid & (rd1_bank == wr0_bank);
  assign rd0_on_wr1 = next_rd0_valid & (rd0_bank == wr1_bank);
  assign rd1_on_wr1 = next_rd1_valid & (rd1_bank == wr1_bank);

  always @(posedge clk_slot) begin
    req_rd1_b <= next_rd0_valid & (rd0_bank == rd1_bank);
    req_wr0_room <= ~(rd0_on_wr0 & rd1_on_wr0);
    req_wr0_b <= rd0_on_wr0 | rd1_on_wr0;
    req_wr1_room <= ~(rd0_on_wr1 & rd1_on_wr1);
    req_wr1_after_read <= rd0_on_wr1 | rd1_on_wr1;
    req_same_bank <= wr0_bank == wr1_bank;
  end

  // write data
  mpt_clock_gate u_gate_wr0 (
    .clk         (clk_slot),
    .enable      (port_wr0_valid),
    .test_enable (scan_en),
    .gated_clock (wr0_gated_clock)
  );

  always @(posedge wr0_gated_clock) begin
    req_wr0_data <= port_wr0_data;
    req_wr0_inject <= port_wr0_inject;
  end

  mpt_clock_gate u_gate_wr1 (
    .clk         (clk_slot),
    .enable      (port_wr1_valid),
    .test_enable (scan_en),
    .gated_clock (wr1_gated_clock)
  );

  always @(posedge wr1_gated_clock) begin
    req_wr1_data <= port_wr1_data;
  end

endmodule
