Stash slew round
================

The stash's sign-off at 1d5dd58 failed on two checks only (runs/2026-12-22-stash-round2):
electrical, with 54 pins over the 320 ps slew limit at SS, and clocks, with 7 register clock
pins over 60 ps at TT. This record covers the slew round that mends both on the routed
database (flow/mpt_stash/slew_round.tcl, commit 3f914e4), run after the repair on extracted
parasitics and the renaming, on eight threads.

Causes
------

The sign-off database and its SS parasitics (build/signoff/mpt_stash/parasitics/SS.spef)
were read in OpenROAD, and each net behind a failing pin was listed with its driver, loads
and their places::

    net12824  wire12826 BUFx6f at (21.2, 113.3)  25 loads at x 22-29, y 60-68   522.2 ps
    net12823  wire12825 BUFx4f at (22.4, 122.4)  15 loads at x 25-31, y 57-68   440.3 ps
    net12842  wire12844 BUFx2  at (17.2, 131.1)   2 loads at y 68-70            353.8 ps
    net12849  wire12851 BUFx4f at (21.3, 119.7)   8 loads at y 30-44            348.5 ps
    net6530   place6530 BUFx6f at (24.2, 144.0)  24 loads over 44 x 40 um      329.8 ps

The first four are long-wire buffers that the repair on extracted parasitics after the
second ECO round inserted on estimates, next to their driver and 50 to 80 um from every
load, so that detailed routing made the whole distance one net with all its loads at the
far end (net12824: 36.7 fF of wire). The seven clock pins lie on four gated clock nets of
the read delay lines, 40 to 66 um from the net's last buffer: the second round had put one
buffer at the centre of the far half of each net's sinks, which for sinks 50 um apart is
far from each of them (clk_split_1112722 at y 163.8 drives word[44] at y 112.7).

The round
---------

Each net whose worst load slews above 280 ps (data) or whose worst register clock pin slews
above 54 ps at SS (8% above TT on the worst pin at 1d5dd58, and a margin for rerouting)
gets a buffer at the centre of each cluster of far loads (loads more than 12 um from the
driver, clustered within 12 um of the farthest one), so that the long wire ends on one input
pin. Every placed cell is locked; only new cells move, and only the nets that they split
are routed again. Each pass reads parasitics extracted from the last pass's routing; a pass
that finds a hold miss repairs it first on those parasitics, and a pass with nothing to mend
passes its database on unchanged. The make recipe runs three passes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Found
     - Added
     - Rerouted nets
     - Own extraction after it
   * - 1
     - 13 data nets, 8 clock nets
     - 51 buffers (8 of them clock)
     - 72
     - setup +9.9 ps, hold -1.4 ps at FF on 3 registers behind new clock buffers; worst data slew 278.7 ps; one clock pin at 67.1 ps at SS on a rerouted net
   * - 2
     - the 3 hold misses, 2 clock nets
     - 2 clock buffers, 4 hold buffers in front of registers behind them, 5 hold buffers from repair_timing
     - 22
     - setup +9.9 ps, hold +5.0 ps, nothing over either limit
   * - 3
     - nothing
     - none
     - 0
     - unchanged

Pass 1 was run with the round's first text, before the pass structure and the hold branch
were added; on its input database hold was +5.0 ps at FF, so the hold branch does not fire
there, and its slew edits read no port budget, so the committed script gives the same pass.

