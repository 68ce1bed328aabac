Run hold-margin: the ECO's hold repair to 10 ps, and release 1.4
================================================================

Run hold-margin takes the routed database of run release-1.3
(``5_2_route.odb``, built from an empty ``build/`` at commit 9a80751) and runs
the ECO stage again with commit c333dc1, then the final, GDS, view and picture
stages, sign-off and the own checks. It is the layout of release 1.4.

The hold that run leaf-move left
--------------------------------

Run leaf-move signed off with hold +2.5 ps at FF, under the 5 ps that a top
timing the block flat needs (inside a block, flat timing has read hold 4 to 6
ps worse than the block alone). The worst endpoint is
``u_endpoints.g_link[1].velocity[180]``, whose data runs from
``staged_record[372]`` through ``hold15223`` (HB4xp67, RVT), a delay cell that
the ECO's hold repair inserted, and ``_125920_`` (INVx1, RVT).

The ECO's log read the repair at hold WNS 6.0 ps at FF, its margin. Two
readings of that path, by a one-off script that is not committed:

=========================================================  =============  =========
Database and parasitics                                    Session        Slack
=========================================================  =============  =========
``5_3_eco_edit.odb``, sign-off's SPEF of ``5_2_clock``     the ECO's      >= 6.0 ps
``5_3_eco_edit.odb``, sign-off's SPEF of ``5_2_clock``     a fresh one    +1.1 ps
``5_3_eco.odb`` (routed), sign-off's SPEF of the final     a fresh one    +2.5 ps
=========================================================  =============  =========

The repair reads a path that it has just buffered several picoseconds high: a
hold buffer splits a routed net whose extracted parasitics were read before the
split. The route itself gave 1.4 ps back. All cells on the path were already
RVT, so no Vt swap could mend it after the route.

The change
----------

Commit c333dc1 makes ``repair_timing -hold`` in ``flow/eco.tcl`` work to
``ECO_REPAIR_HOLD_MARGIN``, 10 ps, in place of the Vt swaps' 6 ps. The swaps
change no net, and keep 6 ps. On the clock ECO's database 165 endpoints read
under 6 ps at FF before the swaps and 325 under 10 ps.

The ECO stage
-------------

``make gds views spare-map scan-view pictures THREADS=8`` at commit c333dc1
ran from 07:37 to 09:26 UTC on 27 December. Every stage up to route-timing was
current and was not run again. CI ran beside it for its first 23 minutes.

- Clock move: the same four buffers to the same places as in run leaf-move,
  with the same 11 decap cells removed. Route of the 8 nets: 41.2 min (34.8
  in run leaf-move, without CI beside it), 37.2 GB peak, 0 markers.
- Sign-off's parasitics and slack on ``5_2_clock.odb``: setup +20.6 ps at SS on
  the flow's reading, hold -44.3 ps at FF, as in run leaf-move.
- Vt swaps: 345 for hold, none for setup, none on the ``scan_in`` paths, as in
  run leaf-move.
- Hold repair: 299 endpoints under 10 ps, 116 insertions of 314 delay cells
  (run leaf-move: 69 insertions, 76 cells), worst hold +10.0 ps at FF in the
  session. 627 nets lost their wires (152 in run leaf-move).
- A fresh session on ``5_3_eco_edit.odb`` with the same parasitics (the one-off
  script) read +7.3 ps on the worst endpoint, 2 endpoints under 8 ps and 7
  under 10 ps.
- ECO route: 36.1 min, 37.2 GB peak, three passes (6 violations after the
  second, 0 after the third), 0 markers on the ECO's nets and cells or within
  5 um of them.
- The final database read setup +20.6 ps at SS and hold +9.3 ps at FF on the
  flow's extraction (run leaf-move: +20.6 and +2.5 ps).

The views were copied into ``views/`` and committed as 2b60e08, with
``runs/route.png``. The LEF, the spare map and the scan chain view are
unchanged. The Liberty and SDC views changed: the ``core_clk`` mean register
arrival in the arrival files moved from 315.0 to 315.9 ps at SS and from 207.6
to 208.3 ps at FF, and the port arcs with it.

Sign-off and own checks
-----------------------

``make signoff-record THREADS=8`` ran beside ``make own-checks THREADS=6``,
from 09:28 to 09:55 UTC::

    PASS  slack        36 of 36 items passed, 717 s
    PASS  clocks       16 of 16 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1554 s
    SIGNOFF PASS ray_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``, committed as dc742a3. The own checks ended at
