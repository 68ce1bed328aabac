Fourth full pass
================

Run route-fourth is the first layout of the frozen RTL (commit 0631d6d). It
was built by ``make`` from synthesis on, with the lock of commit 9279f03, the
outline and grid of commit 75c79e2 and the tree and global-route scripts of
commit 379e6db. The global-route stage ran in a second checkout whose
``flow/grt.tcl`` differed from commit 379e6db only in the comment above the
margins. The stage times are at 4 threads, except detailed routing at 8.

What changed
------------

* The outline is fixed at 256.176 x 172.800 um of core (die 260.496 x
  177.120 um, 46,139 um2), the locked die-area goal.
* The via stacks from the rails to the M9 straps are one cut wide, so their M3
  pads no longer take three M3 tracks under every strap.
* The port registers are hung near the mean clock arrival in the tree stage,
  ahead of repair, and the clock gates and free-tree leaves are moved toward
  the mean (``flow/clock_balance.tcl``). A second leaf split follows the moves.
* Setup repair keeps 20 ps of margin in the tree stage and 25 ps at global
  route.

Synthesis to scan
-----------------

Synthesis gave 117,799 cells and 17,138 registers, as in run rtl-known-bits.
The floorplan is 56.02% utilized. Placement with ideal clocks read setup
+8.0 ps and hold -21.4 ps. The scan stitch made 8 chains of 2,142 or 2,143
flops with 2 lockup latches. ``make early`` on the placed database passes the
sdc check in both modes, the shift-mode port budgets included.

Clock tree
----------

The first two tree runs moved clock gates and leaves inside the gated trees as
well. Each first pass widened the spread (202.5 to 218.6 ps, and 202.5 to
218.6 ps again with the gated leaves left out), so it was undone. The third
run checks each move and undoes the ones that left their group further from
the mean::

    core_clk before: 16084 registers, 398.6 to 601.1 ps (spread 202.5, mean 491.3)
    pass 1: 73 of 149 groups moved, 432.7 to 609.7 ps (spread 177.0, mean 508.5)
    pass 2: 57 of 149 groups moved, 450.8 to 597.1 ps (spread 146.3, mean 506.8)
    pass 3: 35 of 149 groups moved, spread 154.5 ps, not narrower: undone
    Split 10 more leaf nets: 2 clock pins over 55 ps (slow), worst 69.0 ps
    After hold round 1: setup WNS -14.0 TNS -113.6, hold WNS 3.8 TNS 0.0

The stage took 20 minutes, 5.5 of them for the moves. It added 7,706 hold cells
and 294 setup cells. The scan-in hold repair of the shift mode added 66 cells.

Global route
------------

The first global-route run kept 20 ps of hold margin. After setup repair,
11,491 endpoints fell short of it, and the hold repair had printed no
iteration after 75 minutes, so it was stopped. With 10 ps of margin 2,109
endpoints fell short, and the stage ended in 33 minutes::

    Buffered ports and ties placed: setup WNS -120.0 TNS -9182.4 (slow), hold WNS 3.8 TNS 0.0 (fast)
    Routed globally: setup WNS -148.7 TNS -13166.0 (slow), hold WNS -13.9 TNS -358.2 (fast)
    After timing repair: setup WNS 8.3 TNS 0.0 (slow), hold WNS -1.8 TNS -1.8 (fast)

No layer overflows. Repair added 2,410 cells, and the block is at 61% of the
core. M3 carries 70.7% of its tracks against 75.9% in route-third
(``runs/congestion.png``, drawn by ``flow/congestion_picture.py``).

The setup miss of -120 ps after the port buffers is the C1 path again. The
tree stage put two delay cells on the ``m_axis_tready`` trunk (``hold18648``
on the pin net, 137 ps, and ``hold12382`` behind ``_125960_``, 113 ps at the
slow corner). The port registers are hung through chains of LVT buffers, while
most registers sit behind RVT clock gates, whose delay grows more from FF to
SS. The port registers therefore arrive 57 ps before the mean reference at SS
and 69 to 80 ps after it at FF. Hold repair at FF then pads the shared trunk,
and setup at SS pays for it. Global-route repair removed 14 buffers and got
setup to +8.3 ps. Hanging the port registers for both corners is still open.

Clock skew by branch
--------------------

``flow/report_signoff.tcl`` on the global-route databases, parasitics estimated
from placement for both runs:

=======================  ===============  ===============
core_clk at SS           route-third      route-fourth
=======================  ===============  ===============
register spread          221.2 ps         146.3 ps
spread at FF             126.5 ps         85.1 ps
mean insertion           493.6 ps         508.5 ps
hold cells, tree stage   6,516            7,706
cells, global route      2,037            2,410
=======================  ===============  ===============

In route-fourth the gated registers spread 117.4 ps. The free tree reaches
597.1 ps at the FIFO's write-pointer synchronizer (15 registers at 596.9 ps)
and the reset synchronizers, which set the maximum. The 219 port registers
spread 38.3 ps around 533.6 ps, 25 ps after the mean, which rose by 17 ps
during the moves. The SRAM clock pins lead the mean by 66 ps on average. The
aim of 90 ps is not met, and the hold cells rose instead of falling.

Detailed route
--------------

``make route THREADS=8`` on the global-route database above::

    [INFO DRT-0199]   Number of violations = 20729.   (first pass)
    [INFO DRT-0199]   Number of violations = 2547.    (second pass)
    [INFO DRT-0199]   Number of violations = 0.
    [ 97.2 min] Routed in detail, 0 markers left
    Elapsed 5855.90 s, peak memory 48810000 kB

The router ends with no markers, against 4 in route-third (25,995 after its
first pass), now that the rail stacks are one cut wide. Peak memory was
48.8 GB by ``/usr/bin/time`` (47.7 GB by the router's own count), which is at
the machine's limit: nothing else may run beside this stage.

Not done in this run: extraction, the ECO, final, GDS, views, pictures and the
whole sign-off run. The routed database exists on the build machine only, so
the next pass starts again from the stage its scripts change.
