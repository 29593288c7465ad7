Top clocks: port registers at the mean arrival, both clocks at the partition pins
==================================================================================

Sign-off of the top at commit 38e49d3 failed the port skew of clk_bank at every corner::

    port_skew/func/SS/clk_bank  fail  0.1981 ns (at most 0.04165), div_q$_DFF_P_/CLK at 0.03822, mean 0.2363; 3 of 3 port registers over

The divider loaded slot_phase from the pin, so sign-off took it for a port register. It
hangs on the clk_bank root, 198 ps ahead of the other four clk_bank registers of the top
(phase_a_q, phase_b_q, rst_bank_q and rst_bank_mid_q, all at 285.7 to 286.1 ps), and it
counts in the mean, which it pulled down to 236.3 ps. So rst_bank_q and phase_a_q missed
by 49.7 ps as well.

Cause and fix
-------------

The divider now loads the inverse of phase_a_q, the ordinary port register of slot_phase,
and the clock mux takes its inverted output (design review R18). It is no longer a port
register, and clk_slot keeps its edges because slot_phase toggles at every edge. A true copy
of phase_a_q was tried first: synthesis merged it with phase_b_q, which has the same input
(879 flops instead of 880), and the slices' slot_phase would then have come from the clock
root. The bench passed 15 of 15 runs with a read latency of 9 slots (signoff run --only
lock,design,bench, build/so-top-bench), and make xcheck passed.

The divider still counts in sign-off's mean, so the port registers (found by query as the
clk_bank registers that an input port reaches without a register between, here phase_a_q
and rst_bank_q) get a branch of their own on the clk_bank root, delayed to the mean of all
five registers with themselves on it. The other two stay where they meet the slices'
registers (the pin mean plus the slices' insertion). In the tree stage's one-corner
sessions:

=========================  ==========  ==========
Register                   SS (ps)     FF (ps)
=========================  ==========  ==========
div_q                      42.0        27.6
phase_a_q, rst_bank_q      346.1       204.5
phase_b_q, rst_bank_mid_q  507.3       299.9
mean of the five           349.9       207.4
port registers off         3.7         2.8
=========================  ==========  ==========

Hold repair added buffers on the paths from the port registers into the later two (eight
between phase_a_q and phase_b_q).

Both clocks at the partition pins
---------------------------------

The tree balances the nine partition clock pins on estimated wires (9.8 ps at SS, 13.3 ps at
FF after the tree). Extracted after routing they spread to 29.1 and 30.3 ps, and the ECO
stage resizes the branch drivers. The first ECO run narrowed the window to 24.6 and 25.0 ps,
but left u_slice2's clk_bank pin 25.0 ps after its clk_slot pin at FF, and make flat-timing
then missed hold inside that slice::

    u_slice2/u_lane1.data_q[47]$_SDFF_PP0_ (clk_slot) -> u_slice2/g_bank[2].u_bank.write_data[47]$_DFF_P_/D (clk_bank)
    -0.1   slack (VIOLATED)

The slice's own paths from clk_slot to clk_bank have less hold margin than the 30 ps window
of design review R12 allows between its two pins. The wire of u_slice2's clk_bank branch
extracted at 3.77 kohm and 17.3 fF against 2.33 kohm and 12.3 fF for the same branch to
u_slice0. The ECO stage now counts the largest difference between one partition's two pins
twice against the window, holds the window under 27 ps, and may add delay stages in front of
the earlier clock's driver (none was kept in this run):

=====================================  ===============  ===============
After the ECO stage, extracted         first ECO run    ECO with pairs
=====================================  ===============  ===============
window over nine pins, SS              24.6 ps          25.5 ps
window over nine pins, FF              25.0 ps          25.5 ps
u_slice2 clk_bank after clk_slot, SS   19.4 ps          9.5 ps
u_slice2 clk_bank after clk_slot, FF   25.0 ps          20.1 ps
flat hold at FF, clk_bank              -0.1 ps          +4.8 ps
=====================================  ===============  ===============

The sizes were chosen for 15.4 ps at FF on the extracted wires, but the ECO stage routes the
nets of resized drivers again, and u_slice2's pair came out at 20.1 ps. Both runs were made
in a scratch folder from the same routed database (build/probe/ecotest) before the flow's
own ECO stage ran again.

Not done: the partitions' views assume 200 ps of source latency for both clocks, while the
pins see 207 to 233 ps at SS and 132 to 157 ps at FF; their port budgets count from their own
mean register arrival, so a common shift leaves them unchanged.
