module stash_loop #(
  parameter DEPTH = 16
) (
  input  wire                 clk_slot,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 walker_busy,
  input  wire                 bank_reset,
  input  wire                 clear,

  input  wire                 rd0_valid,
  input  wire [3:0]           rd0_bank,
  input  wire                 rd1_valid,
  input  wire [3:0]           rd1_bank,
  input  wire                 wr0_valid,
  input  wire [11:0]          wr0_index,
  input  wire [3:0]           wr0_bank,
  input  wire [119:0]         wr0_data,
  input  wire [15:0]          wr0_inject,
  input  wire                 wr1_valid,
  input  wire [11:0]          wr1_index,
  input  wire [3:0]           wr1_bank,
  input  wire [119:0]         wr1_data,
  input  wire                 wr0_room,
  input  wire                 wr1_room,
  input  wire                 wr1_after_read,
  input  wire                 same_bank,

  input  wire                 next_wr0_valid,
  input  wire                 next_wr1_valid,
  input  wire                 next_rd0_valid,
  input  wire [3:0]           next_rd0_bank,
  input  wire                 next_rd1_valid,
  input  wire [3:0]           next_rd1_bank,
  input  wire [11:0]          next_wr0_index,
  input  wire [3:0]           next_wr0_bank,
  input  wire [11:0]          next_wr1_index,
  input  wire [3:0]           next_wr1_bank,

  output reg  [DEPTH-1:0]     entry_valid,
  output wire [12*DEPTH-1:0]  entry_index,
  output wire [120*DEPTH-1:0] entry_data,

  output wire                 rd0_claim,
  output wire                 rd1_claim,
  output wire                 wr0_issue,
  output wire                 wr1_issue,
  output wire                 wr1_b,
  output wire                 drain_valid,
  output wire [3:0]           drain_bank,
  output wire [7:0]           drain_row,
  output wire                 drain_b,
  output wire [119:0]         drain_data,
  output wire [15:0]          drain_inject,
  output wire [3:0]           drain_candidate,

  output reg  [4:0]           free_count
);

  localparam [4:0] ALL_FREE = DEPTH[4:0];

  wire                 allow;
  wire                 wr0_fits;
  wire                 wr1_fits;
  wire                 stacked;
  reg                  coalesce0;
  reg                  coalesce1;
  wire                 wr0_park;
  wire                 wr1_park;

  wire [DEPTH-1:0]     valid_next;
  wire [DEPTH-1:0]     hit_wr0_next;
  wire [DEPTH-1:0]     hit_wr1_next;
  wire [DEPTH-1:0]     read_one;
  wire [DEPTH-1:0]     with_wr0;
  wire [DEPTH-1:0]     with_wr1;
  wire [6:0]           wr0_view;
  wire [6:0]           wr1_view;
  wire [DEPTH-1:0]     hit_wr0;
  wire [DEPTH-1:0]     hit_wr1;
  wire [DEPTH-1:0]     bank_used;
  wire [4*DEPTH-1:0]   candidate_by_outcome;
  wire [4*DEPTH-1:0]   oldest_by_outcome;
  wire [DEPTH-1:0]     candidate;
  wire [DEPTH*DEPTH-1:0] older_than;
  wire [DEPTH-1:0]     pick;
  wire [DEPTH-1:0]     drain;
  wire [DEPTH-1:0]     lowest_free;
  wire [DEPTH-1:0]     highest_free;
  wire                 one_free;
  wire                 two_free;
  wire [DEPTH-1:0]     alloc_wr0;
  wire [DEPTH-1:0]     alloc_wr1;
  wire [DEPTH-1:0]     alloc;
  wire [DEPTH-1:0]     load;
  wire [DEPTH-1:0]     take_wr1;

  wire [4*DEPTH-1:0]   entry_bank;
  wire [16*DEPTH-1:0]  entry_inject;
  wire [148*DEPTH-1:0] drain_words;
  wire [147:0]         drain_word;

  // nothing reaches a bank while the walker runs or the banks are in reset
  assign allow = ~walker_busy & ~bank_reset;

  // Reads claim first, rd0 on access A. The bank reset image arrives late from the top, so
  // the whole choice is made as if allow were high, and allow gates only the claims, issues
  // and the drain where they leave the loop. With allow low nothing issues or drains, so a
  // write that would have issued parks, and the choice made behind allow is never used.
  assign rd0_claim = rd0_valid & allow;
  assign rd1_claim = rd1_valid & allow;

  // The valid bits, write hits, drain candidates and the coalesce flags of each slot are
  // registered at the edge before it, from each entry's view of the requests that load then.
  // A free entry takes the view of the write that parks in it, which its own index and bank
  // registers do not hold until that edge. The loop then starts from registers, and no request
  // register fans out to the entries inside it.
  // the clear wins over this slot's parks, whose words the walker overwrites
  assign valid_next = {DEPTH{rst_n & ~clear}} & ((entry_valid & ~drain) | alloc);

  stash_view u_view_wr0 (
    .index      (wr0_index),
    .bank       (wr0_bank),
    .rd0_valid  (next_rd0_valid),
    .rd0_bank   (next_rd0_bank),
    .rd1_valid  (next_rd1_valid),
    .rd1_bank   (next_rd1_bank),
    .wr0_index  (next_wr0_index),
    .wr0_bank   (next_wr0_bank),
    .wr1_index  (next_wr1_index),
    .wr1_bank   (next_wr1_bank),
    .match_wr0  (wr0_view[0]),
    .match_wr1  (wr0_view[1]),
    .read_one   (wr0_view[2]),
    .read_two   (wr0_view[3]),
    .with_wr0   (wr0_view[4]),
    .with_wr1   (wr0_view[5]),
    .slice_both (wr0_view[6])
  );

  stash_view u_view_wr1 (
    .index      (wr1_index),
    .bank       (wr1_bank),
    .rd0_valid  (next_rd0_valid),
    .rd0_bank   (next_rd0_bank),
    .rd1_valid  (next_rd1_valid),
    .rd1_bank   (next_rd1_bank),
    .wr0_index  (next_wr0_index),
    .wr0_bank   (next_wr0_bank),
    .wr1_index  (next_wr1_index),
    .wr1_bank   (next_wr1_bank),
    .match_wr0  (wr1_view[0]),
    .match_wr1  (wr1_view[1]),
    .read_one   (wr1_view[2]),
    .read_two   (wr1_view[3]),
    .with_wr0   (wr1_view[4]),
    .with_wr1   (wr1_view[5]),
    .slice_both (wr1_view[6])
  );

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_view
      wire [6:0] own;
      wire [6:0] view;
      wire       base;
      reg  [1:0] hit;
      reg  [2:0] bank_view;
      reg  [3:0] eligible;

      stash_view u_view (
        .index      (entry_index[12*e+11:12*e]),
        .bank       (entry_bank[4*e+3:4*e]),
        .rd0_valid  (next_rd0_valid),
        .rd0_bank   (next_rd0_bank),
        .rd1_valid  (next_rd1_valid),
        .rd1_bank   (next_rd1_bank),
        .wr0_index  (next_wr0_index),
        .wr0_bank   (next_wr0_bank),
        .wr1_index  (next_wr1_index),
        .wr1_bank   (next_wr1_bank),
        .match_wr0  (own[0]),
        .match_wr1  (own[1]),
        .read_one   (own[2]),
        .read_two   (own[3]),
        .with_wr0   (own[4]),
        .with_wr1   (own[5]),
        .slice_both (own[6])
      );

      assign view = entry_valid[e] ? own : take_wr1[e] ? wr1_view : wr0_view;

      assign hit_wr0_next[e] = valid_next[e] & view[0] & next_wr0_valid;
      assign hit_wr1_next[e] = valid_next[e] & view[1] & next_wr1_valid;
      assign base = valid_next[e] & ~hit_wr0_next[e] & ~hit_wr1_next[e] & ~view[3];

      // Drain candidates for each outcome of the two write issues, 0 none, 1 wr0 only, 2 wr1
      // only, 3 both: the drain needs a free access of its bank and, after both writes, a free
      // lane of its slice.
      always @(posedge clk_slot) begin
        hit <= {hit_wr1_next[e], hit_wr0_next[e]};
        bank_view <= {view[5], view[4], view[2]};
        eligible[0] <= base;
        eligible[1] <= base & ~(view[2] & view[4]);
        eligible[2] <= base & ~(view[2] & view[5]);
        eligible[3] <= base & ~((view[2] | view[4]) & view[5]) & ~(view[2] & view[4]) & ~view[6];
      end

      assign hit_wr0[e] = hit[0];
      assign hit_wr1[e] = hit[1];
      assign read_one[e] = bank_view[0];
      assign with_wr0[e] = bank_view[1];
      assign with_wr1[e] = bank_view[2];
      assign candidate_by_outcome[e] = eligible[0];
      assign candidate_by_outcome[DEPTH+e] = eligible[1];
      assign candidate_by_outcome[2*DEPTH+e] = eligible[2];
      assign candidate_by_outcome[3*DEPTH+e] = eligible[3];
    end
  endgenerate

  always @(posedge clk_slot) begin
    coalesce0 <= |hit_wr0_next;
    coalesce1 <= |hit_wr1_next;
  end

  // direct writes, wr0 then wr1; with two lanes per slice a new write always finds a lane
  assign wr0_fits = wr0_valid & ~coalesce0 & wr0_room;
  assign wr0_issue = wr0_fits & allow;
  assign wr0_park = wr0_valid & ~coalesce0 & ~wr0_issue;

  assign stacked = wr0_fits & same_bank;
  assign wr1_fits = wr1_valid & ~coalesce1 & (stacked ? ~wr1_after_read : wr1_room);
  assign wr1_issue = wr1_fits & allow;
  assign wr1_b = stacked | wr1_after_read;
  assign wr1_park = wr1_valid & ~coalesce1 & ~wr1_issue;

  // The candidates of all four outcomes are aged, and the issues select among them at the end,
  // so the issue chain runs beside the age pick instead of ahead of it.
  assign bank_used = read_one | (with_wr0 & {DEPTH{wr0_fits}}) | (with_wr1 & {DEPTH{wr1_fits}});

  stash_age #(
    .DEPTH (DEPTH)
  ) u_age (
    .clk_slot   (clk_slot),
    .alloc      (alloc),
    .older_than (older_than)
  );

  genvar o;
  generate
    for (o = 0; o < 4; o = o + 1) begin : g_outcome
      stash_oldest #(
        .DEPTH (DEPTH)
      ) u_oldest (
        .older_than (older_than),
        .candidate  (candidate_by_outcome[DEPTH*o+DEPTH-1:DEPTH*o]),
        .oldest     (oldest_by_outcome[DEPTH*o+DEPTH-1:DEPTH*o])
      );
    end
  endgenerate

  assign candidate = wr1_fits ? (wr0_fits ? candidate_by_outcome[4*DEPTH-1:3*DEPTH] : candidate_by_outcome[3*DEPTH-1:2*DEPTH])
                              : (wr0_fits ? candidate_by_outcome[2*DEPTH-1:DEPTH] : candidate_by_outcome[DEPTH-1:0]);
  assign pick = wr1_fits ? (wr0_fits ? oldest_by_outcome[4*DEPTH-1:3*DEPTH] : oldest_by_outcome[3*DEPTH-1:2*DEPTH])
                         : (wr0_fits ? oldest_by_outcome[2*DEPTH-1:DEPTH] : oldest_by_outcome[DEPTH-1:0]);

  assign drain_valid = allow & (|candidate);
  assign drain = pick & {DEPTH{allow}};

  // per slice, ahead of the pick, for the lane clock gates
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      localparam [1:0] SLICE = k;

      wire [DEPTH-1:0] in_slice;

      for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
        assign in_slice[e] = entry_bank[4*e+3:4*e+2] == SLICE;
      end

      assign drain_candidate[k] = allow & (|(candidate & in_slice));
    end
  endgenerate

  assign drain_b = |(pick & bank_used);

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_drain_word
      assign drain_words[148*e+147:148*e] = {entry_inject[16*e+15:16*e], entry_bank[4*e+3:4*e], entry_index[12*e+11:12*e+4], entry_data[120*e+119:120*e]};
    end
  endgenerate

  stash_select #(
    .DEPTH (DEPTH),
    .WIDTH (148)
  ) u_drain_select (
    .select (pick),
    .words  (drain_words),
    .word   (drain_word)
  );

  assign drain_inject = drain_word[147:132];
  assign drain_bank = drain_word[131:128];
  assign drain_row = drain_word[127:120];
  assign drain_data = drain_word[119:0];

  // Parks take entries free before this update, wr0 the lowest and wr1 the highest. A free
  // entry then needs the park decision for its data select only when it is the last one free.
  stash_free #(
    .DEPTH (DEPTH)
  ) u_free (
    .valid    (entry_valid),
    .lowest   (lowest_free),
    .highest  (highest_free),
    .one_free (one_free),
    .two_free (two_free)
  );

  assign alloc_wr0 = lowest_free & {DEPTH{wr0_park}};
  assign alloc_wr1 = highest_free & {DEPTH{wr1_park}};
  assign alloc = alloc_wr0 | alloc_wr1;
  assign take_wr1 = (entry_valid & hit_wr1) | (~entry_valid & highest_free & ~(lowest_free & {DEPTH{wr0_park}}));
  assign load = alloc | hit_wr0 | hit_wr1;

  // entries
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      stash_entry u_entry (
        .clk_slot   (clk_slot),
        .scan_en    (scan_en),
        .load       (load[e]),
        .take_wr1   (take_wr1[e]),
        .wr0_index  (wr0_index),
        .wr0_bank   (wr0_bank),
        .wr0_data   (wr0_data),
        .wr0_inject (wr0_inject),
        .wr1_index  (wr1_index),
        .wr1_bank   (wr1_bank),
        .wr1_data   (wr1_data),
        .index      (entry_index[12*e+11:12*e]),
        .bank       (entry_bank[4*e+3:4*e]),
        .data       (entry_data[120*e+119:120*e]),
        .inject     (entry_inject[16*e+15:16*e])
      );
    end
  endgenerate

  // valid bits and free count
  always @(posedge clk_slot) begin
    entry_valid <= valid_next;
    if (!rst_n || clear) begin
      free_count <= ALL_FREE;
    end else begin
      free_count <= free_count + {4'd0, drain_valid} - {4'd0, wr0_park} - {4'd0, wr1_park};
    end
  end

  // a write admitted by ready always finds an entry
  // The check starts after the first reset, because registers may power up in any state,
  // the registered reset among them. The flag serves the check alone and is not synthesised.
  reg checking;
  initial checking = 1'b0;

  always @(posedge clk_slot) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk_slot) begin
    if (checking && rst_n) begin
      assert (one_free || !(wr0_park || wr1_park));
      assert (two_free || !(wr0_park && wr1_park));
    end
  end

endmodule
