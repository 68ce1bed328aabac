Third full pass
===============

Run route-third took the route-second netlist (RTL of commit 1dea981,
synthesis of commit 8d0d02f) from the scan stitch to GDS with the fixes that
the whole sign-off run of route-second called for. The scan stitch, clock
tree, global route and ECO scripts are those of commit af78d5b, with the ECO
of commit e199dbe. The layout was built with the func constraints of commit
af78d5b; sign-off read those of commit 558dc31, which add the ``scan_out``
false path and nothing else.

Scan stitch
-----------

No synchronizer's first stage feeds a lockup latch any more. In chain 0 the
fabric part now ends ``stage1[3]``, ``stage2[3]``, then the latch.

Clock tree
----------

``make cts THREADS=4`` with the leaf split before repair::

    Clock pins over 55 ps of slew (slow): 79 of 17255, worst 142.3 ps
    Split 14 leaf nets: 1 clock pins over 55 ps (slow), worst 66.9 ps
    After hold round 1: setup WNS -9.3 TNS -52.8, hold WNS 4.7 TNS 0.0
    scan_in hold after       94.9 ps slow     39.9 ps fast

6,516 hold cells, 56 setup cells, SLVT 0.1%.

Global route
------------

``make grt THREADS=4``. The first repair inside the incremental route ran
without GRT-0229, now that the split is made in the tree stage::

    Split the tie cells: 320 cells added
    Routed globally: setup WNS -58.4 TNS -5118.0 (slow), hold WNS -87.9 (fast)
    After timing repair: setup WNS -9.9 TNS -81.4 (slow), hold WNS 7.5 TNS 0.0 (fast)

No overflow, 2,037 cells added by repair.

Detailed route and extraction
-----------------------------

``make route THREADS=8``: 116.6 minutes, peak 41.1 GB, 57 iterations, 4
markers left (M3 spacing between ``VSS`` and ``net10276`` to ``net10279`` at
x = 200.52 um, on the east edge of ``u_pat_rx``). Extracted: setup WNS
-17.3 ps, TNS -296.9 ps, hold WNS -0.4 ps. One clock pin over 60 ps at the slow
corner (64.7 ps), against 55 (worst 146.7 ps) in route-second.

ECO
---

The ECO stage first stopped on ``invalid command name "NULL"``: hanging the
port registers again asked for a buffer named ``port_clock_1``, which global
route had made. Commit e199dbe leaves the port clocks to global route and also
drops the wires of the four marker nets. The repair then reached::

    Repaired: setup WNS 6.3 TNS 0.0 (slow), hold WNS 8.0 TNS 0.0 (fast)
    Changed 110 cells, dropped the wires of 228 nets (4 for markers), 0 left without a global route

Its detailed route swept the whole die again: 678 markers after the first
pass, 605 at 70% of the second, 45 minutes in, at 44 GB. It was stopped there
to leave time for the sign-off run in this session, and the routed database
was passed on unrepaired (``ECO_REPAIR=0``). Final, GDS and views were then
written by direct commands, not make, so no stamp claims these stages.

Whole sign-off run
------------------

``signoff run signoff/ray_engine.toml -j 7 --record`` from a checkout of
commit e199dbe, on the route-third final database and GDS (1,860 s)::

    SIGNOFF FAIL ray_engine (not signed off): 20 passed; failed: crossings,
    routing, clocks, electrical, sdc; open: rtl, slack

Crossings, clocks, electrical and the func output-delay item of sdc fail only
because their route-second pending rows no longer match a failure: the first
stage off the lockup latch, the leaf split (clock-pin slew met at TT), the tie
cells (no slew over 320 ps) and the ``scan_out`` false path (port skew met).
Those rows are removed. What fails:

===================  ===============================  ===============================
Check                route-second                     route-third
===================  ===============================  ===============================
setup, SS func       -55.7 ps, 125 endpoints,         -31.2 ps, 56 endpoints,
                     TNS -3.04 ns                     TNS -0.90 ns
hold, FF             -0.4 ps (-3.3 ps at SS)          -0.4 ps, 2 endpoints
clock-pin slew, TT   27 pins, worst 135.8 ps          met
electrical           64 pins at 0.70 ns               met
crossings            1 failure                        met
routing              0 markers                        4 M3 spacing markers
rtl                  294 registers                    295 registers
===================  ===============================  ===============================

The worst setup path runs from ``m_axis_tready`` to ``u_output.skid_data[84]``.
Power is 106.4 mW (an estimate, the SRAMs at their Liberty values), DRC, LVS,
IR, gatesim (24 of 24), mutants and coverage pass.

Own checks on the same database, from the same checkout: the register columns
hold (0 over 1 um), ``make scan-shift`` passes all 8 chains, ``make
four-state`` passes, and ``flow/report_signoff.tcl`` gives 60.20% utilization
(18,197.2 um2 of cells, 175.9 of taps, 8,297.6 of macros on 44,304.5 um2),
0.31% SLVT cells and a ``core_clk`` register skew of 206.4 ps at the slow
corner (mean insertion 457.9 ps).

Not done: the ECO's detailed route, and so the repair of the setup and hold
misses and of the four markers.
