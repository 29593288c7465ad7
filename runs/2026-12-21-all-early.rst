Early constraint checks on every level
======================================

``signoff run --early`` was run on the slice's placed database, the stash's database after
global placement and the top's synthesized netlist. The slice and stash runs used copies of
their configurations with a design file of their own, because the project's design files
for the partitions did not exist yet; the copies stay in the build folder.

The first slice run failed two checks on the constraints themselves::

    fail reasons: 4 of 4 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/mpt_slice.func.sdc:39, ...
    fail derate/func: fakeram_256x128 -early -cell_check: the derate helps, by 10%

Every set_case_analysis now has its reason right above it, the partitions no longer hold
test_mode (they do not use it), and the SRAM keeps only the late 10% check derate, since an
early derate of 0.9 on its checks shortens its hold requirement. Clock ports got a driving
cell too.

The rest of the failures came from the configurations, not the constraints: the partitions'
configurations give no port budgets, and the top's gives no macro entry for the partitions::

    fail input_delay/func: acc_rd0_b, acc_rd0_bank[0], acc_rd0_bank[1] and 321 more: no [[timing.port]] gives input_ns
    error run: openroad exited with 1: [ERROR ORD-2013] instance u_slice0 LEF master mpt_slice not found.

With port entries that repeat the budgets of the partition constraints, and macro entries
for mpt_slice and mpt_stash at the top, every level passed:

=========  ==========================  ===============================  ================
Level      Input                       Before                           After
=========  ==========================  ===============================  ================
mpt_slice  5_place.odb                 FAIL: sdc, exceptions            PARTIAL, 5 passed
mpt_stash  4_global.odb                FAIL: sdc                        PARTIAL, 5 passed
mpt_top    synth.v                     FAIL: sdc, constrained, exc.     PARTIAL, 4 passed
=========  ==========================  ===============================  ================

At the top the partitions had no Liberty view in that run, so paths into them, unconstrained
endpoints and unclocked registers were not judged there. The flow's own placement of the
top, which reads the placement-stage views of the partitions, stops on four unconstrained
endpoints at the slices' acc_rd0_b pins, which the stash drives with a constant. The shift
constraints cannot be checked by check_setup in the flow: with scan_en held at 1, OpenSTA
passes no clock through the clock gates, so 2,784 endpoints of the slice read as
unconstrained there. The early run times them and found the shift mode constrained.
