`timescale 1ns/1ps

// DEPTH is the stash depth of the specification; make sim SIM_DEPTH=N builds the bench for
// an RTL copy of another depth
module mpt_tb #(
  parameter integer DEPTH = 24
);

  localparam integer LATENCY = 9;
  localparam integer INIT_SLOTS = 512;
  localparam integer RING = 16;
  localparam integer LOG = 64;
  localparam integer MAX_ERRORS = 20;
  localparam integer WATCHDOG_SLOTS = 100000;
  localparam integer FAR = -100000;

  // the most entries that writes in pairs can fill, because ready needs two free entries; one entry of an odd
  // depth stays free
  localparam integer PAIRED_FILL = DEPTH / 2 * 2;

  // register map
  localparam [11:0] REG_SEED = 12'd0;
  localparam [11:0] REG_INIT = 12'd1;
  localparam [11:0] REG_STATUS = 12'd2;
  localparam [11:0] REG_ECC_CORR = 12'd3;
  localparam [11:0] REG_ECC_UERR = 12'd4;
  localparam [11:0] REG_INJECT = 12'd5;

  // ports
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

  // run control
  reg [8*24-1:0] test_name;
  integer seed_arg;
  integer errors;
  integer slot;
  integer edge_count;
  reg [63:0] prng;
  real period_ns;
  real high_ns;
  real phase_ns;
  real write_offset_ns;
  real read_offset_ns;
  realtime measure_start_ns;
  realtime measure_end_ns;

  // reset pins are low when sampled at clk_bank edges [from, to)
  integer bank_reset_from;
  integer bank_reset_to;
  integer slot_reset_from;
  integer slot_reset_to;

  // the same resets in slots: each takes effect from slot a, the first whose starting edge samples it low,
  // to slot b, the first whose starting edge samples it high; a bank reset with b not above a has no effect
  integer bank_a;
  integer bank_b;
  integer slot_a;
  integer slot_b;

  // requests staged for the next slot
  reg req_rd_valid [0:1];
  reg [11:0] req_rd_index [0:1];
  reg req_rd_cfg;
  reg req_wr_valid [0:1];
  reg [11:0] req_wr_index [0:1];
  reg [119:0] req_wr_data [0:1];
  reg req_wr_cfg;

  // requests driven in the current slot
  reg cur_rd_valid [0:1];
  reg [11:0] cur_rd_index [0:1];
  reg cur_rd_cfg;
  reg cur_wr_valid [0:1];
  reg [11:0] cur_wr_index [0:1];
  reg [119:0] cur_wr_data [0:1];
  reg cur_wr_cfg;

  // outputs sampled at the slot edge
  reg obs_ready [0:1];
  reg obs_rvalid [0:1];
  reg [119:0] obs_rdata [0:1];
  reg obs_rerr [0:1];
  reg accepted [0:1];

  // table as the plain read-first rule gives it, with writes lost to a bank reset taken out
  reg [119:0] table_value [0:4095];

  // bank words and their injection marks
  reg [119:0] bank_value [0:4095];
  reg [15:0] bank_flip [0:4095];

  // stash as the allocation rules give it
  reg st_valid [0:DEPTH-1];
  reg [11:0] st_index [0:DEPTH-1];
  reg [3:0] st_bank [0:DEPTH-1];
  reg [119:0] st_data [0:DEPTH-1];
  reg [15:0] st_inject [0:DEPTH-1];
  integer st_age [0:DEPTH-1];
  reg st_hit [0:DEPTH-1];
  integer age_next;
  integer bank_used [0:15];
  integer lane_used [0:3];
  integer occupancy_max;

  // per-slot history: free entries after the loop, table writes accepted, flagged reads so far
  integer free_after [0:LOG-1];
  integer accepted_writes [0:LOG-1];
  integer corr_total [0:LOG-1];
  integer uerr_total [0:LOG-1];

  // configuration state; a count shows the flagged reads since its base
  reg [31:0] seed_staged;
  reg [31:0] seed_active;
  reg [15:0] inject_armed;
  integer corr_base;
  integer uerr_base;

  // initialization: pending from init_start, ready rises in init_done
  reg init_pending;
  integer init_start;
  integer init_command;
  integer init_done;
  integer init_count;

  // return ring, indexed by the slot in which the return is seen
  reg ret_valid [0:RING-1][0:1];
  integer ret_from [0:RING-1][0:1];
  reg ret_register [0:RING-1][0:1];
  reg [11:0] ret_index [0:RING-1][0:1];
  reg [119:0] ret_value [0:RING-1][0:1];
  reg ret_rerr [0:RING-1][0:1];

  // workload window
  integer measure_reads;
  integer measure_writes;
  integer measure_from;
  integer measure_to;

  // read latency at the ports
  // Each port queues the slot of every read that it presents, and an rvalid takes the oldest entry.
  integer latency_from;
  integer latency_presented [0:1][0:4095];
  integer latency_head [0:1];
  integer latency_tail [0:1];
  integer latency_min;
  integer latency_max;
  integer latency_served;

  // statistics
  integer stat_reads;
  integer stat_register_reads;
  integer stat_writes;
  integer stat_forwarded;
  integer stat_parked;
  integer stat_drained;
  integer stat_coalesced;
  integer stat_refused;
  integer stat_corrected;
  integer stat_uncorrectable;
  integer stat_ready_low;
  integer stat_lost;

  // index lists for tests
  reg [11:0] list [0:4095];
  integer list_count;
  reg [11:0] pool [0:63];
  integer pool_count;
  reg [11:0] order [0:DEPTH-1];

  // messages

  task fail;
    input [8*96-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= MAX_ERRORS)
        $display("BENCH FAIL slot %0d: %0s", slot, message);
      if (errors == MAX_ERRORS) begin
        $display("bench: error limit reached");
        finish_run;
      end
    end
  endtask

  task finish_run;
    begin
      $display("bench: %0d table reads, %0d register reads, %0d refused, %0d writes", stat_reads, stat_register_reads,
               stat_refused, stat_writes);
      $display("bench: %0d forwarded, %0d parked, %0d coalesced, %0d drained, stash peak %0d of %0d", stat_forwarded,
               stat_parked, stat_coalesced, stat_drained, occupancy_max, DEPTH);
      $display("bench: %0d corrected, %0d uncorrectable, %0d slots with ready low, %0d bank writes lost to resets",
               stat_corrected, stat_uncorrectable, stat_ready_low, stat_lost);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in %0s", errors, test_name);
      $finish;
    end
  endtask

  // random numbers: own xorshift, so that every simulator and start gives the same run

  function [31:0] next_random;
    input dummy;
    begin
      prng = prng ^ (prng << 13);
      prng = prng ^ (prng >> 7);
      prng = prng ^ (prng << 17);
      next_random = prng[31:0] ^ prng[63:32];
    end
  endfunction

  function [119:0] random_data;
    input dummy;
    reg [31:0] a;
    reg [31:0] b;
    reg [31:0] c;
    reg [31:0] d;
    begin
      a = next_random(0);
      b = next_random(0);
      c = next_random(0);
      d = next_random(0);
      random_data = {a[23:0], b, c, d};
    end
  endfunction

  function integer random_below;
    input integer limit;
    reg [31:0] r;
    begin
      r = next_random(0);
      random_below = r % limit;
    end
  endfunction

  // hash

  function [3:0] bank_of;
    input [11:0] index;
    input [31:0] seed;
    integer k;
    begin
      for (k = 0; k < 4; k = k + 1)
        bank_of[k] = index[k] ^ (^(seed[8*k +: 8] & index[11:4]));
    end
  endfunction

  function [11:0] index_at;
    input [3:0] bank;
    input [7:0] row;
    input [31:0] seed;
    integer k;
    begin
      index_at[11:4] = row;
      for (k = 0; k < 4; k = k + 1)
        index_at[k] = bank[k] ^ (^(seed[8*k +: 8] & row));
    end
  endfunction

  // bit errors that an injection mark leaves in a codeword; two flips of one bit cancel
  function integer flip_errors;
    input [15:0] inject;
    begin
      flip_errors = inject[14] + inject[15];
      if (inject[14] && inject[15] && inject[6:0] == inject[13:7])
        flip_errors = 0;
    end
  endfunction

  // clock, slot phase and reset pins

  initial begin : clock
    period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("bench: period %0.3f ns given", period_ns);

    // the stash's only clock is clk_slot, so its runs are given the slot period
    if (period_ns > 1.2)
      period_ns = period_ns / 2.0;
    $display("bench: clk_bank period %0.4f ns", period_ns);
    high_ns = period_ns / 2.0;
    phase_ns = period_ns / 4.0;
    write_offset_ns = 0.750;
    read_offset_ns = 1.085;
    clk_bank = 1'b0;
    slot_phase = 1'b0;
    rst_bank_n = 1'b0;
    rst_slot_n = 1'b0;
    edge_count = -1;
    #(period_ns - high_ns);
    forever begin
      edge_count = edge_count + 1;
      clk_bank = 1'b1;
      #(phase_ns);
      slot_phase = (edge_count % 2 == 0);
      rst_bank_n = !(edge_count + 1 >= bank_reset_from && edge_count + 1 < bank_reset_to);
      rst_slot_n = !(edge_count + 1 >= slot_reset_from && edge_count + 1 < slot_reset_to);
      #(high_ns - phase_ns);
      clk_bank = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // reset scheduling, at least a dozen slots ahead, because the outcomes reach back to requests in flight

  task set_bank_reset;
    input integer from_edge;
    input integer to_edge;
    begin
      bank_reset_from = from_edge;
      bank_reset_to = to_edge;
      bank_a = (from_edge + 1) / 2;
      bank_b = (to_edge + 1) / 2;
    end
  endtask

  task set_slot_reset;
    input integer from_edge;
    input integer to_edge;
    begin
      slot_reset_from = from_edge;
      slot_reset_to = to_edge;
      slot_a = (from_edge + 1) / 2;
      slot_b = (to_edge + 1) / 2;
      if (slot_b <= slot_a)
        fail("bench: slot reset pulse misses every slot edge");
    end
  endtask

  task schedule_bank_reset;
    input integer delay;
    input integer cycles;
    input integer at_mid;
    begin
      set_bank_reset(2 * (slot + delay) + at_mid, 2 * (slot + delay) + at_mid + cycles);
      if (bank_b > bank_a)
        $display("bench: bank reset for %0d clk_bank cycles from edge %0d, slots %0d to %0d, first slot after it %0d",
                 cycles, bank_reset_from, bank_a, bank_b - 1, bank_b);
      else
        $display("bench: bank reset for %0d clk_bank cycles from edge %0d, seen at no slot edge", cycles,
                 bank_reset_from);
    end
  endtask

  task schedule_slot_reset;
    input integer delay;
    input integer cycles;
    input integer at_mid;
    begin
      set_slot_reset(2 * (slot + delay) + at_mid, 2 * (slot + delay) + at_mid + cycles);
      $display("bench: slot reset for %0d clk_bank cycles from edge %0d, slots %0d to %0d, first slot after it %0d",
               cycles, slot_reset_from, slot_a, slot_b - 1, slot_b);
    end
  endtask

  // outcomes of a bank reset for requests presented in slot x; the loop of slot x runs at slot edge x+3

  // ready is low, and the ports refuse table reads, which then claim no bank access
  function bank_image;
    input integer x;
    begin
      bank_image = (x > bank_a) && (x <= bank_b);
    end
  endfunction

  // table reads answered with rvalid low
  function bank_refused;
    input integer x;
    begin
      bank_refused = (x >= bank_a - 5) && (x <= bank_b) && (bank_b > bank_a)
                     && !(bank_b == bank_a + 1 && (x == bank_a - 2 || x == bank_a));
    end
  endfunction

  // the bank accesses that the loop gives to writes and to the drain are lost
  function bank_lost;
    input integer x;
    begin
      bank_lost = (bank_b > bank_a) && ((x == bank_a - 3) || (x == bank_a - 2 && bank_b >= bank_a + 2));
    end
  endfunction

  // the loop sends nothing to the slices: writes park or update entries, and nothing drains
  function bank_quiet;
    input integer x;
    begin
      bank_quiet = (x >= bank_a - 1) && (x <= bank_b - 2);
    end
  endfunction

  // outcomes of a slot reset: reads refused, except one table read for a reset of one slot
  function slot_refused;
    input integer x;
    input reg table_read;
    begin
      slot_refused = (x >= slot_a - 8) && (x < slot_b) && !(table_read && slot_b == slot_a + 1 && x == slot_a - 7);
    end
  endfunction

  // staging

  task idle;
    begin
      idle_reads;
      idle_writes;
    end
  endtask

  task idle_reads;
    begin
      req_rd_valid[0] = 1'b0;
      req_rd_valid[1] = 1'b0;
      req_rd_cfg = 1'b0;
    end
  endtask

  task idle_writes;
    begin
      req_wr_valid[0] = 1'b0;
      req_wr_valid[1] = 1'b0;
      req_wr_cfg = 1'b0;
    end
  endtask

  task stage_read;
    input integer port;
    input [11:0] index;
    begin
      req_rd_valid[port] = 1'b1;
      req_rd_index[port] = index;
      if (port == 0)
        req_rd_cfg = 1'b0;
    end
  endtask

  task stage_register_read;
    input [11:0] address;
    begin
      req_rd_valid[0] = 1'b1;
      req_rd_index[0] = address;
      req_rd_cfg = 1'b1;
    end
  endtask

  task stage_write;
    input integer port;
    input [11:0] index;
    input [119:0] data;
    begin
      req_wr_valid[port] = 1'b1;
      req_wr_index[port] = index;
      req_wr_data[port] = data;
      if (port == 0)
        req_wr_cfg = 1'b0;
    end
  endtask

  task stage_register_write;
    input [11:0] address;
    input [31:0] value;
    begin
      req_wr_valid[0] = 1'b1;
      req_wr_index[0] = address;
      req_wr_data[0] = {88'd0, value};
      req_wr_cfg = 1'b1;
    end
  endtask

  // slot engine: writes at 750 ps, reads at 1,085 ps, outputs sampled at the next slot edge, then the checks.
  // tests stage requests and wait for slot_done, so the checks exist once in the simulation model.

  event slot_done;

  // the test-mode run drives the ports itself
  reg engine_on;

  initial begin : engine
    @(posedge clk_bank);
    forever begin
      #(write_offset_ns);
      if (engine_on) begin
        cur_wr_valid[0] = req_wr_valid[0];
        cur_wr_valid[1] = req_wr_valid[1];
        cur_wr_index[0] = req_wr_index[0];
        cur_wr_index[1] = req_wr_index[1];
        cur_wr_data[0] = req_wr_data[0];
        cur_wr_data[1] = req_wr_data[1];
        cur_wr_cfg = req_wr_cfg;
        wr0_valid = cur_wr_valid[0];
        wr0_index = cur_wr_index[0];
        wr0_data = cur_wr_data[0];
        wr0_cfg = cur_wr_cfg;
        wr1_valid = cur_wr_valid[1];
        wr1_index = cur_wr_index[1];
        wr1_data = cur_wr_data[1];
      end
      #(read_offset_ns - write_offset_ns);
      if (engine_on) begin
        cur_rd_valid[0] = req_rd_valid[0];
        cur_rd_valid[1] = req_rd_valid[1];
        cur_rd_index[0] = req_rd_index[0];
        cur_rd_index[1] = req_rd_index[1];
        cur_rd_cfg = req_rd_cfg;
        rd0_valid = cur_rd_valid[0];
        rd0_index = cur_rd_index[0];
        rd0_cfg = cur_rd_cfg;
        rd1_valid = cur_rd_valid[1];
        rd1_index = cur_rd_index[1];
      end
      @(posedge clk_bank);
      if (edge_count % 2 != 0 || edge_count != 2 * (slot + 1))
        fail("bench: slot counter lost the slot edge");
      // outputs are sampled before the clk_slot registers of this edge update
      obs_ready[0] = wr0_ready;
      obs_ready[1] = wr1_ready;
      obs_rvalid[0] = rd0_rvalid;
      obs_rvalid[1] = rd1_rvalid;
      obs_rdata[0] = rd0_rdata;
      obs_rdata[1] = rd1_rdata;
      obs_rerr[0] = rd0_rerr;
      obs_rerr[1] = rd1_rerr;
      if (engine_on)
        commit;
      slot = slot + 1;
      if (slot > WATCHDOG_SLOTS) begin
        fail("watchdog: run too long");
        finish_run;
      end
      -> slot_done;
    end
  end

  task run_slot;
    begin
      @(slot_done);
    end
  endtask

  task run_slots;
    input integer count;
    integer k;
    begin
      for (k = 0; k < count; k = k + 1)
        run_slot;
    end
  endtask

  // model helpers

  function integer stash_find;
    input [11:0] index;
    integer k;
    begin
      stash_find = -1;
      for (k = 0; k < DEPTH; k = k + 1)
        if (st_valid[k] && st_index[k] == index)
          stash_find = k;
    end
  endfunction

  function integer stash_free;
    input dummy;
    integer k;
    begin
      stash_free = 0;
      for (k = 0; k < DEPTH; k = k + 1)
        if (!st_valid[k])
          stash_free = stash_free + 1;
    end
  endfunction

  task stash_clear;
    integer k;
    begin
      for (k = 0; k < DEPTH; k = k + 1) begin
        st_valid[k] = 1'b0;
        st_hit[k] = 1'b0;
      end
    end
  endtask

  task table_clear;
    integer k;
    begin
      for (k = 0; k < 4096; k = k + 1) begin
        table_value[k] = 120'd0;
        bank_value[k] = 120'd0;
        bank_flip[k] = 16'd0;
      end
    end
  endtask

  // a bank write in the model; one lost to a bank reset leaves the word as it was, and reads return that word
  task bank_write;
    input [11:0] index;
    input [119:0] value;
    input [15:0] inject;
    begin
      if (bank_lost(slot)) begin
        if (stash_find(index) < 0)
          table_value[index] = bank_value[index];
        stat_lost = stat_lost + 1;
      end
      else begin
        bank_value[index] = value;
        bank_flip[index] = inject;
      end
    end
  endtask

  // flagged reads presented in slot x or earlier
  function integer total_at;
    input integer which;
    input integer x;
    begin
      total_at = (which == 0) ? corr_total[(x + LOG) % LOG] : uerr_total[(x + LOG) % LOG];
    end
  endfunction

  // a count read in slot r shows the reads presented up to slot r-8, a clear in slot w keeps those from w-7
  function integer count_value;
    input integer which;
    integer value;
    begin
      value = total_at(which, slot - 8) - ((which == 0) ? corr_base : uerr_base);
      count_value = (value > 65535) ? 65535 : value;
    end
  endfunction

  // data bits that an uncorrectable word returns: as stored, flips included
  function [119:0] flipped_data;
    input [119:0] value;
    input [15:0] inject;
    begin
      flipped_data = value;
      if (inject[14] && inject[6:0] < 7'd120)
        flipped_data[inject[6:0]] = ~flipped_data[inject[6:0]];
      if (inject[15] && inject[13:7] < 7'd120)
        flipped_data[inject[13:7]] = ~flipped_data[inject[13:7]];
    end
  endfunction

  // slot reset: the model takes the reset values once the last request before the reset is processed
  task model_slot_reset;
    begin
      table_clear;
      stash_clear;
      seed_staged = 32'd0;
      seed_active = 32'd0;
      inject_armed = 16'd0;
      corr_base = total_at(0, slot);
      uerr_base = total_at(1, slot);
      init_pending = 1'b1;
      init_start = slot_a;
      init_command = slot_b - 2;
      init_done = slot_b + 514;
      init_count = init_count + 1;
    end
  endtask

  // commit: checks and model update for the slot whose outputs were just sampled

  task commit;
    integer r;
    integer w;
    integer p;
    integer k;
    integer found;
    integer oldest;
    integer room;
    integer flips;
    integer table_writes;
    integer latency;
    reg forbidden;
    reg refused;
    reg claims;
    reg cancel;
    reg init_now;
    reg table_write [0:1];
    reg [15:0] mark [0:1];
    reg [11:0] index;
    reg [3:0] bank;
    reg [1:0] slice;
    reg [119:0] value;
    begin
      r = slot % RING;
      w = (slot + LATENCY) % RING;

      // outputs are judged once the power-up reset has acted
      if (slot >= 2) begin
        if ((^{wr0_ready, wr1_ready, rd0_rvalid, rd1_rvalid}) === 1'bx)
          fail("unknown value on ready or rvalid after reset");
        if ((rd0_rvalid === 1'b1 && rd0_rerr === 1'bx) || (rd1_rvalid === 1'b1 && rd1_rerr === 1'bx))
          fail("unknown value on rerr of a served read");
        if (obs_ready[0] != obs_ready[1])
          fail("wr0_ready and wr1_ready differ");
      end

      // an initialization ends in a known slot; a bank reset whose image begins or ends while it runs restarts
      // the walk (its first slot counts, because the slices discard the walk's requests of the two slots before it)
      if (init_pending && (slot == bank_a + 1 || slot == bank_b) && bank_b > bank_a && bank_b > init_command + 2
          && bank_b + 514 > init_done)
        init_done = bank_b + 514;
      if (init_pending && slot == init_done) begin
        init_pending = 1'b0;
        $display("bench: initialization complete in slot %0d", slot);
      end

      // ready: low while a reset or an initialization holds it, else exactly the full rule
      forbidden = (slot >= slot_a && slot < slot_b) || (init_pending && slot >= init_start) || bank_image(slot);
      room = free_after[(slot - 4 + LOG) % LOG] - accepted_writes[(slot - 3 + LOG) % LOG]
             - accepted_writes[(slot - 2 + LOG) % LOG] - accepted_writes[(slot - 1 + LOG) % LOG];
      if (slot >= 2) begin
        if (forbidden && obs_ready[0])
          fail("write ready high while a reset or an initialization holds it low");
        else if (!forbidden && obs_ready[0] && room < 2)
          fail("write ready high while the stash is full");
        else if (!forbidden && !obs_ready[0] && room >= 2)
          fail("write ready low while the stash is not full");
      end
      if (!obs_ready[0])
        stat_ready_low = stat_ready_low + 1;
      accepted[0] = cur_wr_valid[0] && obs_ready[0];
      accepted[1] = cur_wr_valid[1] && obs_ready[1];

      // returns seen in this slot, for reads presented nine slots earlier
      for (p = 0; p < 2; p = p + 1) begin
        if (slot < 2) begin
        end
        else if (!ret_valid[r][p] && obs_rvalid[p]) begin
          $display("  rd%0d: rvalid high for slot %0d", p, slot - LATENCY);
          fail("rvalid high for a read that was not presented or must be refused");
        end
        else if (ret_valid[r][p] && !obs_rvalid[p]) begin
          $display("  rd%0d: %0s %0d presented in slot %0d", p, ret_register[r][p] ? "register" : "index",
                   ret_index[r][p], ret_from[r][p]);
          fail("rvalid low for a read that must be served");
        end
        else if (ret_valid[r][p] && (obs_rdata[p] != ret_value[r][p] || obs_rerr[p] != ret_rerr[r][p])) begin
          $display("  rd%0d: %0s %0d presented in slot %0d", p, ret_register[r][p] ? "register" : "index",
                   ret_index[r][p], ret_from[r][p]);
          $display("  seen     %h rerr %0d", obs_rdata[p], obs_rerr[p]);
          $display("  expected %h rerr %0d", ret_value[r][p], ret_rerr[r][p]);
          fail(ret_register[r][p] ? "wrong register read data" : "wrong read data or rerr");
        end
        if (obs_rvalid[p] && !ret_register[r][p] && ret_from[r][p] >= measure_from && ret_from[r][p] < measure_to)
          measure_reads = measure_reads + 1;
        if (slot >= latency_from && obs_rvalid[p]) begin
          if (latency_head[p] == latency_tail[p])
            fail("rvalid high with no read presented since the latency count began");
          else begin
            latency = slot - latency_presented[p][latency_head[p] % 4096];
            latency_head[p] = latency_head[p] + 1;
            latency_served = latency_served + 1;
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
          end
        end
        if (slot >= latency_from && cur_rd_valid[p]) begin
          latency_presented[p][latency_tail[p] % 4096] = slot;
          latency_tail[p] = latency_tail[p] + 1;
        end
        ret_valid[r][p] = 1'b0;
      end

      // bank-access map of this slot's loop
      for (k = 0; k < 16; k = k + 1)
        bank_used[k] = 0;
      for (k = 0; k < 4; k = k + 1)
        lane_used[k] = 0;
      for (k = 0; k < DEPTH; k = k + 1)
        st_hit[k] = 1'b0;
      corr_total[slot % LOG] = total_at(0, slot - 1);
      uerr_total[slot % LOG] = total_at(1, slot - 1);

      // reads of this slot
      for (p = 0; p < 2; p = p + 1) begin
        ret_valid[w][p] = 1'b0;
        ret_register[w][p] = 1'b0;
        ret_from[w][p] = slot;
        ret_index[w][p] = cur_rd_index[p];
        ret_value[w][p] = 120'd0;
        ret_rerr[w][p] = 1'b0;
        if (cur_rd_valid[p] && p == 0 && cur_rd_cfg) begin
          ret_register[w][p] = 1'b1;
          ret_valid[w][p] = !slot_refused(slot, 1'b0);
          stat_register_reads = stat_register_reads + 1;
          case (cur_rd_index[p])
            REG_SEED:
              ret_value[w][p] = {88'd0, seed_staged};
            REG_STATUS:
              ret_value[w][p] = {119'd0, init_pending && slot >= init_start};
            REG_ECC_CORR:
              ret_value[w][p] = count_value(0);
            REG_ECC_UERR:
              ret_value[w][p] = count_value(1);
            REG_INJECT:
              ret_value[w][p] = {104'd0, inject_armed};
            default:
              ret_value[w][p] = 120'd0;
          endcase
        end
        else if (cur_rd_valid[p]) begin
          index = cur_rd_index[p];
          bank = bank_of(index, seed_active);
          refused = slot_refused(slot, 1'b1) || (init_pending && slot >= init_start) || bank_refused(slot);
          claims = !(slot >= slot_a && slot < slot_b) && !(init_pending && slot >= init_start) && !bank_image(slot);
          ret_valid[w][p] = !refused;
          found = stash_find(index);
          value = (found >= 0) ? st_data[found] : bank_value[index];
          if (value != table_value[index]) begin
            $display("  index %0d: stash or bank %h, read-first rule %h", index, value, table_value[index]);
            fail("bench: stash model and read-first rule disagree");
          end

          // a forwarded read carries the stash's flags, a bank read those of its word
          flips = (found >= 0) ? 0 : flip_errors(bank_flip[index]);
          ret_rerr[w][p] = (flips == 2);
          ret_value[w][p] = (flips == 2) ? flipped_data(value, bank_flip[index]) : value;
          if (refused)
            stat_refused = stat_refused + 1;
          else begin
            stat_reads = stat_reads + 1;
            if (found >= 0)
              stat_forwarded = stat_forwarded + 1;
            if (flips == 1) begin
              stat_corrected = stat_corrected + 1;
              corr_total[slot % LOG] = corr_total[slot % LOG] + 1;
            end
            if (flips == 2) begin
              stat_uncorrectable = stat_uncorrectable + 1;
              uerr_total[slot % LOG] = uerr_total[slot % LOG] + 1;
            end
          end

          // reads claim their bank first, A then B, unless the ports refused them
          if (claims && bank_used[bank] < 2)
            bank_used[bank] = bank_used[bank] + 1;
        end
      end

      // writes of this slot: register writes, then table writes in port order
      init_now = 1'b0;
      table_write[0] = accepted[0] && !cur_wr_cfg;
      table_write[1] = accepted[1];
      cancel = table_write[0] && table_write[1] && cur_wr_index[0] == cur_wr_index[1];
      table_writes = table_write[0] + table_write[1];
      mark[0] = 16'd0;
      mark[1] = 16'd0;
      if (table_write[0]) begin
        mark[0] = inject_armed;
        inject_armed = 16'd0;
      end
      if (accepted[0] && cur_wr_cfg) begin
        case (cur_wr_index[0])
          REG_SEED:
            seed_staged = cur_wr_data[0][31:0];
          REG_INIT:
            init_now = 1'b1;
          REG_ECC_CORR:
            corr_base = total_at(0, slot - 8);
          REG_ECC_UERR:
            uerr_base = total_at(1, slot - 8);
          REG_INJECT:
            inject_armed = cur_wr_data[0][15:0];
          default: begin
          end
        endcase
      end
      for (p = 0; p < 2; p = p + 1)
        if (accepted[p] && slot >= measure_from && slot < measure_to)
          measure_writes = measure_writes + 1;

      // stash loop: update an entry, take a bank access and a lane, or park
      for (p = 0; p < 2; p = p + 1) begin
        if (table_write[p] && !(p == 0 && cancel)) begin
          stat_writes = stat_writes + 1;
          index = cur_wr_index[p];
          table_value[index] = cur_wr_data[p];
          bank = bank_of(index, seed_active);
          slice = bank[3:2];
          found = stash_find(index);
          if (found >= 0) begin
            st_data[found] = cur_wr_data[p];
            st_inject[found] = mark[p];
            st_hit[found] = 1'b1;
            stat_coalesced = stat_coalesced + 1;
          end
          else if (bank_used[bank] < 2 && lane_used[slice] < 2 && !bank_quiet(slot)) begin
            bank_used[bank] = bank_used[bank] + 1;
            lane_used[slice] = lane_used[slice] + 1;
            bank_write(index, cur_wr_data[p], mark[p]);
          end
          else begin
            found = -1;
            for (k = DEPTH - 1; k >= 0; k = k - 1)
              if (!st_valid[k])
                found = k;
            if (found < 0) begin
              fail("a write parks with the stash full, so an accepted write is lost");
              table_value[index] = bank_value[index];
            end
            else begin
              st_valid[found] = 1'b1;
              st_index[found] = index;
              st_bank[found] = bank;
              st_data[found] = cur_wr_data[p];
              st_inject[found] = mark[p];
              st_age[found] = age_next;
              st_hit[found] = 1'b1;
              age_next = age_next + 1;
              stat_parked = stat_parked + 1;
            end
          end
        end
      end
      accepted_writes[slot % LOG] = table_writes;

      // one drain: the oldest entry not updated in this slot whose bank and slice have room
      oldest = -1;
      for (k = 0; k < DEPTH; k = k + 1)
        if (st_valid[k] && !st_hit[k] && bank_used[st_bank[k]] < 2 && lane_used[st_bank[k][3:2]] < 2)
          if (oldest < 0 || st_age[k] < st_age[oldest])
            oldest = k;
      if (oldest >= 0 && !bank_quiet(slot)) begin
        bank_used[st_bank[oldest]] = bank_used[st_bank[oldest]] + 1;
        lane_used[st_bank[oldest][3:2]] = lane_used[st_bank[oldest][3:2]] + 1;
        st_valid[oldest] = 1'b0;
        bank_write(st_index[oldest], st_data[oldest], st_inject[oldest]);
        stat_drained = stat_drained + 1;
      end
      if (DEPTH - stash_free(0) > occupancy_max)
        occupancy_max = DEPTH - stash_free(0);

      // an initialization command overwrites every earlier write and clears the stash
      if (init_now) begin
        table_clear;
        stash_clear;
        seed_active = seed_staged;
        init_pending = 1'b1;
        init_start = slot + 1;
        init_command = slot;
        init_done = slot + 516;
        init_count = init_count + 1;
        $display("bench: initialization command in slot %0d, seed %h", slot, seed_active);
      end
      if (slot + 1 == slot_a)
        model_slot_reset;
      free_after[slot % LOG] = stash_free(0);
    end
  endtask

  // test helpers

  // Ready is judged from slot 2 on: before the first slot edge that samples the reset, the
  // slot domain may still hold its power-up state, ready included.
  task power_up;
    begin
      idle;
      run_slots(2);
      wait_ready(INIT_SLOTS + 64);
    end
  endtask

  task wait_ready;
    input integer limit;
    integer k;
    begin
      k = 0;
      run_slot;
      while (!obs_ready[0] && k < limit) begin
        run_slot;
        k = k + 1;
      end
      if (!obs_ready[0]) begin
        fail("ready did not rise");
        finish_run;
      end
    end
  endtask

  // drop accepted writes from the staging, keep the others
  task retire_writes;
    begin
      if (accepted[0]) begin
        req_wr_valid[0] = 1'b0;
        req_wr_cfg = 1'b0;
      end
      if (accepted[1])
        req_wr_valid[1] = 1'b0;
    end
  endtask

  // present a staged pair of writes until both are accepted
  task run_until_accepted;
    input integer limit;
    integer k;
    begin
      k = 0;
      while ((req_wr_valid[0] || req_wr_valid[1]) && k < limit) begin
        run_slot;
        idle_reads;
        retire_writes;
        k = k + 1;
      end
      if (req_wr_valid[0] || req_wr_valid[1])
        fail("a write was not accepted in time");
      idle_writes;
    end
  endtask

  // the same, with the staged reads kept in every slot
  task hold_until_accepted;
    input integer limit;
    integer k;
    begin
      k = 0;
      while ((req_wr_valid[0] || req_wr_valid[1]) && k < limit) begin
        run_slot;
        retire_writes;
        k = k + 1;
      end
      if (req_wr_valid[0] || req_wr_valid[1])
        fail("a write was not accepted in time");
      idle_writes;
    end
  endtask

  // park a write with a double-error mark on a bank that two reads hold busy
  task park_marked;
    input [11:0] index;
    input [3:0] bank;
    input [15:0] inject;
    begin
      stage_read(0, index_at(bank, 0, seed_active));
      stage_read(1, index_at(bank, 1, seed_active));
      stage_register_write(REG_INJECT, {16'd0, inject});
      hold_until_accepted(32);
      stage_write(0, index, random_data(0));
      hold_until_accepted(32);
    end
  endtask

  // drain parked entries one free slot at a time, in age order, reading the drained entry and the next one
  // (which holds the bank busy again); the slot that frees the bank carries none, one or two new writes
  task drain_in_order;
    input [3:0] bank;
    input integer count;
    integer k;
    reg [3:0] other;
    begin
      for (k = 0; k < count; k = k + 1) begin
        idle;
        other = bank ^ 4'd8;
        stage_read(0, index_at(other, 2, seed_active));
        if (k % 4 == 1 || k % 4 == 3)
          stage_write(0, index_at(other, 40 + k, seed_active), random_data(0));
        if (k % 4 == 2 || k % 4 == 3)
          stage_write(1, index_at(other ^ 4'd1, 40 + k, seed_active), random_data(0));
        run_slot;
        idle;
        stage_read(0, order[k]);
        stage_read(1, order[(k + 1 < count) ? k + 1 : k]);
        run_slot;
      end
      idle;
    end
  endtask

  task list_add;
    input [11:0] index;
    begin
      if (list_count < 4096) begin
        list[list_count] = index;
        list_count = list_count + 1;
      end
    end
  endtask

  // read every index of the list, two per slot, and wait for the returns
  task read_list;
    integer k;
    begin
      idle;
      for (k = 0; k < list_count; k = k + 2) begin
        stage_read(0, list[k]);
        stage_read(1, list[(k + 1 < list_count) ? k + 1 : k]);
        run_slot;
      end
      idle;
      run_slots(LATENCY + 1);
    end
  endtask

  // every index written with non-zero data, two per slot
  task fill_table;
    integer k;
    begin
      idle;
      for (k = 0; k < 4096; k = k + 2) begin
        stage_write(0, k, random_data(0) | 120'd1);
        stage_write(1, k + 1, random_data(0) | 120'd1);
        run_until_accepted(16);
      end
    end
  endtask

  task read_all;
    integer k;
    begin
      idle;
      for (k = 0; k < 4096; k = k + 2) begin
        stage_read(0, k);
        stage_read(1, k + 1);
        run_slot;
      end
      idle;
      run_slots(LATENCY + 1);
    end
  endtask

  task read_registers;
    integer k;
    begin
      idle;
      for (k = 0; k < 6; k = k + 1) begin
        stage_register_read(k);
        run_slot;
      end
      idle;
      run_slots(LATENCY + 1);
    end
  endtask

  // one write with an injection mark: arm, then write on port 0
  task write_injected;
    input [11:0] index;
    input [119:0] data;
    input [15:0] inject;
    begin
      idle_writes;
      stage_register_write(REG_INJECT, {16'd0, inject});
      run_until_accepted(64);
      stage_write(0, index, data);
      run_until_accepted(64);
    end
  endtask

  function [15:0] single_flip;
    input integer position;
    begin
      single_flip = {2'b01, 7'd0, position[6:0]};
    end
  endfunction

  function [15:0] double_flip;
    input integer position_a;
    input integer position_b;
    begin
      double_flip = {2'b11, position_b[6:0], position_a[6:0]};
    end
  endfunction

  // random traffic on the pool: new writes replace accepted ones, refused ones are held
  task pool_traffic;
    input integer slots;
    input integer hot;
    integer k;
    integer p;
    begin
      for (k = 0; k < slots; k = k + 1) begin
        for (p = 0; p < 2; p = p + 1) begin
          if (!req_wr_valid[p] || accepted[p] || (p == 0 && req_wr_cfg))
            stage_write(p, pool[random_below(pool_count)], random_data(0));
          if (hot >= 0 && random_below(3) != 0)
            stage_read(p, index_at(hot, random_below(256), seed_active));
          else
            stage_read(p, pool[random_below(pool_count)]);
        end
        run_slot;
      end
    end
  endtask

  task quiet;
    input integer slots;
    begin
      idle;
      run_slots(slots);
    end
  endtask

  // tests

  // sustained uniform traffic, two reads and two writes in every slot
  task test_workload;
    integer k;
    integer p;
    integer window;
    real figure;
    begin
      power_up;
      latency_from = slot;
      window = 2000;
      measure_from = slot + 32;
      measure_to = measure_from + window;
      for (k = 0; k < window + 32; k = k + 1) begin
        for (p = 0; p < 2; p = p + 1) begin
          if (!req_wr_valid[p] || accepted[p])
            stage_write(p, random_below(4096), random_data(0));
          stage_read(p, random_below(4096));
        end
        if (slot == measure_from)
          measure_start_ns = $realtime;
        run_slot;
      end
      measure_end_ns = $realtime;
      quiet(LATENCY + 2);
      figure = (measure_reads + measure_writes) * 1.0 / window;
      $display("bench: %0d reads and %0d writes in %0d slots", measure_reads, measure_writes, window);
      $display("FIGURE accesses_per_slot %0.4f", figure);
      $display("FIGURE workload_start_ns %0.3f", measure_start_ns);
      $display("FIGURE workload_end_ns %0.3f", measure_end_ns);

      // every read of the run is served, and all with one latency
      $display("bench: %0d reads served, latency %0d to %0d slots", latency_served, latency_min, latency_max);
      if (latency_head[0] != latency_tail[0] || latency_head[1] != latency_tail[1])
        fail("a read presented in the workload was never served");
      else if (latency_served == 0)
        fail("no read served in the workload");
      else if (latency_min != latency_max)
        fail("read latency differs between reads");
      else
        $display("FIGURE read_latency_slots %0d", latency_min);
    end
  endtask

  // reads and writes all on one bank: nothing can drain, so the stash fills
  task hot_fill;
    input [3:0] bank;
    input integer slots;
    input integer first_row;
    integer k;
    integer row;
    begin
      row = first_row;
      for (k = 0; k < slots; k = k + 1) begin
        stage_read(0, index_at(bank, (2 * k) % 32, seed_active));
        stage_read(1, index_at(bank, (2 * k + 1) % 32, seed_active));
        if (!req_wr_valid[0] || accepted[0]) begin
          stage_write(0, index_at(bank, row, seed_active), random_data(0));
          list_add(index_at(bank, row, seed_active));
          row = row + 1;
        end
        if (!req_wr_valid[1] || accepted[1]) begin
          stage_write(1, index_at(bank, row, seed_active), random_data(0));
          list_add(index_at(bank, row, seed_active));
          row = row + 1;
        end
        run_slot;
      end
    end
  endtask

  task test_hotbank;
    integer k;
    integer n;
    reg [11:0] marked;
    begin
      power_up;

      // fill: exactly the stash depth is accepted, and no park finds it full
      list_count = 0;
      occupancy_max = 0;
      hot_fill(5, 40, 64);
      if (occupancy_max != PAIRED_FILL)
        fail("hot bank did not fill the stash to its depth");

      // every entry forwarded to each read port, while these reads keep the bank busy
      for (k = 0; k < list_count; k = k + 2) begin
        stage_read(0, list[k]);
        stage_read(1, list[(k + 1 < list_count) ? k + 1 : k]);
        run_slot;
        stage_read(0, list[(k + 1 < list_count) ? k + 1 : k]);
        stage_read(1, list[k]);
        run_slot;
      end

      // reads move away: one drain per slot, ready recovers, writes continue on the hot bank
      for (k = 0; k < 40; k = k + 1) begin
        stage_read(0, index_at(9, k, seed_active));
        stage_read(1, index_at(10, k, seed_active));
        if (!req_wr_valid[0] || accepted[0]) begin
          stage_write(0, index_at(5, 128 + k, seed_active), random_data(0));
          list_add(index_at(5, 128 + k, seed_active));
        end
        if (!req_wr_valid[1] || accepted[1]) begin
          stage_write(1, index_at(5, 192 + k, seed_active), random_data(0));
          list_add(index_at(5, 192 + k, seed_active));
        end
        run_slot;
      end
      idle_writes;
      quiet(24);
      read_list;

      // lanes: half the stash depth of bank 4 entries wait while both new writes of every slot take slice 1's
      // lanes; port 0 parks in the lowest free entries and port 1 in the highest, so the two rounds together
      // take every entry
      for (n = 0; n < 2; n = n + 1) begin
        list_count = 0;
        marked = index_at(4, 100 + 16 * n, seed_active);
        idle;
        stage_read(0, index_at(4, 0, seed_active));
        stage_read(1, index_at(4, 1, seed_active));
        stage_register_write(REG_INJECT, {16'd0, double_flip(7, 90)});
        hold_until_accepted(16);
        for (k = 0; k < DEPTH / 2; k = k + 1) begin
          stage_read(0, index_at(4, 2 * k, seed_active));
          stage_read(1, index_at(4, 2 * k + 1, seed_active));
          stage_write(n, index_at(4, 100 + 16 * n + k, seed_active), random_data(0));
          list_add(index_at(4, 100 + 16 * n + k, seed_active));
          run_slot;
          if (!accepted[n])
            fail("hot bank 4 write was not accepted");
        end
        idle_writes;
        for (k = 0; k < 20; k = k + 1) begin
          stage_read(0, marked);
          stage_read(1, index_at(12, k, seed_active));
          stage_write(0, index_at(6, 20 + 20 * n + k, seed_active), random_data(0));
          stage_write(1, index_at(7, 20 + 20 * n + k, seed_active), random_data(0));
          list_add(index_at(6, 20 + 20 * n + k, seed_active));
          list_add(index_at(7, 20 + 20 * n + k, seed_active));
          run_slot;
        end
        quiet(24);
        read_list;
      end
      stage_register_write(REG_INJECT, 32'd0);
      run_until_accepted(16);

      // another seed: the hot bank is found through the new hash
      stage_register_write(REG_SEED, 32'h5a3c_96e1);
      run_until_accepted(16);
      stage_register_write(REG_INIT, 32'd1);
      run_until_accepted(16);
      wait_ready(INIT_SLOTS + 64);
      list_count = 0;
      occupancy_max = 0;
      hot_fill(11, 30, 40);
      if (occupancy_max != PAIRED_FILL)
        fail("hot bank under the new seed did not fill the stash to its depth");
      idle_writes;
      quiet(24);
      read_list;
    end
  endtask

  // requests that meet on one index
  task test_collide;
    integer k;
    integer n;
    integer p;
    reg [11:0] x;
    reg [11:0] y;
    reg [3:0] bank;
    begin
      power_up;
      list_count = 0;

      // all four ports on one index: both writes park, port 0 is superseded
      for (n = 0; n < 8; n = n + 1) begin
        x = random_below(4096);
        list_add(x);
        stage_read(0, x);
        stage_read(1, x);
        stage_write(0, x, random_data(0));
        stage_write(1, x, random_data(0));
        run_slot;
        if (!accepted[0] || !accepted[1])
          fail("writes not accepted with an empty stash");
        idle_writes;
        run_slot;
        idle;
        run_slot;
        stage_read(0, x);
        stage_read(1, x);
        run_slot;
        idle;
        run_slots(3);
      end
      run_slots(LATENCY);

      // the same on one bank in every slot: one entry per slot, so ready falls exactly when the rule says
      bank = random_below(16);
      for (n = 0; n < 24; n = n + 1) begin
        x = index_at(bank, 16 + n, seed_active);
        stage_read(0, x);
        stage_read(1, x);
        stage_write(0, x, random_data(0));
        stage_write(1, x, random_data(0));
        run_slot;
        if (accepted[1])
          list_add(x);
      end
      idle;
      run_slots(2 * DEPTH);

      // register write and table write with equal index values
      stage_register_write(REG_SEED, 32'h0000_0123);
      stage_write(1, 12'd0, random_data(0));
      stage_register_read(REG_SEED);
      stage_read(1, 12'd0);
      run_slot;
      idle;
      stage_register_read(REG_SEED);
      stage_read(1, 12'd0);
      run_slot;
      idle;
      run_slots(LATENCY + 1);

      // adjacent slots on one index, each way round
      for (n = 0; n < 16; n = n + 1) begin
        x = random_below(4096);
        y = random_below(4096);
        stage_write(n % 2, x, random_data(0));
        stage_read(1 - n % 2, x);
        run_slot;
        idle;
        stage_read(n % 2, x);
        stage_write(1 - n % 2, x, random_data(0));
        stage_write(n % 2, y, random_data(0));
        run_slot;
        idle;
        stage_read(0, x);
        stage_read(1, y);
        run_slot;
        idle;
      end
      run_slots(LATENCY + 1);

      // writes of one index in consecutive slots while its bank is busy: park, then update
      for (n = 0; n < 6; n = n + 1) begin
        bank = random_below(16);
        x = index_at(bank, 50 + n, seed_active);
        for (k = 0; k < 4; k = k + 1) begin
          stage_read(0, index_at(bank, k, seed_active));
          stage_read(1, (k == 3) ? x : index_at(bank, k + 8, seed_active));
          stage_write(k % 2, x, random_data(0));
          run_slot;
          idle_writes;
        end
        // its bank frees: the entry drains, and a write of the index follows right after
        idle;
        run_slot;
        stage_write(1, x, random_data(0));
        stage_read(0, x);
        run_slot;
        idle;
        stage_read(0, x);
        stage_read(1, x);
        run_slot;
        idle;
        run_slots(4);
      end
      run_slots(LATENCY + 1);

      // dense random collisions on six indices of two banks
      for (k = 0; k < 6; k = k + 1)
        pool[k] = index_at((k < 3) ? 2 : 3, k, seed_active);
      pool_count = 6;
      for (k = 0; k < 400; k = k + 1) begin
        for (p = 0; p < 2; p = p + 1) begin
          if (random_below(10) < 8)
            stage_read(p, pool[random_below(6)]);
          else
            req_rd_valid[p] = 1'b0;
          if (!req_wr_valid[p] || accepted[p]) begin
            if (random_below(10) < 7)
              stage_write(p, pool[random_below(6)], random_data(0));
            else
              req_wr_valid[p] = 1'b0;
          end
        end
        run_slot;
      end
      idle;
      run_slots(24);
      for (k = 0; k < 6; k = k + 1)
        list_add(pool[k]);
      read_list;
    end
  endtask

  // forwarding, updates of parked entries, and the drain order, made visible through injected double errors
  task test_forward;
    integer k;
    integer p;
    integer count;
    integer half;
    reg [3:0] hot;
    reg [11:0] entry [0:3];
    begin
      power_up;
      hot = 3;
      for (k = 0; k < 4; k = k + 1)
        entry[k] = index_at(hot, 40 + k, seed_active);

      // park four entries, ages entry 0 (marked), 1, 2 (marked), 3
      idle;
      stage_read(0, index_at(hot, 0, seed_active));
      stage_read(1, index_at(hot, 1, seed_active));
      stage_register_write(REG_INJECT, {16'd0, double_flip(5, 66)});
      run_slot;
      stage_write(0, entry[0], random_data(0));
      stage_write(1, entry[1], random_data(0));
      run_slot;
      idle_writes;
      stage_register_write(REG_INJECT, {16'd0, double_flip(119, 0)});
      run_slot;
      stage_write(0, entry[2], random_data(0));
      stage_write(1, entry[3], random_data(0));
      run_slot;
      idle_writes;

      // reads while parked are forwarded, also in the slot after parking
      stage_read(0, entry[0]);
      stage_read(1, entry[1]);
      run_slot;
      stage_read(0, entry[2]);
      stage_read(1, entry[3]);
      run_slot;

      // updates of parked entries, read in the same slot (old) and the next (new)
      stage_write(0, entry[1], random_data(0));
      stage_write(1, entry[3], random_data(0));
      stage_read(0, entry[1]);
      stage_read(1, entry[3]);
      run_slot;
      idle_writes;
      run_slot;

      // one slot with the bank free: the oldest entry drains with its flips
      idle;
      stage_read(0, index_at(hot ^ 4'd8, 0, seed_active));
      run_slot;
      stage_read(0, entry[0]);
      stage_read(1, entry[1]);
      run_slot;

      // the bank frees while the oldest entry is updated: the next oldest drains instead
      idle;
      stage_write(0, entry[1], random_data(0));
      run_slot;
      idle;
      stage_read(0, entry[2]);
      stage_read(1, entry[1]);
      run_slot;
      stage_read(0, entry[3]);
      stage_read(1, entry[0]);
      run_slot;

      // the rest drains
      quiet(8);
      for (k = 0; k < 4; k = k + 1) begin
        stage_read(0, entry[k]);
        stage_read(1, entry[3 - k]);
        run_slot;
      end
      idle;
      run_slots(LATENCY + 2);
      stage_register_read(REG_ECC_UERR);
      run_slot;
      idle;
      run_slots(LATENCY + 1);

      // all entries but two: marked entries parked one at a time through port 0 take the lowest free entries in
      // turn, are read from both ports while parked, and drain in age order. Two entries stay free, so that ready
      // is high in the slots that free the bank and their new writes are accepted.
      hot = 6;
      count = DEPTH - 2;
      half = count / 2;
      for (k = 0; k < count; k = k + 1) begin
        order[k] = index_at(hot, 100 + k, seed_active);
        park_marked(order[k], hot, double_flip(k, 64 + 2 * k));
      end
      for (k = 0; k < count; k = k + 1) begin
        stage_read(0, order[k]);
        stage_read(1, order[count - 1 - k]);
        run_slot;
      end
      drain_in_order(hot, half);

      // as many park again in the freed low entries, which makes them the youngest
      for (k = 0; k < count - half; k = k + 1)
        order[k] = order[k + half];
      for (k = count - half; k < count; k = k + 1) begin
        order[k] = index_at(hot, 120 + k, seed_active);
        park_marked(order[k], hot, double_flip(127 - k, k));
      end
      for (k = 0; k < count; k = k + 1) begin
        stage_read(0, order[count - 1 - k]);
        stage_read(1, order[k]);
        run_slot;
      end
      drain_in_order(hot, count);
      run_slots(LATENCY + 1);

      // random forwarding on eight indices of one bank, with the bank often busy
      for (k = 0; k < 8; k = k + 1)
        pool[k] = index_at(hot, 60 + k, seed_active);
      pool_count = 8;
      for (k = 0; k < 300; k = k + 1) begin
        for (p = 0; p < 2; p = p + 1) begin
          if (!req_wr_valid[p] || accepted[p]) begin
            if (random_below(4) != 0)
              stage_write(p, pool[random_below(8)], random_data(0));
            else
              req_wr_valid[p] = 1'b0;
          end
          if (random_below(4) != 0)
            stage_read(p, pool[random_below(8)]);
          else
            stage_read(p, index_at(hot, random_below(256), seed_active));
        end
        run_slot;
      end
      idle;
      run_slots(24);
      list_count = 0;
      for (k = 0; k < 8; k = k + 1)
        list_add(pool[k]);
      read_list;
    end
  endtask

  // reseed under load with entries parked, then every entry reads zero
  task test_init;
    integer k;
    integer p;
    begin
      power_up;

      // scattered contents
      for (k = 0; k < 256; k = k + 1) begin
        stage_write(0, random_below(4096), random_data(0));
        stage_write(1, random_below(4096), random_data(0));
        stage_read(0, random_below(4096));
        stage_read(1, random_below(4096));
        run_slot;
        retire_writes;
      end
      idle;
      stage_register_write(REG_SEED, 32'h3c5a_a5c3);
      run_until_accepted(32);

      // every entry but two parked on a busy bank, so that the command's slot still has ready high
      list_count = 0;
      hot_fill(6, (DEPTH - 2) / 2, 80);
      if (DEPTH - stash_free(0) != (DEPTH - 2) / 2 * 2)
        fail("bench: the stash did not fill before the initialization");

      // the command with both write valids high, and held high while it runs
      idle_writes;
      stage_register_write(REG_INIT, 32'd0);
      stage_write(1, index_at(6, 120, seed_active), random_data(0));
      run_slot;
      if (!accepted[0] || !accepted[1])
        fail("initialization command not accepted");
      for (k = 0; k < 20; k = k + 1) begin
        stage_write(0, random_below(4096), random_data(0));
        stage_write(1, random_below(4096), random_data(0));
        stage_read(0, index_at(6, k, seed_staged));
        stage_read(1, random_below(4096));
        run_slot;
      end
      wait_ready(INIT_SLOTS + 64);
      idle;
      run_slot;

      // every entry: zero, except the two writes accepted as ready rose
      read_all;

      // traffic under the new seed, a hot bank found through it
      list_count = 0;
      occupancy_max = 0;
      hot_fill(13, 20, 30);
      if (occupancy_max != PAIRED_FILL)
        fail("hot bank under the new seed did not fill the stash");
      idle_writes;
      quiet(24);
      read_list;
      for (k = 0; k < 200; k = k + 1) begin
        for (p = 0; p < 2; p = p + 1) begin
          if (!req_wr_valid[p] || accepted[p])
            stage_write(p, random_below(4096), random_data(0));
          stage_read(p, random_below(4096));
        end
        run_slot;
      end
      quiet(LATENCY + 2);
    end
  endtask

  // A mark at every codeword position in every slice, each read back on both ports, then a count read. With
  // single marks the two ports read neighbouring rows of one bank, so port 1 takes access B. With double marks
  // they read two banks, so port 1 takes access A, and a write on port 1 takes access B of the same bank.
  task sweep_marks;
    input integer paired;
    integer s;
    integer k;
    integer partner;
    reg [11:0] x;
    begin
      for (s = 0; s < 4; s = s + 1) begin
        list_count = 0;
        partner = 1 + 37 * s;
        for (k = 0; k < 128; k = k + 1) begin
          x = index_at(4 * s + k % 4, (paired ? 224 : 192) + k / 4, seed_active);
          list_add(x);
          write_injected(x, random_data(0), paired ? double_flip(k, (k + partner) % 128) : single_flip(k));
        end
        idle;
        run_slots(2);
        for (k = 0; k < 128; k = k + 1) begin
          stage_read(0, list[k]);
          stage_read(1, list[paired ? k ^ 1 : k ^ 4]);
          if (paired)
            stage_write(1, index_at(bank_of(list[k ^ 1], seed_active), 96 + k / 4, seed_active), random_data(0));
          run_slot;
        end
        idle;
        run_slots(LATENCY + 1);
        stage_register_read(paired ? REG_ECC_UERR : REG_ECC_CORR);
        run_slot;
        idle;
      end
      run_slots(LATENCY + 1);
    end
  endtask

  // injection, correction, detection and counts
  task test_ecc;
    integer k;
    integer j;
    integer polarity;
    integer position;
    integer row;
    reg [15:0] inject;
    reg [11:0] x;
    reg [11:0] y;
    reg [11:0] z;
    reg [3:0] bank;
    begin
      power_up;
      read_registers;

      // single flips at data and check-bit positions: corrected and counted
      for (k = 0; k < 6; k = k + 1) begin
        x = random_below(4096);
        write_injected(x, random_data(0), single_flip((k < 3) ? random_below(120) : 120 + random_below(8)));
        stage_register_read(REG_INJECT);
        run_slot;
        idle;
        run_slots(2);
        stage_read(0, x);
        stage_read(1, x);
        run_slot;
        idle;
        run_slots(LATENCY + 3);
        stage_register_read(REG_ECC_CORR);
        run_slot;
        idle;
      end

      // double flips: rerr and the uncorrectable count, from both ports in one slot
      for (k = 0; k < 4; k = k + 1) begin
        x = random_below(4096);
        write_injected(x, random_data(0), double_flip(random_below(60), 60 + random_below(68)));
        idle;
        run_slots(2);
        stage_read(0, x);
        stage_read(1, x);
        run_slot;
        idle;
        run_slots(LATENCY + 3);
        stage_register_read(REG_ECC_UERR);
        run_slot;
        idle;
      end
      run_slots(LATENCY + 1);

      // counts clear on any write
      stage_register_write(REG_ECC_CORR, 32'hffff_ffff);
      run_until_accepted(16);
      stage_register_write(REG_ECC_UERR, 32'd7);
      run_until_accepted(16);
      read_registers;

      // a marked write that parks keeps its mark until it drains
      bank = 9;
      y = index_at(bank, 77, seed_active);
      stage_read(0, index_at(bank, 0, seed_active));
      stage_read(1, index_at(bank, 1, seed_active));
      stage_register_write(REG_INJECT, {16'd0, single_flip(33)});
      run_until_accepted(16);
      stage_read(0, index_at(bank, 2, seed_active));
      stage_read(1, index_at(bank, 3, seed_active));
      stage_write(0, y, random_data(0));
      run_slot;
      idle_writes;
      stage_read(0, y);
      stage_read(1, index_at(bank, 4, seed_active));
      run_slot;
      idle;
      run_slots(4);
      stage_read(0, y);
      run_slot;
      idle;
      bank = 14;
      y = index_at(bank, 78, seed_active);
      stage_read(0, index_at(bank, 0, seed_active));
      stage_read(1, index_at(bank, 1, seed_active));
      stage_register_write(REG_INJECT, {16'd0, double_flip(100, 101)});
      run_until_accepted(16);
      stage_read(0, index_at(bank, 2, seed_active));
      stage_read(1, index_at(bank, 3, seed_active));
      stage_write(0, y, random_data(0));
      run_slot;
      idle_writes;
      stage_read(0, y);
      stage_read(1, y);
      run_slot;
      idle;
      run_slots(4);
      stage_read(0, y);
      stage_read(1, y);
      run_slot;
      idle;
      run_slots(LATENCY + 3);
      read_registers;

      // an update of a parked entry replaces its mark: from port 1 with none, from port 0 with the armed one
      bank = 11;
      y = index_at(bank, 90, seed_active);
      z = index_at(bank, 91, seed_active);
      stage_read(0, index_at(bank, 0, seed_active));
      stage_read(1, index_at(bank, 1, seed_active));
      stage_register_write(REG_INJECT, {16'd0, double_flip(12, 13)});
      run_until_accepted(16);
      stage_read(0, index_at(bank, 2, seed_active));
      stage_read(1, index_at(bank, 3, seed_active));
      stage_write(0, y, random_data(0));
      stage_write(1, z, random_data(0));
      run_slot;
      idle_writes;
      stage_register_write(REG_INJECT, {16'd0, double_flip(14, 15)});
      run_slot;
      idle_writes;
      stage_write(0, z, random_data(0));
      stage_write(1, y, random_data(0));
      run_slot;
      idle;
      run_slots(6);
      stage_read(0, y);
      stage_read(1, z);
      run_slot;
      idle;
      run_slots(LATENCY + 1);

      // a read served from the stash carries the stash's flags, never the bank word's
      z = random_below(4096);
      bank = bank_of(z, seed_active);
      write_injected(z, random_data(0), double_flip(2, 3));
      idle;
      run_slots(2);
      stage_read(0, index_at(bank, (z[11:4] + 1) % 256, seed_active));
      stage_read(1, index_at(bank, (z[11:4] + 2) % 256, seed_active));
      stage_write(0, z, random_data(0));
      run_slot;
      idle_writes;
      stage_read(0, z);
      stage_read(1, z);
      run_slot;
      idle;
      run_slots(4);
      stage_read(0, z);
      run_slot;
      idle;
      run_slots(LATENCY + 3);
      read_registers;

      // the mark goes to port 0 only, skips register writes, and is lost with a superseded write
      x = random_below(4096);
      y = random_below(4096);
      if (x == y)
        y = x ^ 12'h001;
      stage_register_write(REG_INJECT, {16'd0, double_flip(10, 20)});
      run_until_accepted(16);
      stage_write(1, x, random_data(0));
      run_until_accepted(16);
      stage_register_write(REG_SEED, 32'd0);
      run_until_accepted(16);
      stage_register_read(REG_INJECT);
      stage_write(0, y, random_data(0));
      run_until_accepted(16);
      stage_register_read(REG_INJECT);
      run_slot;
      idle;
      stage_register_write(REG_INJECT, {16'd0, double_flip(30, 40)});
      run_until_accepted(16);
      stage_write(0, x, random_data(0));
      stage_write(1, x, random_data(0));
      run_until_accepted(16);
      stage_write(0, y ^ 12'h010, random_data(0));
      run_until_accepted(16);
      idle;
      run_slots(2);
      stage_read(0, x);
      stage_read(1, y);
      run_slot;
      stage_read(0, y ^ 12'h010);
      stage_read(1, x);
      run_slot;
      idle;
      run_slots(LATENCY + 3);
      read_registers;

      // a later write of the index removes the error
      stage_write(0, y, random_data(0));
      run_until_accepted(16);
      run_slots(2);
      stage_read(0, y);
      run_slot;
      idle;
      run_slots(LATENCY + 3);

      // every position, single and double
      sweep_marks(0);
      sweep_marks(1);

      // every bit of both flip positions, in both polarities, through every slice: the two positions differ in
      // that bit alone, so a position bit stuck either way makes both flips hit one bit and hides the error.
      // Each mark is written once directly and once through a drain beside a new write to the same slice, so
      // that both write lanes carry marks.
      list_count = 0;
      for (j = 0; j < 7; j = j + 1)
        for (polarity = 0; polarity < 2; polarity = polarity + 1)
          for (k = 0; k < 8; k = k + 1) begin
            position = random_below(128);
            position = polarity ? (position | (1 << j)) : (position & ~(1 << j));
            inject = double_flip(position ^ (1 << j), position);
            bank = 4 * (k % 4) + random_below(4);
            row = 128 + list_count;
            x = index_at(bank, row, seed_active);
            list_add(x);
            if (k < 4) begin
              stage_register_write(REG_INJECT, {16'd0, inject});
              run_until_accepted(16);
              stage_write(0, x, random_data(0));
              run_until_accepted(16);
            end
            else begin
              park_marked(x, bank, inject);
              idle;
              stage_read(0, index_at(bank ^ 4'd8, 2, seed_active));
              stage_write(polarity, index_at(bank ^ 4'd1, row, seed_active), random_data(0));
              run_until_accepted(16);
            end
          end
      idle;
      run_slots(4);
      read_list;

      // an armed mark survives an initialization and goes to the first write after it
      stage_register_write(REG_INJECT, {16'd0, single_flip(64)});
      run_until_accepted(16);
      stage_register_write(REG_INIT, 32'd0);
      run_until_accepted(16);
      stage_register_read(REG_INJECT);
      run_slot;
      wait_ready(INIT_SLOTS + 64);
      idle;
      stage_register_read(REG_INJECT);
      x = random_below(4096);
      stage_write(0, x, random_data(0));
      run_until_accepted(16);
      run_slots(2);
      stage_read(0, x);
      run_slot;
      idle;
      run_slots(LATENCY + 3);
      read_registers;

      // both counts saturate: a single error on port 0 and a double error on port 1 in every slot, with a count
      // read in place of the port 0 read every 8,192 slots
      y = x ^ 12'h010;
      write_injected(y, random_data(0), double_flip(20, 99));
      stage_register_write(REG_ECC_CORR, 32'd0);
      run_until_accepted(16);
      stage_register_write(REG_ECC_UERR, 32'd0);
      run_until_accepted(16);
      for (k = 0; k < 65600; k = k + 1) begin
        if (k % 8192 == 8191)
          stage_register_read((k % 16384 == 8191) ? REG_ECC_CORR : REG_ECC_UERR);
        else
          stage_read(0, x);
        stage_read(1, y);
        run_slot;
      end
      idle;
      run_slots(LATENCY + 1);
      read_registers;
      stage_register_write(REG_ECC_UERR, 32'd0);
      run_until_accepted(16);
      read_registers;
    end
  endtask

  // traffic with bank resets of odd and even lengths at both slot phases
  task test_bank_reset;
    integer n;
    integer k;
    integer cycles;
    integer at_mid;
    begin
      power_up;
      for (k = 0; k < 16; k = k + 1)
        pool[k] = index_at(1, 20 + k, seed_active);
      for (k = 16; k < 48; k = k + 1)
        pool[k] = random_below(4096);
      pool_count = 48;
      list_count = 0;
      for (k = 0; k < 48; k = k + 1)
        list_add(pool[k]);

      // a reset longer than three slots leaves loops inside it whose reads were refused, with the hot bank free
      for (n = 0; n < 10; n = n + 1) begin
        cycles = (n < 6) ? 1 + n / 2 : (n < 9) ? 2 * n - 7 : 12;
        at_mid = n % 2;
        pool_traffic(20, 1);
        schedule_bank_reset(14, cycles, at_mid);
        // both write valids stay high through the reset, and the first slot after it carries an access
        pool_traffic(14 + cycles / 2 + 8, (n % 3 == 0 || n >= 8) ? 1 : -1);
        quiet(2 * DEPTH);
        read_list;
      end

      // bank resets during an initialization under another seed, one early in the walk and one late in the
      // restarted walk: the table was filled in full before, so an entry that the walker skipped after a
      // restart, or whose zero was lost in the slices, still holds data
      fill_table;
      stage_register_write(REG_SEED, 32'h59e2_a61d);
      run_until_accepted(16);
      stage_register_write(REG_INIT, 32'd0);
      run_until_accepted(16);
      run_slots(150);
      schedule_bank_reset(12, 6, 1);
      init_traffic(24 + 400);
      schedule_bank_reset(12, 5, 0);
      init_traffic(24);
      k = 0;
      while (!obs_ready[0] && k < INIT_SLOTS + 64) begin
        init_traffic(1);
        k = k + 1;
      end
      if (!obs_ready[0])
        fail("ready did not rise after an initialization with bank resets");
      idle;
      read_all;
    end
  endtask

  // during an initialization: STATUS and table reads, all refused but the register reads
  task init_traffic;
    input integer slots;
    integer k;
    begin
      idle;
      for (k = 0; k < slots; k = k + 1) begin
        if (k % 3 == 0)
          stage_register_read(REG_STATUS);
        else
          stage_read(0, random_below(4096));
        stage_read(1, random_below(4096));
        run_slot;
      end
      idle;
    end
  endtask

  // the walk's end under a bank reset: the last row of every bank holds data, then an initialization, started by
  // an INIT command accepted in slot c or by a slot reset whose first slot edge sampling it high is e (c = e-2),
  // meets a bank reset first sampled at slot edge c+offset, for slots slots. The slices discard the walk's
  // requests of the two slots before the reset's image, so up to c+515 the walk restarts and ready rises in slot
  // b+514; from c+516 on it has ended and ready rises in slot c+516. Ready and the refusal of STATUS and table
  // reads are checked in every slot, then every index is read.
  task walk_end_case;
    input integer by_slot_reset;
    input integer offset;
    input integer slots;
    integer k;
    integer c;
    integer expect_ready;
    begin
      idle;
      for (k = 4064; k < 4096; k = k + 2) begin
        stage_write(0, k, random_data(0) | 120'd1);
        stage_write(1, k + 1, random_data(0) | 120'd1);
        run_until_accepted(16);
      end
      quiet(2 * DEPTH);
      if (stash_free(0) != DEPTH)
        fail("bench: the stash did not empty before the initialization");
      if (by_slot_reset) begin
        schedule_slot_reset(12, 2, 0);
        c = slot_b - 2;
      end
      else begin
        stage_register_write(REG_INIT, 32'd1);
        run_until_accepted(16);
        c = init_command;
      end
      init_traffic(c + offset - 14 - slot);
      schedule_bank_reset(c + offset - slot, 2 * slots, 0);
      expect_ready = (offset <= 515) ? bank_b + 514 : c + 516;
      $display("bench: walk end, %0s in slot %0d, bank reset at slot edge c+%0d for %0d slots, ready expected in slot %0d",
               by_slot_reset ? "slot reset, c" : "INIT command", c, offset, slots, expect_ready);
      k = 0;
      while (!(obs_ready[0] && slot > c + 20) && k < 2 * INIT_SLOTS + 64) begin
        init_traffic(1);
        k = k + 1;
      end
      if (!obs_ready[0])
        fail("ready did not rise after a bank reset at the end of a walk");
      else if (slot - 1 != expect_ready) begin
        $display("  ready rose in slot %0d, expected in slot %0d", slot - 1, expect_ready);
        fail("ready rose in another slot than the initialization rules give");
      end
      idle;
      read_all;
    end
  endtask

  task test_walk_end;
    integer n;
    begin
      power_up;
      for (n = 0; n < 4; n = n + 1)
        walk_end_case(0, 514 + n / 2, 1 + n % 2);
      walk_end_case(0, 516, 1);
      for (n = 0; n < 4; n = n + 1)
        walk_end_case(1, 514 + n / 2, 1 + n % 2);
    end
  endtask

  // traffic with slot resets under a non-zero active seed: registers back at their reset values, the table at zero
  // and hashed with seed 0 again
  task test_slot_reset;
    integer n;
    integer k;
    integer cycles;
    integer at_mid;
    reg [11:0] x;
    begin
      power_up;
      for (n = 0; n < 3; n = n + 1) begin
        cycles = 2 + n + n / 2;
        at_mid = n % 2;

        // another active seed, and the table filled under it, in full the first time
        stage_register_write(REG_SEED, 32'h6b2d_90e7 + n * 32'h1111_1111);
        run_until_accepted(16);
        stage_register_write(REG_INIT, 32'd0);
        run_until_accepted(16);
        wait_ready(INIT_SLOTS + 64);
        list_count = 0;
        if (n == 0)
          fill_table;
        else
          for (k = 0; k < 256; k = k + 1) begin
            stage_write(0, random_below(4096), random_data(0));
            stage_write(1, random_below(4096), random_data(0));
            list_add(req_wr_index[0]);
            list_add(req_wr_index[1]);
            run_until_accepted(16);
          end

        // registers away from their reset values
        x = random_below(4096);
        write_injected(x, random_data(0), single_flip(1));
        run_slots(2);
        stage_read(0, x);
        run_slot;
        idle;
        stage_register_write(REG_SEED, 32'h1234_0000 + n);
        run_until_accepted(16);
        stage_register_write(REG_INJECT, {16'd0, double_flip(3, 4)});
        run_until_accepted(16);

        // traffic, the reset in the middle of it, valids held high until ready returns
        for (k = 0; k < 16; k = k + 1)
          pool[k] = index_at(8, 20 + k, seed_active);
        for (k = 16; k < 32; k = k + 1)
          pool[k] = random_below(4096);
        pool_count = 32;
        pool_traffic(16, 8);
        schedule_slot_reset(12, cycles, at_mid);
        pool_traffic(12 + cycles + 40, 8);
        k = 0;
        while (!obs_ready[0] && k < INIT_SLOTS + 64) begin
          pool_traffic(1, -1);
          k = k + 1;
        end
        if (!obs_ready[0])
          fail("ready did not rise after the slot reset");
        idle;
        run_slots(2);
        read_registers;
        if (n == 0)
          read_all;
        else begin
          for (k = 0; k < 32; k = k + 1)
            list_add(pool[k]);
          read_list;
        end
        check_reset_hash(8 + n);
      end

      // a slot reset during an initialization: the command in the slot before the reset, three slots before
      // it while its pulse is on its way to the stash, and two hundred slots before it in the middle of the walk
      for (n = 0; n < 3; n = n + 1) begin
        list_count = 0;
        for (k = 0; k < 64; k = k + 1) begin
          stage_write(0, random_below(4096), random_data(0));
          stage_write(1, random_below(4096), random_data(0));
          list_add(req_wr_index[0]);
          list_add(req_wr_index[1]);
          run_until_accepted(16);
        end
        stage_register_write(REG_SEED, 32'h3c5a_a5c3 ^ n);
        run_until_accepted(16);
        if (n < 2) begin
          schedule_slot_reset(12, 3 + n, 0);
          status_traffic(11 - 2 * n, 0);
        end
        stage_register_write(REG_INIT, 32'd0);
        stage_write(1, random_below(4096), random_data(0));
        list_add(req_wr_index[1]);
        stage_register_read(REG_STATUS);
        run_slot;
        if (!accepted[0] || !accepted[1])
          fail("initialization command not accepted");
        retire_writes;
        if (n == 2) begin
          status_traffic(188, 1);
          schedule_slot_reset(12, 2, 1);
        end
        status_traffic(24, 1);
        k = 0;
        while (!obs_ready[0] && k < 2 * INIT_SLOTS) begin
          status_traffic(1, 1);
          k = k + 1;
        end
        if (!obs_ready[0])
          fail("ready did not rise after a slot reset during an initialization");
        idle;
        run_slots(2);
        read_registers;
        if (n == 2)
          read_all;
        else
          read_list;
        check_reset_hash(4 + n);
      end
    end
  endtask

  // after a slot reset the hash is that of seed 0 again: a bank that is hot under seed 0 fills the stash, and
  // ready follows the full rule only if the design parks the same writes
  task check_reset_hash;
    input [3:0] bank;
    begin
      list_count = 0;
      occupancy_max = 0;
      idle;
      hot_fill(bank, 20, 100);
      if (occupancy_max != PAIRED_FILL)
        fail("hot bank under the reset seed did not fill the stash");
      idle_writes;
      quiet(2 * DEPTH);
      read_list;
    end
  endtask

  // reads of STATUS and of random entries, with table writes on port 1 held until accepted
  task status_traffic;
    input integer slots;
    input integer writes;
    integer k;
    begin
      for (k = 0; k < slots; k = k + 1) begin
        if (k % 2 == 0)
          stage_register_read(REG_STATUS);
        else
          stage_read(0, random_below(4096));
        stage_read(1, random_below(4096));
        if (writes && (!req_wr_valid[1] || accepted[1]))
          stage_write(1, random_below(4096), random_data(0));
        run_slot;
        retire_writes;
      end
    end
  endtask

  // registers, read-first order on them, and the initialization command with valids held high
  task test_config;
    integer k;
    reg [11:0] x;
    begin
      power_up;
      read_registers;
      for (k = 0; k < 8; k = k + 1) begin
        stage_register_read((k < 4) ? 6 + k : 4095 - k);
        run_slot;
      end
      idle;

      // a register read in the slot of the write returns the old value
      stage_register_write(REG_SEED, 32'hdead_beef);
      stage_register_read(REG_SEED);
      run_slot;
      if (!accepted[0])
        fail("SEED write not accepted");
      idle;
      stage_register_read(REG_SEED);
      run_slot;
      idle;

      // unused addresses and read-only registers ignore writes
      stage_register_write(12'd9, 32'h5555_5555);
      run_until_accepted(16);
      stage_register_write(REG_STATUS, 32'hffff_ffff);
      run_until_accepted(16);
      stage_register_write(12'h805, 32'h0000_c081);
      run_until_accepted(16);
      stage_register_read(12'd9);
      run_slot;
      stage_register_read(REG_STATUS);
      run_slot;
      stage_register_read(REG_INJECT);
      run_slot;
      idle;

      // INJECT holds a written value, and zero disarms it
      stage_register_write(REG_INJECT, 32'h0000_c289);
      run_until_accepted(16);
      stage_register_read(REG_INJECT);
      run_slot;
      stage_register_write(REG_INJECT, 32'h0000_0000);
      run_until_accepted(16);
      stage_register_read(REG_INJECT);
      x = random_below(4096);
      stage_write(0, x, random_data(0));
      run_until_accepted(16);
      stage_read(0, x);
      run_slot;
      idle;
      run_slots(LATENCY + 1);

      // table and register spaces are separate
      for (k = 0; k < 6; k = k + 1) begin
        stage_write(1, k, random_data(0));
        run_until_accepted(16);
      end
      for (k = 0; k < 6; k = k + 1) begin
        stage_register_read(k);
        stage_read(1, k);
        run_slot;
      end
      idle;
      run_slots(LATENCY + 1);

      // the command with both valids held high; STATUS and SEED read while it runs
      stage_register_write(REG_INIT, 32'h0000_0001);
      stage_write(1, 12'd0, random_data(0));
      stage_register_read(REG_STATUS);
      stage_read(1, 12'd1);
      run_slot;
      if (!accepted[0] || !accepted[1])
        fail("initialization command not accepted");
      stage_register_write(REG_SEED, 32'h0f0f_0f0f);
      stage_write(1, 12'd2, random_data(0));
      k = 0;
      while ((k == 0 || !obs_ready[0]) && k < INIT_SLOTS + 64) begin
        case (k % 3)
          0: stage_register_read(REG_STATUS);
          1: stage_register_read(REG_SEED);
          default: stage_register_read(REG_INJECT);
        endcase
        stage_read(1, random_below(4096));
        run_slot;
        k = k + 1;
      end
      if (!obs_ready[0])
        fail("ready did not rise after the initialization");
      idle;
      stage_register_read(REG_STATUS);
      stage_read(1, 12'd2);
      run_slot;
      idle;
      run_slots(LATENCY + 1);
      read_registers;

      // a second initialization takes the seed written while the first one ran
      stage_register_write(REG_INIT, 32'd0);
      run_until_accepted(16);
      wait_ready(INIT_SLOTS + 64);
      list_count = 0;
      occupancy_max = 0;
      hot_fill(2, 20, 10);
      if (occupancy_max != PAIRED_FILL)
        fail("hot bank under the new seed did not fill the stash");
      idle_writes;
      quiet(24);
      read_list;

      test_capture_clocks;
    end
  endtask


  // Test mode with scan_en low: clk_slot is clk_bank through the clock mux, so the slot domain steps at every
  // clk_bank edge, and its own rules hold with each clk_bank cycle taken as a slot. Table traffic has no defined
  // outcome here, so only ready after a slot reset and register accesses are presented and checked. Cycle n
  // starts at clk_bank edge n, and its outputs are sampled at edge n+1.
  task test_capture_clocks;
    integer cycle;
    integer reset_end;
    integer write_cycle;
    integer wanted;
    integer checked_reads;
    integer k;
    reg expect_valid [0:RING-1];
    reg [31:0] expect_value [0:RING-1];
    reg [31:0] seed_value;
    reg expect_ready;
    begin
      quiet(LATENCY + 2);
      engine_on = 1'b0;
      run_slot;
      @(negedge clk_bank);
      test_mode = 1'b1;
      rd0_valid = 1'b0;
      rd1_valid = 1'b0;
      rd0_cfg = 1'b0;
      wr0_valid = 1'b0;
      wr1_valid = 1'b0;
      wr0_cfg = 1'b0;
      for (k = 0; k < RING; k = k + 1)
        expect_valid[k] = 1'b0;

      // a slot reset of five clk_bank cycles, which now are five slots
      slot_reset_from = edge_count + 6;
      slot_reset_to = slot_reset_from + 5;
      reset_end = slot_reset_to;
      seed_value = 32'h1357_9bdf;
      write_cycle = -1;
      checked_reads = 0;
      $display("bench: test mode, slot reset sampled at clk_bank edges %0d to %0d", slot_reset_from, reset_end - 1);
      for (cycle = edge_count; cycle < reset_end + 560; cycle = cycle + 1) begin
        @(posedge clk_bank);

        // outputs of cycle edge_count - 1
        if (edge_count - 1 >= slot_reset_from) begin
          expect_ready = (edge_count - 1 >= reset_end + 514);
          if (wr0_ready !== expect_ready || wr1_ready !== expect_ready) begin
            $display("  test mode cycle %0d: ready %b, expected %b", edge_count - 1, wr0_ready, expect_ready);
            fail("test mode: ready does not follow the slot reset in clk_bank cycles");
          end
          if (rd0_rvalid !== expect_valid[(edge_count - 1) % RING]
              || (expect_valid[(edge_count - 1) % RING] && rd0_rdata !== {88'd0, expect_value[(edge_count - 1) % RING]})) begin
            $display("  test mode cycle %0d: rvalid %b data %h, expected %b %h", edge_count - 1, rd0_rvalid,
                     rd0_rdata[31:0], expect_valid[(edge_count - 1) % RING], expect_value[(edge_count - 1) % RING]);
            fail("test mode: register read not answered nine clk_bank cycles later");
          end
          if (expect_valid[(edge_count - 1) % RING])
            checked_reads = checked_reads + 1;
          if (rd1_rvalid !== 1'b0)
            fail("test mode: rd1_rvalid high with no read presented");
        end
        expect_valid[(edge_count - 1) % RING] = 1'b0;
        if (wr0_valid && wr0_ready === 1'b1 && write_cycle < 0)
          write_cycle = edge_count - 1;

        // requests of cycle edge_count: STATUS reads while the initialization runs, then a SEED write with a
        // read of SEED in its cycle (old value) and in the next (new value)
        @(negedge clk_bank);
        rd0_valid = 1'b0;
        rd0_cfg = 1'b0;
        wr0_valid = 1'b0;
        wr0_cfg = 1'b0;
        if (edge_count >= reset_end && write_cycle < 0) begin
          if (edge_count % 3 == 0 || edge_count >= reset_end + 510) begin
            rd0_valid = 1'b1;
            rd0_cfg = 1'b1;
            rd0_index = REG_STATUS;
            expect_valid[(edge_count + 9) % RING] = 1'b1;
            expect_value[(edge_count + 9) % RING] = (edge_count < reset_end + 514);
          end
          if (edge_count >= reset_end + 514) begin
            wr0_valid = 1'b1;
            wr0_cfg = 1'b1;
            wr0_index = REG_SEED;
            wr0_data = {88'd0, seed_value};
            rd0_index = REG_SEED;
            expect_value[(edge_count + 9) % RING] = 32'd0;
          end
        end
        else if (write_cycle >= 0 && edge_count == write_cycle + 1) begin
          rd0_valid = 1'b1;
          rd0_cfg = 1'b1;
          rd0_index = REG_SEED;
          expect_valid[(edge_count + 9) % RING] = 1'b1;
          expect_value[(edge_count + 9) % RING] = seed_value;
        end
      end
      if (write_cycle < 0)
        fail("test mode: the SEED write was never accepted");
      $display("bench: test mode, ready rose in cycle %0d, %0d register reads checked", reset_end + 514, checked_reads);
    end
  endtask

  // write A then B to one index: B must be read, whichever bits A had set
  task test_overwrite;
    integer k;
    reg [119:0] first [0:255];
    begin
      power_up;
      list_count = 0;
      for (k = 0; k < 256; k = k + 1) begin
        list[k] = {k[3:0], k[7:0]} ^ 12'h5a5;
        first[k] = (k % 4 == 0) ? {120{1'b1}} : random_data(0);
      end
      list_count = 256;
      for (k = 0; k < 256; k = k + 2) begin
        stage_write(0, list[k], first[k]);
        stage_write(1, list[k + 1], first[k + 1]);
        run_until_accepted(16);
      end
      read_list;
      for (k = 0; k < 256; k = k + 2) begin
        stage_write(0, list[k], ~first[k]);
        stage_write(1, list[k + 1], (k % 8 == 0) ? 120'd0 : ~first[k + 1]);
        run_until_accepted(16);
      end
      read_list;

      // two reads on one bank in one slot take accesses A and B, each way round, with different words
      for (k = 0; k < 256; k = k + 1)
        if (k % 32 < 16) begin
          stage_read(0, list[k]);
          stage_read(1, list[k + 16]);
          run_slot;
          stage_read(0, list[k + 16]);
          stage_read(1, list[k]);
          run_slot;
        end
      idle;
      run_slots(LATENCY + 1);

      // write, read, write, read on one index in consecutive slots
      for (k = 0; k < 32; k = k + 1) begin
        stage_write(0, list[k], random_data(0));
        run_slot;
        idle;
        stage_read(1, list[k]);
        stage_write(1, list[k], ~table_value[list[k]]);
        run_slot;
        idle;
        stage_read(0, list[k]);
        run_slot;
        idle;
      end
      run_slots(LATENCY + 1);
    end
  endtask

  // mixed random traffic with register accesses, injections, hot phases and one initialization
  task test_random;
    integer k;
    integer p;
    integer hot;
    integer hot_row;
    integer hot_left;
    integer choice;
    reg [15:0] inject;
    begin
      power_up;
      for (k = 0; k < 40; k = k + 1)
        pool[k] = random_below(4096);
      pool_count = 40;
      hot = -1;
      hot_row = 0;
      hot_left = 0;
      for (k = 0; k < 1600; k = k + 1) begin
        if (hot_left == 0 && random_below(60) == 0) begin
          hot = random_below(16);
          hot_row = random_below(248);
          hot_left = 10 + random_below(30);
        end
        if (hot_left > 0)
          hot_left = hot_left - 1;
        else
          hot = -1;
        for (p = 0; p < 2; p = p + 1) begin
          if (random_below(4) == 0)
            req_rd_valid[p] = 1'b0;
          else if (hot >= 0 && random_below(4) != 0)
            stage_read(p, index_at(hot, hot_row + random_below(8), seed_active));
          else if (random_below(2) == 0)
            stage_read(p, pool[random_below(pool_count)]);
          else
            stage_read(p, random_below(4096));
          if (!req_wr_valid[p] || accepted[p] || random_below(4) == 0) begin
            if (random_below(10) < 4)
              req_wr_valid[p] = 1'b0;
            else if (hot >= 0 && random_below(4) != 0)
              stage_write(p, index_at(hot, hot_row + random_below(8), seed_active), random_data(0));
            else if (random_below(2) == 0)
              stage_write(p, pool[random_below(pool_count)], random_data(0));
            else
              stage_write(p, random_below(4096), random_data(0));
          end
        end
        if (random_below(20) == 0)
          stage_register_read(random_below(8));
        if ((!req_wr_valid[0] || accepted[0]) && random_below(25) == 0) begin
          choice = random_below(10);
          if (choice < 5) begin
            inject = (random_below(2) == 0) ? single_flip(random_below(128))
                     : double_flip(random_below(64), 64 + random_below(64));
            stage_register_write(REG_INJECT, {16'd0, inject});
          end
          else if (choice < 7)
            stage_register_write(REG_SEED, next_random(0));
          else if (choice < 8)
            stage_register_write(REG_ECC_CORR, 32'd0);
          else if (choice < 9)
            stage_register_write(REG_ECC_UERR, 32'd0);
          else if (k > 600 && init_count < 2)
            stage_register_write(REG_INIT, 32'd0);
          else
            stage_register_write(12'd6 + random_below(100), next_random(0));
        end
        run_slot;
        if (accepted[0] && cur_wr_cfg)
          req_wr_cfg = 1'b0;
      end
      idle;
      run_slots(24);
      list_count = 0;
      for (k = 0; k < pool_count; k = k + 1)
        list_add(pool[k]);
      read_list;
      read_registers;

      // A deep stash: in every slot both reads take one of the banks 1, 5, 6 and 9 (slices 0, 1 and 2), and most
      // writes go to indices of that bank among 64 of those banks, so that they park or update entries and the
      // stash stays near full. Entries of every number then meet each combination of busy bank, issued write and
      // taken lane when the drain is chosen, and ready is checked against the full rule in every slot.
      for (k = 0; k < 64; k = k + 1) begin
        case (k % 4)
          0: hot = 1;
          1: hot = 5;
          2: hot = 6;
          default: hot = 9;
        endcase
        pool[k] = index_at(hot, 160 + k, seed_active);
      end
      pool_count = 64;
      for (k = 0; k < 1200; k = k + 1) begin
        hot_row = random_below(4);
        case (hot_row)
          0: hot = 1;
          1: hot = 5;
          2: hot = 6;
          default: hot = 9;
        endcase
        for (p = 0; p < 2; p = p + 1) begin
          if (random_below(8) == 0)
            stage_read(p, random_below(4096));
          else
            stage_read(p, index_at(hot, random_below(256), seed_active));
          if (!req_wr_valid[p] || accepted[p]) begin
            choice = random_below(8);
            if (choice == 0)
              req_wr_valid[p] = 1'b0;
            else if (choice < 7)
              stage_write(p, pool[4 * random_below(16) + hot_row], random_data(0));
            else
              stage_write(p, pool[random_below(pool_count)], random_data(0));
          end
        end
        run_slot;
      end
      idle;
      run_slots(2 * DEPTH + 8);
      list_count = 0;
      for (k = 0; k < pool_count; k = k + 1)
        list_add(pool[k]);
      read_list;
    end
  endtask

  // replay of request sequences from tests/cases, listed in tests/cases/bench_cases.txt

  task test_cases;
    integer list_file;
    integer count;
    integer status;
    string line;
    string name;
    begin
      power_up;
      count = 0;
      list_file = $fopen("tests/cases/bench_cases.txt", "r");
      if (list_file == 0) begin
        fail("cannot open tests/cases/bench_cases.txt");
        finish_run;
      end
      while (!$feof(list_file)) begin
        status = $fgets(line, list_file);
        if (status > 0 && $sscanf(line, "%s", name) == 1 && name[0] != "#") begin
          replay_file(name);
          count = count + 1;
        end
      end
      $fclose(list_file);
      if (count == 0)
        fail("no case file listed in tests/cases/bench_cases.txt");
    end
  endtask

  task replay_file;
    input string name;
    integer file;
    integer status;
    integer line_number;
    string line;
    begin
      file = $fopen(name, "r");
      if (file == 0) begin
        $display("  case file %0s", name);
        fail("cannot open a listed case file");
      end
      else begin
        $display("bench: replaying %0s from slot %0d", name, slot);
        line_number = 0;
        while (!$feof(file)) begin
          status = $fgets(line, file);
          line_number = line_number + 1;
          if (status > 0)
            replay_line(line, line_number);
        end
        $fclose(file);
        idle;
        run_slots(2 * DEPTH);
      end
    end
  endtask

  // a case line is one slot: r0=I r1=I c0=A w0=I:D w1=I:D k0=A:V (hexadecimal), then optionally
  // x=N (the slot N times), h (writes held until accepted), y (then wait for ready), q=N (N quiet slots),
  // b=N, m=N, s=N (a bank reset at a slot edge, at a mid-slot edge, or a slot reset, of N clk_bank cycles,
  // starting 14 slots later); # starts a comment
  task replay_line;
    input string line;
    input integer line_number;
    string token [0:9];
    integer count;
    integer k;
    integer repeats;
    integer quiet_slots;
    integer value;
    reg [119:0] first;
    reg [119:0] second;
    reg hold;
    reg wait_for_ready;
    reg known;
    reg blank;
    integer start;
    string item;
    begin
      // split on blanks, up to a comment
      count = 0;
      start = -1;
      for (k = 0; k <= line.len(); k = k + 1) begin
        blank = (k == line.len()) || line[k] == 8'd32 || line[k] == 8'd9 || line[k] == 8'd10 || line[k] == 8'd13;
        if (k < line.len() && line[k] == "#" && start < 0)
          k = line.len();
        else if (!blank && start < 0)
          start = k;
        else if (blank && start >= 0) begin
          if (count < 10)
            token[count] = line.substr(start, k - 1);
          else
            fail("case line has more than ten requests");
          count = count + 1;
          start = -1;
        end
      end
      idle;
      repeats = 1;
      quiet_slots = 0;
      hold = 1'b0;
      wait_for_ready = 1'b0;
      for (k = 0; k < count; k = k + 1) begin
        known = 1'b1;
        item = token[k];
        if (item == "h")
          hold = 1'b1;
        else if (item == "y")
          wait_for_ready = 1'b1;
        else if ($sscanf(item, "r0=%h", first) == 1)
          stage_read(0, first[11:0]);
        else if ($sscanf(item, "r1=%h", first) == 1)
          stage_read(1, first[11:0]);
        else if ($sscanf(item, "c0=%h", first) == 1)
          stage_register_read(first[11:0]);
        else if ($sscanf(item, "w0=%h:%h", first, second) == 2)
          stage_write(0, first[11:0], second);
        else if ($sscanf(item, "w1=%h:%h", first, second) == 2)
          stage_write(1, first[11:0], second);
        else if ($sscanf(item, "k0=%h:%h", first, second) == 2)
          stage_register_write(first[11:0], second[31:0]);
        else if ($sscanf(item, "x=%d", value) == 1)
          repeats = value;
        else if ($sscanf(item, "q=%d", value) == 1)
          quiet_slots = value;
        else if ($sscanf(item, "b=%d", value) == 1)
          schedule_bank_reset(14, value, 0);
        else if ($sscanf(item, "m=%d", value) == 1)
          schedule_bank_reset(14, value, 1);
        else if ($sscanf(item, "s=%d", value) == 1)
          schedule_slot_reset(14, value, 0);
        else
          known = 1'b0;
        if (!known) begin
          $display("  line %0d: %0s", line_number, line);
          fail("case line not understood");
        end
      end
      if (count > 0) begin
        for (k = 0; k < repeats; k = k + 1) begin
          run_slot;
          retire_writes;
        end
        if (hold)
          run_until_accepted(64);
        idle;
        if (wait_for_ready)
          wait_ready(INIT_SLOTS + 64);
        run_slots(quiet_slots);
      end
    end
  endtask

  // main

  initial begin : main
    integer k;
    integer p;
    errors = 0;
    slot = 0;
    engine_on = 1'b1;
    seed_arg = 1;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name))
      $display("bench: test %0s", test_name);
    if ($value$plusargs("seed=%d", seed_arg))
      $display("bench: seed %0d", seed_arg);
    prng = 64'h9e37_79b9_7f4a_7c15 ^ seed_arg;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 12'd0;
    rd0_valid = 1'b0;
    rd0_index = 12'd0;
    rd0_cfg = 1'b0;
    rd1_valid = 1'b0;
    rd1_index = 12'd0;
    wr0_valid = 1'b0;
    wr0_index = 12'd0;
    wr0_data = 120'd0;
    wr0_cfg = 1'b0;
    wr1_valid = 1'b0;
    wr1_index = 12'd0;
    wr1_data = 120'd0;
    for (p = 0; p < 2; p = p + 1) begin
      req_rd_valid[p] = 1'b0;
      req_rd_index[p] = 12'd0;
      req_wr_valid[p] = 1'b0;
      req_wr_index[p] = 12'd0;
      req_wr_data[p] = 120'd0;
      cur_rd_valid[p] = 1'b0;
      cur_rd_index[p] = 12'd0;
      cur_wr_valid[p] = 1'b0;
      cur_wr_index[p] = 12'd0;
      cur_wr_data[p] = 120'd0;
      obs_ready[p] = 1'b0;
      obs_rvalid[p] = 1'b0;
      obs_rdata[p] = 120'd0;
      obs_rerr[p] = 1'b0;
      accepted[p] = 1'b0;
      for (k = 0; k < RING; k = k + 1) begin
        ret_valid[k][p] = 1'b0;
        ret_register[k][p] = 1'b0;
        ret_from[k][p] = FAR;
      end
    end
    req_rd_cfg = 1'b0;
    req_wr_cfg = 1'b0;
    cur_rd_cfg = 1'b0;
    cur_wr_cfg = 1'b0;
    for (k = 0; k < LOG; k = k + 1) begin
      free_after[k] = DEPTH;
      accepted_writes[k] = 0;
      corr_total[k] = 0;
      uerr_total[k] = 0;
    end
    age_next = 0;
    occupancy_max = 0;
    init_count = 0;
    measure_from = FAR;
    measure_to = FAR;
    measure_reads = 0;
    latency_from = -FAR;
    latency_head[0] = 0;
    latency_head[1] = 0;
    latency_tail[0] = 0;
    latency_tail[1] = 0;
    latency_min = -FAR;
    latency_max = FAR;
    latency_served = 0;
    measure_writes = 0;
    measure_start_ns = 0.0;
    measure_end_ns = 0.0;
    stat_reads = 0;
    stat_register_reads = 0;
    stat_writes = 0;
    stat_forwarded = 0;
    stat_parked = 0;
    stat_drained = 0;
    stat_coalesced = 0;
    stat_refused = 0;
    stat_corrected = 0;
    stat_uncorrectable = 0;
    stat_ready_low = 0;
    stat_lost = 0;
    list_count = 0;
    pool_count = 0;

    // power-up: both resets low for the first ten clk_bank edges
    set_bank_reset(0, 10);
    set_slot_reset(0, 10);
    model_slot_reset;

    if (test_name == "workload")
      test_workload;
    else if (test_name == "hotbank")
      test_hotbank;
    else if (test_name == "collide")
      test_collide;
    else if (test_name == "forward")
      test_forward;
    else if (test_name == "init")
      test_init;
    else if (test_name == "ecc")
      test_ecc;
    else if (test_name == "bank_reset") begin
      test_bank_reset;
      test_walk_end;
    end
    else if (test_name == "slot_reset")
      test_slot_reset;
    else if (test_name == "walk_end")
      test_walk_end;
    else if (test_name == "config")
      test_config;
    else if (test_name == "overwrite")
      test_overwrite;
    else if (test_name == "cases")
      test_cases;
    else if (test_name == "random")
      test_random;
    else
      fail("unknown test name");
    finish_run;
  end

endmodule
