Slice synthesis: HDL frontend
=============================

The first synthesis of the slice through ORFS stopped making progress in elaboration. The
ECC encoder and checker build their column tables with a constant function that loops over
every byte value, once per data bit, and the built-in Verilog frontend evaluates it slowly.
The run was stopped after more than six CPU minutes in the canonicalize step, still at::

    43.10. Executing AST frontend in derive mode using pre-parsed AST for module `\mpt_clock_gate'.
    43.11. Executing AST frontend in derive mode using pre-parsed AST for module `\slice_ecc_check'.

The same sources elaborate in about four seconds with the slang frontend, which is built into
the installed Yosys. The flow now sets ``SYNTH_HDL_FRONTEND = slang`` for every level, and the
RTL needs no change. The top reads every source file, and slang elaborates the slice's SRAM
wrapper even though the slice is a black box there, so the top's configuration also names the
SRAM's Liberty view.

The first complete synthesis at the slow corner (Vt order LVT, RVT, SLVT, flops mapped without
DFFHQx4) gave these counts, against the plan's estimates:

=========  ========  ============================  =====  ===================
Level      Estimate  Synthesized                   Flops  Canonicalize, synth
=========  ========  ============================  =====  ===================
mpt_slice  20,000    8,986 (with 4 SRAMs)          1,650  11 s, 50 s
mpt_stash  22,000    28,076                        5,641  7 s, 138 s
mpt_top    10,000    2,315 (with 5 partitions)     880    16 s, 13 s
=========  ========  ============================  =====  ===================

Every level is far below 1.5 times its locked size. Not checked here: equivalence of the
netlists with the RTL, which is left to sign-off.
