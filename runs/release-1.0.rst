Release 1.0: from an empty build, views and release run
=======================================================

Run release-1.0 rebuilds the signed-off layout from an empty ``build/``,
writes and checks the hand-off views, and runs ``signoff run --release`` from a
clean checkout of the release commit.

From an empty build
-------------------

A clean worktree of commit 990b9aa, with ``build/`` a link to an empty folder,
ran ``make grt THREADS=4`` and then ``make gds views pictures THREADS=8``.
Stage end times (UTC, 24 December):

==============  =====  ==================================================
Stage           Ended  Note
==============  =====  ==================================================
synthesis       17:44  netlist equal to route-fifth's
floorplan, pdn  17:45  databases equal to route-fifth's
place           18:00
scan            18:01  8 chains, 17,138 flops, 2 lockup latches
tree            18:24
global route    18:52  setup +8.3 ps, hold -1.8 ps after repair, as before
detailed route  20:26  94.2 min, 48.7 GB peak, 0 markers
route-timing    20:34  sign-off's parasitics and slack on the routed database
ECO             20:37  107 Vt swaps (106 fast, 1 slow), as route-seventh
final           20:41  setup +26.1 ps (slow), hold +3.2 ps (fast)
==============  =====  ==================================================

The placed, global-route and routed databases differ from the earlier
build's in 111, 1,042 and 1,042 bytes, and the tree database differs too, with
equal timing at every stage and equal router violation counts in every
iteration. The final DEF is byte for byte
route-seventh's, and so are the two netlists and the GDS written from it
(compared with GDS timestamps off). Review case C8 closes with this run.

Views
-----

The first view timing check failed. ``make check-views`` at commit 88da937::

    SS m_axis_tdata[0]        setup MISS flat    592.15 ps, view    606.23 ps, error  +14.09 ps, allowed 11.84
    check_view_timing: FAIL, 1108 arcs compared at SS and FF, 141 outside 2 ps or 2%

The 141 misses were the late clock-to-output arcs of the outputs, 14 ps over
flat timing at SS and 6.5 ps at FF. The views of 88da937 measure the mean clock
arrival (``mean_clock_arrival``) before ``write_timing_model``; views of the
same database written before that measure was added had matched flat timing
within 0.7 ps. Commit 986e2e4 measures the arrival after the model is written,
and ``make views`` at 986e2e4 gave views that pass (below). The arrival figures
themselves did not change.

The committed views in ``views/`` are those of ``make views`` at commit
986e2e4; their checksums are in ``doc/release_notes.rst``.

Release run
-----------

To be recorded from the release commit.
