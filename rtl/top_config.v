module top_config (
  input  wire         clk_slot,
  input  wire         scan_en,
  input  wire         rst_slot_q,

  input  wire         register_write,
  input  wire [11:0]  write_address,
  input  wire [31:0]  write_value,
  input  wire         table_write0,
  input  wire         register_read,
  input  wire [11:0]  read_address,
  input  wire         status_busy,
  input  wire [1:0]   corrected,
  input  wire [1:0]   uncorrectable,

  output reg  [31:0]  seed,
  output wire [15:0]  inject_mark,
  output wire         read_valid,
  output wire [31:0]  read_value
);

  localparam [11:0] ADDRESS_SEED = 12'd0;
  localparam [11:0] ADDRESS_STATUS = 12'd2;
  localparam [11:0] ADDRESS_ECC_CORR = 12'd3;
  localparam [11:0] ADDRESS_ECC_UERR = 12'd4;
  localparam [11:0] ADDRESS_INJECT = 12'd5;

  reg  [15:0] inject_q;
  reg  [15:0] corr_count;
  reg  [15:0] uerr_count;

  // register writes take effect one slot after the port register
  wire write_seed = register_write & (write_address == ADDRESS_SEED);
  wire write_corr = register_write & (write_address == ADDRESS_ECC_CORR);
  wire write_uerr = register_write & (write_address == ADDRESS_ECC_UERR);
  wire write_inject = register_write & (write_address == ADDRESS_INJECT);

  // The mark goes to the port register of the next table write on wr0. It is bypassed
  // here because that write can arrive in the slot right after the INJECT write, and it
  // is cleared one slot after it was taken, so that a read in the taking slot still sees it.
  assign inject_mark = write_inject ? write_value[15:0] : (table_write0 ? 16'd0 : inject_q);

  // saturating counts, cleared by any write
  wire [1:0]  corr_step = {1'b0, corrected[0]} + {1'b0, corrected[1]};
  wire [1:0]  uerr_step = {1'b0, uncorrectable[0]} + {1'b0, uncorrectable[1]};
  wire [16:0] corr_sum = {1'b0, corr_count} + {15'd0, corr_step};
  wire [16:0] uerr_sum = {1'b0, uerr_count} + {15'd0, uerr_step};

  always @(posedge clk_slot) begin
    if (!rst_slot_q) begin
      seed <= 32'd0;
      inject_q <= 16'd0;
      corr_count <= 16'd0;
      uerr_count <= 16'd0;
    end else begin
      if (write_seed)
        seed <= write_value;
      inject_q <= inject_mark;
      if (write_corr)
        corr_count <= {14'd0, corr_step};
      else if (corr_sum[16])
        corr_count <= 16'hffff;
      else
        corr_count <= corr_sum[15:0];
      if (write_uerr)
        uerr_count <= {14'd0, uerr_step};
      else if (uerr_sum[16])
        uerr_count <= 16'hffff;
      else
        uerr_count <= uerr_sum[15:0];
    end
  end

  // register read, then a delay line to the output registers at edge 9
  reg  [6:0]   line_valid;
  wire [223:0] line_value;

  wire [31:0] selected = ({32{read_address == ADDRESS_SEED}} & seed)
                       | ({32{read_address == ADDRESS_STATUS}} & {31'd0, status_busy})
                       | ({32{read_address == ADDRESS_ECC_CORR}} & {16'd0, corr_count})
                       | ({32{read_address == ADDRESS_ECC_UERR}} & {16'd0, uerr_count})
                       | ({32{read_address == ADDRESS_INJECT}} & {16'd0, inject_q});

  wire [6:0]   line_load = {line_valid[5:0], register_read};
  wire [223:0] line_input = {line_value[191:0], selected};

  always @(posedge clk_slot) begin
    if (!rst_slot_q)
      line_valid <= 7'd0;
    else
      line_valid <= line_load;
  end

  genvar k;
  generate
    for (k = 0; k < 7; k = k + 1) begin : g_line
      wire       stage_clock;
      reg [31:0] stage_value;

      mpt_clock_gate u_gate (
        .clk         (clk_slot),
        .enable      (line_load[k]),
        .test_enable (scan_en),
        .gated_clock (stage_clock)
      );

      always @(posedge stage_clock) begin
        stage_value <= line_input[k * 32 +: 32];
      end

      assign line_value[k * 32 +: 32] = stage_value;
    end
  endgenerate

  assign read_valid = line_valid[6];
  assign read_value = line_value[223:192];

endmodule
