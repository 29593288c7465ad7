Stash loop at 24 entries
========================

STASH_DEPTH became 24 by default (061274a), the largest depth allowed, because the whole
block stays below its required size even there. Each run below is ``make place-stash`` on
eight threads, judged at build/mpt_stash/5_place.odb with the figures of
build/mpt_stash/reports/place.txt (SS, ideal clocks, OCV derates, 50 ps uncertainty). Worst
paths were read with report_checks on the placed database with the functional SDC.

The first baseline was placed on the earlier outline, 139.944 um high. The floorplan stage
sizes the width from the netlist, and at 24 entries that gave a die of 106.272 um by 139.944
um, about 1:1.3. The outline then changed to span the partition row (bc1898d), 191.784 um
high, which gives a die of 78.624 um by 191.784 um (core 74.304 um by 189.000 um), about
1:2.4. Both other runs are on that outline.

Baseline
--------

On both outlines the loop's register-to-register paths kept more than 180 ps, and every one
of the worst paths started at the input cfg_bank_reset, the slot-domain image of the bank
reset, which the top drives from a register and which the stash's constraints allow 500 ps
into the slot. It fed allow, which the loop applied to every drain candidate and to both
write issues. The issues select one of the four drain picks, and the pick selects the
148-bit drain word for the slice lanes. On the tall outline (lines from worst20.txt)::

    Startpoint: cfg_bank_reset (input port clocked by clk_slot)
    Endpoint: u_bus0.lane_data1[14]$_DFF_P_
        500.0  700.0 v input external delay
     9   99.9  799.9 v cfg_bank_reset (in)
    15   52.8 1098.9 v place5951/Y (BUFx5_ASAP7_75t_L)
    10   72.4 1453.1 ^ place4534/Y (BUFx6f_ASAP7_75t_SL)
     1   34.3 1794.9 v place3603/Y (BUFx6f_ASAP7_75t_L)
                -8.1   slack (VIOLATED)

Late allow
----------

The loop now makes its whole choice as if allow were high, and allow gates only what leaves
the loop: the read claims, the write issues and with them the parks, the drain one-hot, the
drain's valid bit and the per-slice drain candidates of the lane clock gates. With allow
low nothing issues or drains, as before. With allow high every output equals the old one,
so the change is not visible at the ports and the loop's schedule is unchanged. The spec's
loop schedule gives the new order.

The inputs now keep +114.2 ps. The worst ends are a chain end and a status output, which
are placement matters and not part of the loop, and the loop itself comes next::

    Startpoint: u_loop.g_entry[5].u_entry.data[0]$_DFF_P_
    Endpoint: scan_out[0] (output port clocked by clk_slot)
                13.5   slack (MET)
    Startpoint: u_walker.busy$_SDFF_PP1_
    Endpoint: port_init_busy (output port clocked by clk_slot)
                17.9   slack (MET)
    Startpoint: u_request.req_rd1_bank[1]$_DFF_P_
    Endpoint: u_bus3.lane_data1[13]$_DFF_P_
     9  117.0  479.4 v place7061/Y (BUFx2_ASAP7_75t_L)
    16  116.0 1005.5 ^ _54719_/Y (NAND2x2_ASAP7_75t_SL)
    12   89.1 1444.9 ^ place3730/Y (BUFx5_ASAP7_75t_L)
         11.9 1753.5 v u_bus3.lane_data1[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                35.2   slack (MET)

The loop's margin fell from +182.6 ps to +35.2 ps although its logic is the same. After
detailed placement the baseline had 981 violating ends, all behind cfg_bank_reset, and
their repair sized up the tail that they share with the loop (pick, drain select and lane
multiplexers). With the late allow no end violated, so repair_timing changed nothing
(5_place.log), and the loop was left as placed. Its path spends about 290 ps reaching the
24 per-entry bank compares from one request register and about 550 ps from the pick to
the lane register through the drain select.

Figures
-------

=================================  ==============  ==============  ==============  ================
Figure                             baseline,       baseline,       late allow,     target
                                   139.9 um high   191.8 um high   191.8 um high
=================================  ==============  ==============  ==============  ================
clk_slot WNS                       +16.7 ps        -8.1 ps         +13.5 ps        -83 ps or better
TNS                                0               -11.7 ps        0               \-
failing ends                       0               2               0               \-
worst loop path, register to       +200.0 ps       +182.6 ps       +35.2 ps        \-
register
hold WNS (SS, ideal clocks)        -7.8 ps         -9.0 ps         -8.6 ps         repaired after
                                                                                   the tree
cells synthesized                  38,532          38,532          39,228          \-
cells placed                       39,251          39,263          39,203          \-
cell area                          6,036.2 um2     6,036.7 um2     6,001.9 um2     \-
SLVT                               15.7%           15.8%           14.1%           at most 35%
utilization                        43.17%          42.99%          42.49%          50% when routed
global placement overflow          0.0996          0.0996          0.0991          \-
=================================  ==============  ==============  ==============  ================

Checks of the late allow
------------------------

``make xcheck`` passed (1,774 slot edges). ``make sim`` passed 4 of its 12 runs (workload,
ecc, overwrite, random). The other eight (hotbank, collide, forward, init, bank_reset,
slot_reset, config, cases) fail with "write ready high while the stash is full", because the
bench still models a stash of 12 entries (tb/mpt_tb.sv, DEPTH) while the RTL has 24.
``signoff run signoff/mpt_stash.toml --only lock,design,bench`` (build/so-bench) gives
SIGNOFF FAIL: lock and design pass, and bench fails on the same eight runs. The same twelve runs,
built from a copy of the bench with DEPTH set to 24, all passed (stash peak 24 of 24 in the
hotbank, forward, bank_reset, slot_reset and cases runs), but that copy is not part of the
project, and the bench's own runs stay failed until the bench follows the depth. The Murphi
models were not run again, because they model the loop's order and not its gates, and that
order did not change.

Not run: clock tree, routing and the fast corner at 24 entries. At 12 entries the stash
lost 48 ps of setup slack from placement to the clock tree, and the loop's +35.2 ps here has
not had any repair, so the clock tree stage is the next test of this margin.