A first check of pass 1 read -44.5 ps of setup on input paths and -9.4 ps of hold on output
paths. Both came from the order of reading: the port budgets name the register clock pin
nearest the mean arrival (at_mean_arrival, from the sign-off command's SDC procedures), and with the constraints
read before the parasitics the chosen pin (u_delay_rd0.g_stage[2].word[81], behind a new
clock buffer) lay 75 ps after the mean once the wires were read. Sign-off reads the
parasitics first. The round now reads the constraints after the parasitics, and the same
database then read setup +9.9 ps.

The flow's own stages eco.tcl, eco_round.tcl and finish.tcl still read the constraints
before the parasitics. Their port-path figures are therefore taken against a pin chosen on
unloaded wires: the final report of this build reads setup -18.6 ps at SS on two paths from
cfg_bank_reset, measured against u_delay_rd0.data_out[74], a register behind a new clock
buffer, where the round's own reading gives +9.9 ps. This is a weakness of the flow's
reports and of the repairs in those stages, and is listed; sign-off's figures below are
the ones that count.

Result
------

Flow final report (reports/final.txt): 46,259 cells, 11,094 buffers; register insertion at
SS min 319.7, mean 351.7, max 439.0 ps.

Sign-off of this database (build/signoff/mpt_stash, commit 3f914e4, signoff run -j 6,
recorded in runs/signoff.csv): SIGNOFF PASS, 26 checks passed::

    PASS  electrical   13 of 13; worst slew u_delay_rd1.g_stage[2].u_gate.u_cell/SE 278.7 ps at SS (at most 320)
    PASS  clocks       10 of 10; clock slew 47.78 ps at TT (at most 60), 0 of 7315 pins over;
                       port skew 61.2 ps at SS (at most 83.3), mean arrival 551.7 ps
    PASS  slack        30 of 30; setup +9.41 ps at SS (cfg_bank_reset to u_loop.g_entry[2] clock gate),
                       hold +5.05 ps at FF (u_delay_rd0.g_stage[0].word[43] to g_stage[1].word[43])
    PASS  ir           VDD 0.284%, VSS 0.315% (at most 0.8)
    PASS  mutants      27 of 30 (90%), control 17 of 20 (85%)
    PASS  gatesim      24 of 24; bench 15 of 15; lvs, drc, equiv, routing, parasitics, power (8.96 mW)

Placed cells 46,259, utilization 49.85%, cell area 6,776 um2.

The top on this stash
---------------------

The top was built again on the stash's views of commit 3f914e4 (make final-top, eight
threads; flow report: setup +105.7 ps on clk_bank and +205.7 ps on clk_slot at SS, hold
+6.4 ps at FF, 4,821 cells, utilization 51.77%). Its sign-off (build/signoff/mpt_top,
signoff run -j 8 at commit 27cb0d3, recorded in runs/signoff.csv) gave SIGNOFF PASS with 29
checks passed::

    PASS  slack        setup +105.7 ps at SS (scan_in[10] to u_slice3/scan_in[0]),
                       hold +6.4 ps at FF (u_ports.port_wr0_index[7] to u_ports.reset_hold_q/SI)
    PASS  clocks       port skew 2.3 ps on clk_bank (at most 41.65), 20.9 ps on clk_slot (at most 83.3);
                       clock slew 24.0 ps at TT
    PASS  ir           VDD 0.945%, VSS 0.892% (at most 1.7), at u_slice2
    PASS  levels       mpt_stash and mpt_slice reports say PASS
    PASS  drc, lvs, equiv, routing, parasitics, electrical (worst 205 ps at TT), power (173.7 mW),
          mutants 29 of 30 and 19 of 20, gatesim 24 of 24, bench 15 of 15

The top's clock report gives both clocks within 21.5 ps at SS and 15.3 ps at FF at the nine
partition clock pins (final_clocks_ss.txt, final_clocks_ff.txt).

On these databases (commit 27cb0d3): make flat-timing passes at SS and FF (worst hold +0.7 ps
at FF from u_stash/u_merge_rd1.rdata[49] to the top's u_return.rd1_rdata[49], +3.2 ps at SS;
setup +29.7 ps on clk_bank and +58.7 ps on clk_slot at SS; the 1,149 drivers that it lists
as unannotated, build/flat/SS/annotation.txt, were read: 1,143 are outputs of the clock
tree's dummy loads (clkload*/Y) and 6 are tie cells' L outputs, one in each level copy), make measure passes 25 of 25 (stash SLVT 11.75%, top 5.56%, channels
11.688 to 11.952 um), make scan-shift passes every chain of every level, and make xcheck
passes.
