`timescale 1ns/1ps

// Each lane's data clock gate in the stash's slice buses must open only in a slot in which the
// lane loads a write (its new write, a drain or a walker write). The names relied on are
// u_bus0 to u_bus3 with lane0_gate, lane1_gate, lane0_load and lane1_load in stash_bus.
module stash_lane_checks (
  input wire       clk_slot,
  input wire [7:0] gates,
  input wire [7:0] loads
);

  integer opened;
  integer unused;

  initial begin
    opened = 0;
    unused = 0;
  end

  always @(posedge clk_slot) begin
    if (mpt_tb.engine_on && mpt_tb.slot >= 2) begin
      opened = opened + $countones(gates);
      unused = unused + $countones(gates & ~loads);
      if ((gates & ~loads) != 8'd0) begin
        if (unused <= 8)
          $display("  slot %0d: lane gates %b, lane loads %b", mpt_tb.slot - 1, gates, loads);
        mpt_tb.fail("a lane's data clock gate opened for no write that the lane takes");
      end
    end
  end

  final
    $display("lane checks: %0d gate openings, %0d without a write on the lane", opened, unused);

endmodule

bind mpt_stash stash_lane_checks u_lane_checks (
  .clk_slot (clk_slot),
  .gates    ({u_bus3.lane1_gate, u_bus3.lane0_gate, u_bus2.lane1_gate, u_bus2.lane0_gate, u_bus1.lane1_gate, u_bus1.lane0_gate, u_bus0.lane1_gate, u_bus0.lane0_gate}),
  .loads    ({u_bus3.lane1_load, u_bus3.lane0_load, u_bus2.lane1_load, u_bus2.lane0_load, u_bus1.lane1_load, u_bus1.lane0_load, u_bus0.lane1_load, u_bus0.lane0_load})
);
