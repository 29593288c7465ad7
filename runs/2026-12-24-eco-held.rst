ECO third attempt: held routing beside the signed-off wires
===========================================================

The ECO's first two ways of routing the same-slot forwarding patch both missed its own
targets. Routing beside the kept wires (ECO_ROUTE=keep) stopped with DRT-1231 on a pin of an
untouched register whose net the router had ripped up (runs/2026-12-23-eco-patch), and routing
every net again (ECO_ROUTE=all) finished but rerouted 41,683 nets and needed 823 repair cells
(runs/2026-12-24-rebuild). The third attempt (ECO_ROUTE=held, flow/mpt_stash_eco/held.tcl)
keeps the signed-off wires by construction. Each net that keeps its wires is held: its wire
is moved to the net's global-wire slot, the same shapes become special wires, and the net is
marked special, so that the detailed router sees only fixed shapes and can neither rip up nor
reroute it. After routing, every held net gets its wire back from the global-wire slot. A
round trip of all 45,072 held nets without routing wrote the same DEF, byte for byte.

All runs below start from the ECO's 7_groute.odb of the stash rebuilt at 8195de4 (the same
bytes as in the make signoff at 8a73a48), ran the route stage's script outside make with 12
threads into folders under /var/cache, and used the held.tcl and route.tcl of the commit
named.

Runs
----

Held routing of the 3,819 open nets after a new global routing of those nets alone (a first
form of held.tcl, before commit 1397eb8). The global router counts no special wire, so its guides
led the open nets through tiles that the held wires fill. Detailed routing fell slowly::

    iteration    0       1       2       3      4      5      6      7      8      9     10
    violations 48,010  19,590  17,512  11,363  9,704  8,812  8,136  7,707  7,348  6,945  5,817

It was stopped after 11 iterations (about 70 minutes). Tile adjustments of the global router
for the held wires' share of each 4.32 um tile were tried next. At the held share plus the
flow's 25% the routing resources fell by 69% to 75% and the reduced capacity of M6 wrapped
(GRT-0113), and at the held share alone global routing still needed more than 30 of its extra
iterations to remove overflow, so tile adjustments were dropped.

Open nets with the guides of the placement stage's global routing, in which every net took its
share, and the 2,371 nets whose M1 or M2 wires lie over a new, resized or moved cell routed
again rather than held (6,190 nets to route, 42,701 held). A count of the held wires' share of
each tile put none above 75% on M2 to M5, and an estimate of the open nets' demand from their
guides put no tile above its capacity::

    iteration    0       1       2      3      4      5      6      7
    violations 29,793  11,216  10,186  4,460  3,456  2,989  2,698  2,572

The router's report after 8 iterations (reports/route_drc_1.rpt) holds 2,486 markers, 1,402
of them in one 10 um square at x 50 to 60 um, y 80 to 90 um, and all but 34 within x 40 to
70 um, y 80 to 110 um. The markers name 719 nets, of which only 133 are held, so the hot spot
is mostly the patch's own wiring among itself.

Two faults of the router stopped the runs that followed, each after its first pass. The stage
writes no database between passes, so the first pass's 30 to 40 minutes were lost each time.

- The router crashed (signal 11) in dbITerm::setAccessPoint while it wrote its result back,
  after 40 minutes. The database holds the access points of the signed-off routing. A test
  with 50 open nets crashed the same way, and routed cleanly in 81 s once every stored access
  point was removed before routing, which held.tcl now does.
- The second pass, after 166 held nets named in the first pass's markers were released,
  stopped at once with DRT-0218 (guide not connected to design) on 7 released nets, both with
  guides of a new global routing and with the released nets' own guides of the placement stage, kept
  aside at holding (a test of 5 released nets with their own guides routed cleanly).

held.tcl now holds such a net again with its signed-off wires and routes the pass again. That
run was started at commit 216b475; its outcome is below.

That run (from 19:43 UTC, 12 threads) repeated the first pass exactly (the same counts, 2,698
violations left, 166 held nets released). Its second pass stopped at once on the guides of 7
released nets, which were held again. Its third pass, with 653 nets to route, stopped with::

    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

(55 times), an internal error of the router for which no remedy is known here. The held attempt
ends there, after about 40 minutes, without a routed database.

The three attempts
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - keep (runs/2026-12-23-eco-patch)
     - all (runs/2026-12-24-make-signoff)
     - held (this record)
   * - Routing
     - stopped on DRT-1231 in its third pass, after about 60 minutes
     - finished, every net routed again
     - stopped: the first pass left 2,698 violations, later passes stopped on DRT-0218 and DRT-0053
   * - Nets rerouted (target 4,000)
     - not reached
     - 41,683
     - not reached; at least 6,314 before repair (3,943 and the 2,371 crossing the new cells)
   * - Cells added (target 2,300)
     - not reached (1,946 before repair)
     - 2,748
     - not reached (1,946 before repair)
   * - Setup at SS
     - \-
     - +11.3 ps
     - \-
   * - Hold at FF
     - \-
     - +1.7 ps
     - \-
   * - Worst data slew
     - \-
     - 315.0 ps
     - \-
   * - Utilization
     - \-
     - 51.66%
     - \-
   * - Run time
     - about 60 minutes to the stop
     - 127 minutes from the patch to the views
     - about 40 minutes to each stop (first pass 28 minutes on 12 threads)

The ECO's database stays the one that routes every net again: it is the only one of the three
that reached sign-off, where it gives SIGNOFF OPEN on the two missed targets
(runs/2026-12-24-make-signoff). Its layout picture is doc/images/mpt_stash_eco_final.png.

What limits the nets-rerouted target
------------------------------------

The target counts every net whose wires differ from the signed-off stash's, new nets and
removed ones included. Before any repair, the patch itself leaves 3,819 nets without wires
(1,946 new nets, 762 signed-off nets that lost a load or an input to the sweep, and 1,111
signed-off nets that gain a new cell), and its sweep removes 124 nets, so at least 3,943 nets
change whatever the router does. The 2,371 nets whose wires cross the patch's cells on M1 or
M2 bring the held attempt to about 6,300 before any released net or repair, which the
4,000 target did not allow for. The target cannot be met by this patch with the new cells
placed where they are.

Not run
-------

No held database reached the repair rounds (flow/mpt_stash_eco/repair_held.tcl), the
finishing stage or sign-off. repair_held.tcl was run only as far as the end of its repair, on
the all-nets database, where its hold repair first stopped on dont_touch registers (RSZ-3017,
RSZ-3009) and now frees each hold endpoint's register and net for the repair.
