`timescale 1ns/1ps

module mpt_xcheck_tb;

  localparam real PERIOD_NS = 0.833;
  localparam integer WATCHDOG_SLOTS = 4000;
  localparam integer MAX_ERRORS = 10;

  reg clk_bank;
  reg slot_phase;
  reg rst_bank_n;
  reg rst_slot_n;
  reg rd0_valid;
  reg [11:0] rd0_index;
  reg rd0_cfg;
  reg rd1_valid;
  reg [11:0] rd1_index;
  wire rd0_rvalid;
  wire [119:0] rd0_rdata;
  wire rd0_rerr;
  wire rd1_rvalid;
  wire [119:0] rd1_rdata;
  wire rd1_rerr;
  reg wr0_valid;
  reg [11:0] wr0_index;
  reg [119:0] wr0_data;
  reg wr0_cfg;
  reg wr1_valid;
  reg [11:0] wr1_index;
  reg [119:0] wr1_data;
  wire wr0_ready;
  wire wr1_ready;
  reg scan_en;
  reg test_mode;
  reg [11:0] scan_in;
  wire [11:0] scan_out;

  mpt_top dut (
    .clk_bank   (clk_bank),
    .slot_phase (slot_phase),
    .rst_bank_n (rst_bank_n),
    .rst_slot_n (rst_slot_n),
    .rd0_valid  (rd0_valid),
    .rd0_index  (rd0_index),
    .rd0_cfg    (rd0_cfg),
    .rd1_valid  (rd1_valid),
    .rd1_index  (rd1_index),
    .rd0_rvalid (rd0_rvalid),
    .rd0_rdata  (rd0_rdata),
    .rd0_rerr   (rd0_rerr),
    .rd1_rvalid (rd1_rvalid),
    .rd1_rdata  (rd1_rdata),
    .rd1_rerr   (rd1_rerr),
    .wr0_valid  (wr0_valid),
    .wr0_index  (wr0_index),
    .wr0_data   (wr0_data),
    .wr0_cfg    (wr0_cfg),
    .wr1_valid  (wr1_valid),
    .wr1_index  (wr1_index),
    .wr1_data   (wr1_data),
    .wr0_ready  (wr0_ready),
    .wr1_ready  (wr1_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  integer edge_count;
  integer slot;
  integer errors;
  integer checked;
  integer served;
  integer flagged;
  integer accepted;
  reg [63:0] prng;

  // reset pins are low when sampled at clk_bank edges [from, to)
  integer bank_reset_from;
  integer bank_reset_to;
  integer slot_reset_from;
  integer slot_reset_to;

  // own xorshift, so that the run does not depend on the simulator's random numbers
  function [31:0] next_random;
    input dummy;
    begin
      prng = prng ^ (prng << 13);
      prng = prng ^ (prng >> 7);
      prng = prng ^ (prng << 17);
      next_random = prng[31:0] ^ prng[63:32];
    end
  endfunction

  // clock and slot phase: an edge that samples slot_phase low is a slot edge
  initial begin : clock
    clk_bank = 1'b0;
    slot_phase = 1'b0;
    rst_bank_n = 1'b0;
    rst_slot_n = 1'b0;
    edge_count = -1;
    #(PERIOD_NS / 2.0);
    forever begin
      edge_count = edge_count + 1;
      clk_bank = 1'b1;
      #(PERIOD_NS / 4.0);
      slot_phase = (edge_count % 2 == 0);
      rst_bank_n = !(edge_count + 1 >= bank_reset_from && edge_count + 1 < bank_reset_to);
      rst_slot_n = !(edge_count + 1 >= slot_reset_from && edge_count + 1 < slot_reset_to);
      #(PERIOD_NS / 4.0);
      clk_bank = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // control outputs, sampled at every slot edge once the power-up resets have ended (slot edge 5 samples both
  // high), also through the later resets; a reduction xor is unknown when any bit is X or Z
  always @(posedge clk_bank) begin
    if (edge_count % 2 == 0) begin
      slot = edge_count / 2;
      if (slot > 5) begin
        checked = checked + 1;
        if ((^{wr0_ready, wr1_ready, rd0_rvalid, rd1_rvalid, rd0_rerr, rd1_rerr}) === 1'bx) begin
          errors = errors + 1;
          if (errors <= MAX_ERRORS)
            $display("XCHECK FAIL slot %0d: wr0_ready %b wr1_ready %b rd0_rvalid %b rd1_rvalid %b rd0_rerr %b rd1_rerr %b",
                     slot - 1, wr0_ready, wr1_ready, rd0_rvalid, rd1_rvalid, rd0_rerr, rd1_rerr);
        end
        if (rd0_rvalid === 1'b1 || rd1_rvalid === 1'b1)
          served = served + 1;
        if (rd0_rerr === 1'b1 || rd1_rerr === 1'b1)
          flagged = flagged + 1;
        if (wr0_ready === 1'b1 && wr0_valid === 1'b1)
          accepted = accepted + 1;
      end
      if (slot > WATCHDOG_SLOTS) begin
        $display("XCHECK FAIL: watchdog at slot %0d", slot);
        errors = errors + 1;
        finish_run;
      end
    end
  end

  task finish_run;
    begin
      $display("xcheck: %0d slot edges checked, %0d with a read served, %0d with rerr high, %0d writes on port 0",
               checked, served, flagged, accepted);
      if (served == 0 || flagged == 0 || accepted == 0) begin
        $display("XCHECK FAIL: the traffic did not reach served reads, rerr and accepted writes");
        errors = errors + 1;
      end
      if (errors == 0)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // Requests are driven 750 ps after the slot edge. Write index and data and both cfg marks are unknown while
  // their valid is low. Read indices stay known, because the stash shifts a read's valid bit by its bank to
  // build the bank map, and an unknown shift amount gives an unknown map even with valid low.
  task drive;
    input read0;
    input [11:0] read0_index;
    input read0_cfg;
    input read1;
    input [11:0] read1_index;
    input write0;
    input [11:0] write0_index;
    input [119:0] write0_data;
    input write0_cfg;
    input write1;
    input [11:0] write1_index;
    input [119:0] write1_data;
    begin
      @(posedge clk_bank);
      while (edge_count % 2 != 0)
        @(posedge clk_bank);
      #0.750;
      rd0_valid = read0;
      rd0_index = read0_index;
      rd0_cfg = read0 ? read0_cfg : 1'bx;
      rd1_valid = read1;
      rd1_index = read1_index;
      wr0_valid = write0;
      wr0_index = write0 ? write0_index : 12'bx;
      wr0_data = write0 ? write0_data : 120'bx;
      wr0_cfg = write0 ? write0_cfg : 1'bx;
      wr1_valid = write1;
      wr1_index = write1 ? write1_index : 12'bx;
      wr1_data = write1 ? write1_data : 120'bx;
    end
  endtask

  task idle_slots;
    input integer count;
    integer k;
    begin
      for (k = 0; k < count; k = k + 1)
        drive(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    end
  endtask

  // a register write on port 0, presented until ready is high
  task register_write;
    input [11:0] address;
    input [31:0] value;
    begin
      drive(0, 0, 0, 0, 0, 1, address, {88'd0, value}, 1, 0, 0, 0);
      while (wr0_ready !== 1'b1)
        drive(0, 0, 0, 0, 0, 1, address, {88'd0, value}, 1, 0, 0, 0);
    end
  endtask

  task wait_ready;
    begin
      idle_slots(1);
      while (wr0_ready !== 1'b1)
        idle_slots(1);
    end
  endtask

  // random reads and writes, a write only when ready was high in the slot before
  task traffic;
    input integer count;
    integer k;
    reg [31:0] a;
    reg [31:0] b;
    reg [31:0] c;
    reg [31:0] d;
    begin
      for (k = 0; k < count; k = k + 1) begin
        a = next_random(0);
        b = next_random(0);
        c = next_random(0);
        d = next_random(0);
        drive(a[0], a[15:4], a[1] & a[2] & a[3], b[0], b[15:4],
              wr0_ready === 1'b1 && c[0], c[15:4], {c, d, a, b[23:0]}, 1'b0,
              wr1_ready === 1'b1 && d[0], d[15:4], {d, c, b, a[23:0]});
      end
    end
  endtask

  initial begin : main
    errors = 0;
    checked = 0;
    served = 0;
    flagged = 0;
    accepted = 0;
    slot = 0;
    prng = 64'h2545_f491_4f6c_dd1d;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 12'd0;
    rd0_valid = 1'b0;
    rd1_valid = 1'b0;
    wr0_valid = 1'b0;
    wr1_valid = 1'b0;
    rd0_index = 12'd0;
    rd0_cfg = 1'bx;
    rd1_index = 12'd0;
    wr0_index = 12'bx;
    wr0_data = 120'bx;
    wr0_cfg = 1'bx;
    wr1_index = 12'bx;
    wr1_data = 120'bx;

    // power-up: both resets low for the first ten clk_bank edges, then the automatic initialization
    bank_reset_from = 0;
    bank_reset_to = 10;
    slot_reset_from = 0;
    slot_reset_to = 10;
    wait_ready;
    traffic(60);

    // single and double errors, read back on both ports
    register_write(12'd5, 32'h0000_4011);
    drive(0, 0, 0, 0, 0, 1, 12'h123, 120'h5a, 0, 0, 0, 0);
    while (wr0_ready !== 1'b1)
      drive(0, 0, 0, 0, 0, 1, 12'h123, 120'h5a, 0, 0, 0, 0);
    register_write(12'd5, 32'h0000_c513);
    drive(0, 0, 0, 0, 0, 1, 12'h456, 120'ha5, 0, 0, 0, 0);
    while (wr0_ready !== 1'b1)
      drive(0, 0, 0, 0, 0, 1, 12'h456, 120'ha5, 0, 0, 0, 0);
    idle_slots(3);
    drive(1, 12'h123, 0, 1, 12'h456, 0, 0, 0, 0, 0, 0, 0);
    drive(1, 12'h456, 0, 1, 12'h123, 0, 0, 0, 0, 0, 0, 0);
    drive(1, 12'd3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    idle_slots(12);

    // a bank reset alone in mid-traffic, then a slot reset alone
    bank_reset_from = edge_count + 24;
    bank_reset_to = edge_count + 30;
    traffic(40);
    slot_reset_from = edge_count + 24;
    slot_reset_to = edge_count + 28;
    traffic(40);
    wait_ready;
    traffic(40);

    // an initialization command with another seed, and traffic after it
    register_write(12'd0, 32'h6b2d_90e7);
    register_write(12'd1, 32'd0);
    wait_ready;
    traffic(40);
    idle_slots(12);
    finish_run;
  end

endmodule
