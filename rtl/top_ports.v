module top_ports (
  input  wire         clk_slot,
  input  wire         scan_en,
  input  wire         rst_slot_q,
  input  wire         bank_reset_q,

  input  wire         rd0_valid,
  input  wire [11:0]  rd0_index,
  input  wire         rd0_cfg,
  input  wire         rd1_valid,
  input  wire [11:0]  rd1_index,
  input  wire         wr0_valid,
  input  wire [11:0]  wr0_index,
  input  wire [119:0] wr0_data,
  input  wire         wr0_cfg,
  input  wire         wr1_valid,
  input  wire [11:0]  wr1_index,
  input  wire [119:0] wr1_data,
  output wire         write_ready,

  input  wire [15:0]  inject_mark,
  input  wire [4:0]   port_free,
  input  wire         port_init_busy,

  output reg          port_rd0_valid,
  output reg  [11:0]  port_rd0_index,
  output reg          port_rd1_valid,
  output reg  [11:0]  port_rd1_index,
  output reg          port_wr0_valid,
  output reg  [11:0]  port_wr0_index,
  output reg  [119:0] port_wr0_data,
  output reg  [15:0]  port_wr0_inject,
  output reg          port_wr1_valid,
  output reg  [11:0]  port_wr1_index,
  output reg  [119:0] port_wr1_data,
  output reg          register_read,
  output reg          register_write,
  output reg          cfg_init,
  output reg          status_busy
);

  localparam [11:0] ADDRESS_INIT = 12'd1;

  reg       ready_q;
  reg       init_wait_q;
  reg       reset_hold_q;
  reg       init_block_q;
  reg [1:0] accepted_older_q;
  reg [1:0] init_busy_q;

  // Ready is a register, gated by the slot-domain registers loaded at the same edge, so
  // that it is already low in the first slot of a reset or after an INIT command.
  assign write_ready = ready_q & rst_slot_q & ~bank_reset_q & ~cfg_init;

  wire wr0_transfer = wr0_valid & write_ready;
  wire wr1_transfer = wr1_valid & write_ready;
  wire wr0_table = wr0_transfer & ~wr0_cfg;
  wire init_command = wr0_transfer & wr0_cfg & (wr0_index == ADDRESS_INIT);

  // Initialization is pending from the command until the stash raises port_init_busy at
  // its loop edge two slots later. reset_hold_q covers the first slot after rst_slot_n,
  // before the stash, which starts its own walk, has left its reset.
  // A bank reset whose image begins while the walk's requests of the last two slots are still
  // in flight, which the slices discard, restarts the walk (the stash's walker takes the same
  // rule), even when port_init_busy has already fallen. walk_restart treats it as a running
  // initialization from the first slot of the image on.
  wire walk_restart = bank_reset_q & (|init_busy_q);
  wire init_pending = reset_hold_q | cfg_init | init_wait_q | port_init_busy | walk_restart;

  // Ready for the next slot needs port_free - A(n-2) - A(n-1) - A(n) >= 2, where A(n) counts the
  // table writes accepted at this edge, and the 2 reserves entries for the writes that it may grant.
  wire [2:0] accepted_now = {2'b00, wr0_table} + {2'b00, wr1_transfer};
  wire [2:0] accepted_last = {2'b00, port_wr0_valid} + {2'b00, port_wr1_valid};
  wire [3:0] reserved = {2'b00, accepted_older_q} + {1'b0, accepted_last} + {1'b0, accepted_now};
  wire       room = {1'b0, port_free} >= {2'b00, reserved} + 6'd2;

  // reads use the ready gating of the slot in which they were presented
  wire table_open = rst_slot_q & ~bank_reset_q & ~cfg_init & ~init_block_q;

  always @(posedge clk_slot) begin
    if (!rst_slot_q) begin
      ready_q <= 1'b0;
      reset_hold_q <= 1'b1;
      init_block_q <= 1'b1;
      status_busy <= 1'b1;
    end else begin
      ready_q <= ~init_pending & room;
      reset_hold_q <= 1'b0;
      init_block_q <= init_pending;
      status_busy <= init_block_q | cfg_init | walk_restart;
    end
  end

  always @(posedge clk_slot) begin
    init_wait_q <= cfg_init;
    init_busy_q <= {init_busy_q[0], port_init_busy};
    accepted_older_q <= accepted_last[1:0];
  end

  // port registers
  always @(posedge clk_slot) begin
    port_rd0_valid <= rd0_valid & ~rd0_cfg & table_open;
    port_rd0_index <= rd0_index;
    port_rd1_valid <= rd1_valid & table_open;
    port_rd1_index <= rd1_index;
    register_read <= rd0_valid & rd0_cfg & rst_slot_q;
    port_wr0_valid <= wr0_table;
    port_wr1_valid <= wr1_transfer;
    register_write <= wr0_transfer & wr0_cfg;
    cfg_init <= init_command;
  end

  wire wr0_clock;
  wire wr1_clock;

  mpt_clock_gate u_wr0_gate (
    .clk         (clk_slot),
    .enable      (wr0_transfer),
    .test_enable (scan_en),
    .gated_clock (wr0_clock)
  );

  mpt_clock_gate u_wr1_gate (
    .clk         (clk_slot),
    .enable      (wr1_transfer),
    .test_enable (scan_en),
    .gated_clock (wr1_clock)
  );

  always @(posedge wr0_clock) begin
    port_wr0_index <= wr0_index;
    port_wr0_data <= wr0_data;
    port_wr0_inject <= inject_mark;
  end

  always @(posedge wr1_clock) begin
    port_wr1_index <= wr1_index;
    port_wr1_data <= wr1_data;
  end

endmodule