09:57 with exit status 0, and each bad input failed as it must:

- View SDC: 1,648 port slacks within 0.5 ps.
- Scan chain view: 8 chains, 17,319 flops.
- Liberty against flat timing: 1,108 arcs, 0 outside 2 ps or 2%. The bad input
  had 144 arcs outside.
- LEF against netlist and GDS: 291 pins.
- Four engines timed from the views: 4,292 port checks, 0 misses.
- Spare coverage: every cell within 25 um of a full group. The bad input had
  2,291 cells farther.
- SLVT share: 4.56%. The bad input read 98.92%.
- Scan shift of all 8 chains on the final netlist, and the four-state
  simulation.

==========================================  ===============================  ===============================
Sign-off figure                             hold-margin                      leaf-move
==========================================  ===============================  ===============================
Setup at SS, TT, FF (``func``)              +31.2, +174.0, +246.9 ps         +31.2, +174.4, +246.4 ps
Hold at SS, TT, FF (both modes)             +22.0, +15.4, +9.3 ps            +21.9, +15.3, +2.5 ps
Clock pin slew at TT                        48.4 ps (limit 60), 0 pins over  48.4 ps, 0 pins over
``core_clk`` mean register arrival          351.0 ps at SS, 223.2 ps at FF   350.1 ps at SS, 222.4 ps at FF
``core_clk`` register skew at SS            111.6 ps (``make clock-levels``)  111.6 ps
Power at TT                                 108.9 mW                         108.9 mW
Static IR drop                              1.05% VDD, 1.36% VSS             1.05% VDD, 1.36% VSS
Wire length                                 798,673 um                       797,050 um
Standard cells without taps                 127,843                          127,605
Standard cell area                          17,807 um2                       17,783 um2
Utilization (decap and fill not counted)    59.37%                           59.31%
SLVT share of cells                         4.56%                            4.57%
==========================================  ===============================  ===============================

Misses
------

- ``core_clk`` register skew is 111.6 ps at SS, against an aim of 90 ps.
- The leaf moves belong in the tree stage; the ECO mends them after the route,
  at the cost of a second ECO route (about 35 to 41 min).
- The ECO's repair still reads its own buffered paths high: +10.0 ps in the
  session against +7.3 ps in a fresh one. The 10 ps margin is set from one
  run's gap. The final stage reads hold after the route (+9.3 ps at FF on the
  flow's extraction, as sign-off), but no stage fails under the 5 ps aim.
- No uninterrupted ``make signoff`` from an empty ``build/`` ran at the
  release commit. The stages up to the detailed route are release-1.3's; the
  route repeat below shows that the longest of them, the detailed route,
  gives the same DEF again.

Release run
-----------

A clean clone of commit dc742a3 under ``/work``, beside the locked files, had a
``build/`` that linked to this build's flow, synthesis, simulation and
view-check folders, with a sign-off folder of its own. ``signoff lock`` gave
LOCK PASS. ``signoff run signoff/ray_engine.toml -j 8 --release`` then ran
from 09:59 to 10:28 UTC::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  routing      6 of 6 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ray_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Its recorded figures equal ``runs/signoff.csv``. Commit dc742a3 is release 1.4.

CI
--

``.ci/run`` ran on a fresh clone of commit dc742a3 with an empty ``HOME``,
beside the release run, from 09:59 to 10:28 UTC. It passed: ``make check: 16
passed, 0 failed``. Before the run, it had passed on commit 60ea866 (the
interface sentence) from 07:31 to 08:00 UTC, beside the first 23 minutes of the
ECO stage.

Route repeat
------------

``make check-route-repeat THREADS=8`` at commit f7a54c7 routed this build's
global-route database (``5_1_grt.odb`` of run release-1.3) a second time, from
10:38 to 12:18 UTC, beside CI for its first 31 minutes. The route took
5,937 s (99.0 min) at a 37.2 GB peak. ``flow/compare_routes.py`` compared it
with the route stage's::

    compare_routes: 77 and 77 router steps
    compare_routes: every step has the same violation count
    compare_routes: first DEF sha256 6b403a5194ec1840d59c4ffe833e08a32f90f8ed6b5d3faa108b8c56e750bfdb
    compare_routes: second DEF sha256 6b403a5194ec1840d59c4ffe833e08a32f90f8ed6b5d3faa108b8c56e750bfdb
    compare_routes: PASS, the two routes are equal

The bad input, the second log with its first violation count changed, failed
as it must (``compare_routes: FAIL, the routes part at step 12``).
