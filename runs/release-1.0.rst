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

The view checks passed at commit 986e2e4's views, within ``make release``::

    check_view_timing: PASS, 1108 arcs compared at SS and FF, 0 outside 2 ps or 2%
    check_view_timing: FAIL, 1108 arcs compared at SS and FF, 144 outside 2 ps or 2%
    check_view_abstract: PASS, 291 LEF pins against 291 netlist ports, 383 pin rectangles on the GDS, 0 misses
    MISS pin tick: M4 rectangle (1041648,354912;1041984,355008) lies on no M4 pin shape of the GDS
    emulator_top: PASS, 4292 port checks timed at SS and FF, 0 misses

The second and fourth lines are the bad inputs, which must fail: the fast view
written with both corners loaded (its late clock-to-output arcs about 220 ps
over flat timing) and the abstract with ``tick`` moved 1.08 um.

Release run
-----------

The first ``make release`` (commit e7c4ad7) passed the view checks, the scan
shift (8 chains passed) and the four-state simulation, and then stopped at
sign-off with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``: the target passed ``--record`` with
``--release``. Commit 9dfab29 drops ``--record``. ``make release`` at 9dfab29
passed the same steps again on the same build; its sign-off step was stopped,
because that checkout did not sit beside the locked limits and the lock check
was not applicable. A clean checkout of 9dfab29 beside them, with the same
build, then ran ``signoff run signoff/ray_engine.toml -j 8 --release``
(21:45 to 22:16 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  slack        36 of 36 items passed, 730 s
    PASS  lvs          7 of 7 items passed, 739 s
    PASS  drc          3 of 3 items passed, 1165 s
    PASS  routing      6 of 6 items passed, 1836 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=1093 synth_cells=1.1779e+05 die_area_um2=46139 core_area_um2=44267 cell_area_um2=18405 wire_length_um=7.748e+05 power_mw=106.67 period_ns=0.9042 setup_slack_ns=0.026121 hold_slack_ns=0.003234 timed_endpoints=71200 exceptions=38 excepted_endpoints=2004 max_delays_ns=13.404
    SIGNOFF PASS ray_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals route-seventh's. A release run may not write
``runs/signoff.csv`` (the command refuses ``--record`` with ``--release``), so
the file stays as route-seventh's ``make signoff`` wrote it at commit 5a128b0,
and the release run's ``record`` check holds its 16 figures within 2% of it.
