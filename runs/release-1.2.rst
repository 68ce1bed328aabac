Release 1.2: build from empty, sign-off and release run
=======================================================

Run release-1.2 is the layout of release 1.2 built by ``make signoff
THREADS=8`` from an empty ``build/`` at commit 2577ac6, on a machine whose
``/var/cache`` had been emptied, beside the locked files. Every stage ran in
this one command; no stage was carried over from another build. Its flow
equals that of runs route-tenth (the tree, the route) and eco-setup (the
ECO's setup swaps on logic cells).

From an empty build
-------------------

``/usr/bin/time -v make signoff THREADS=8`` started at 08:11 UTC on
26 December. Each stage's stamp is written when it ends:

==================  =====  ======================================================
Stage               Ended  Note
==================  =====  ======================================================
synthesis           08:13  117,790 cells, as in release 1.1
floorplan, pdn      08:15
place               08:31  90 spare groups (1,620 cells) after global placement
scan                08:32  8 chains of 2,164 or 2,165 flops, 17,318 in all
tree                09:13  2,225 hold cells; setup +12.4 ps, hold +4.9 ps
global route        09:27  setup -146.9 ps before repair, +5.6 ps after (944
                           cells); decap 62,550 cells, 10,319.5 um2, 160.0 pF
detailed route      11:11  103.9 min, 37.3 GB peak (``/usr/bin/time``), 0 markers
route-timing        11:17  sign-off's parasitics; setup +6.1 ps, hold -1.8 ps at FF
ECO                 11:23  27 hold swaps, 3 setup swaps, no delay cell, no route
final               11:26  setup +24.3 ps (slow), hold +6.0 ps (fast)
GDS, views          11:33
spares, scan view   11:48
==================  =====  ======================================================

The tree figures, and the global route's slack and repair, equal those of
route-tenth, which ran on another machine on route-ninth's stitched database
from an earlier commit; the decap count differs (62,403 there), and the wire
length by 2 um (789,728 um there). The routed database read
the same slack on sign-off's parasitics (+6.1 ps setup, -1.8 ps hold), and the
ECO made the same 30 swaps as run eco-setup, to the same +24.3 ps. The first
pass of the detailed route gave 21,969 violations, as did a start of this
build that the machine's restart cut off in its detailed route; the route's
own repeat check, ``make check-route-repeat``, was not run here, since a
second route of the whole block takes another 100 minutes and 37 GB (run
route-repeat records it).

The machine's memory in use, sampled every 30 s by ``free``, peaked at
36,712 MiB during the detailed route (10:09 UTC); no swap was used. The
detailed route's own peak was 37,325,552 kB of resident memory
(``/usr/bin/time``), the 37.3 GB above.

Sign-off and own checks
-----------------------

The same command then ran the own checks and ``signoff run --record``
(``make signoff``'s two halves). The views of this build had been copied into
``views/`` (``make copy-views``) and committed as ff93c91 while the own checks
ran, so the sign-off run read them. It ended at 12:24 UTC with SIGNOFF PASS:
29 passed, ``rebuilt`` (14 items) and ``lock`` among them; frozen, antenna,
levels, faults and record not applicable. It wrote ``runs/signoff.csv``,
committed in 27c1e5d. The whole command took 4 h 18 min of wall time and
exited 0; its largest process was the detailed route, at 37.3 GB.

The own checks passed with each bad input failing as it must: register
columns (9,404 registers, largest displacement 0.000 um), spare coverage
(1,620 spare cells, 1.27% of 127,793 standard cells; every cell within
16.7 um of a full group and every register within 16.4 um of a spare flop on
its own clock; without the south row of groups, 2,406 cells are farther than
25 um and the check fails), the figure report (utilization 59.63%, SLVT 4.58% of cells
and 5.25% of cell area), clock levels, scan shift of all 8 chains on the final
netlist, four-state, and the view checks: hand-off SDC (1,644 port slacks
within 0.5 ps), scan chain view (8 chains, 17,318 flops, 2 lockup latches),
Liberty against flat timing (1,108 arcs within 2 ps or 2%), LEF against
netlist and GDS (291 pins), and four engines timed from the views (4,292 port
checks, no miss).

Afterwards, ``make gds views spare-map scan-view THREADS=8`` at commit
27c1e5d printed "inputs unchanged" for every stage from synthesis to the scan
chain view: the stamps of this build hold for that commit.

==========================================  ===================================
Sign-off figure                             release-1.2
==========================================  ===================================
Setup at SS, TT, FF (``func``)              +24.3, +186.8, +242.1 ps
Hold at SS, TT, FF (both modes)             +6.0, +5.2, +6.0 ps
``core_clk`` mean arrival, skew at SS       358.8 ps, 104.0 ps
Port skew (worst, ``shift`` at FF)          60.1 ps
Clock pin slew at TT                        50.8 ps
Power at TT                                 108.75 mW: 67.0 macros, 11.9
                                            clock, 1.46 leakage
Static IR drop                              1.54% VDD, 1.38% VSS
Wire length                                 789,730 um
Standard cell area without taps             17,923.7 um2
Timed endpoints                             71,560
Mutants, control mutants                    93.3%, 90.0%
Line and branch coverage                    99.7%, 99.5%
==========================================  ===================================

Release run
-----------

A clean clone of commit 27c1e5d under ``/work``, with ``build/`` holding links
to this build's flow, synthesis, simulation and view-check folders and a
sign-off folder of its own, ran ``signoff run signoff/ray_engine.toml -j 8
--release`` beside the locked files (LOCK PASS first), from 12:30 to
13:00 UTC::

    PASS  rebuilt      14 of 14 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 573 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  routing      6 of 6 items passed, 1398 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ray_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Its 16 recorded figures equal ``runs/signoff.csv``. Commit 27c1e5d is release
1.2.

CI
--

``.ci/run`` on a fresh clone of commit ff93c91 (the views of this build),
with an empty ``HOME`` and a bare ``PATH``, passed: ``make check: 14 passed,
0 failed``. It ran beside the own checks and the sign-off run, from 11:52 to
12:28 UTC. It passed again, alone on the machine, on a fresh clone of commit
58da5a4 (the release records), from 13:00 to 13:25 UTC: ``make check: 14
passed, 0 failed``. The commits after it change documents only.

Against release 1.1
-------------------

=====================================  ==================  ==================
Figure                                 release 1.1         release 1.2
                                       (route-eighth)      (release-1.2)
=====================================  ==================  ==================
Setup at SS (``func``)                 +26.2 ps            +24.3 ps
Hold at SS, TT, FF (``func``)          +22.0/+12.6/+6.1    +6.0/+5.2/+6.0 ps
Hold at FF (``shift``)                 +0.7 ps             +6.0 ps
``core_clk`` mean arrival at SS        347.6 ps            358.8 ps
``core_clk`` register skew at SS       86.2 ps             104.0 ps
Clock pin slew at TT                   56.5 ps             50.8 ps
Hold cells from the tree stage         1,908               2,225
Power at TT                            107.6 mW            108.7 mW
- macros                               67.0 mW             67.0 mW
- clock network                        10.9 mW             11.9 mW
- logic (sequential, combinational)    29.7 mW (the total  29.9 mW (14.2,
                                       less the rest)      15.7)
Leakage at TT                          1.46 mW             1.46 mW
Static IR drop                         1.29%               1.54%
Wire length                            783,384 um          789,730 um
Standard cell area                     17,689 um2          17,924 um2
Utilization (standard cells, macros)   59.10%              59.63%
SLVT share of cells                    4.66%               4.58%
Spare cells                            none                1,620, 200.8 um2
Decap                                  none                62,550, 10,319.5
                                                           um2, 160.0 pF
Detailed route                         77.1 min, 35.9 GB   103.9 min, 37.3 GB
=====================================  ==================  ==================

Spares and decap are counted apart: the utilization and the cell area hold the
spares and not the decap, which is reported with the fill (15,923.7 um2 of
fill and decap in 275,878 cells). The spares cost 0.45 mW at TT with default
activity, 1.6 uW of it leakage (``build/flow/spare_cost.rpt``), and 200.8 um2,
1.1% of the standard cell area and 0.45 points of utilization (run route-
ninth).

Every figure is sign-off's but the tree-stage hold cells, the utilization
and SLVT share (own figure report) and the route's time and memory. The
ECO ran at 8 threads like every other stage.

Where a figure rose:

- Clock network power, +1.0 mW: the 180 spare flops are on the tree, and
  their clock pins alone draw 0.364 mW at TT (run route-ninth, same spares);
  the rest goes with tree D, whose mean register arrival lies 11.2 ps later
  than release 1.1's. The spares in all draw 0.45 mW.
- Wire length, +0.8%: the spare groups' tie and clock wires and the spare
  flops' scan hops (run route-ninth gave the same cause for +1.0%).
- Hold cells from the tree stage, +317: tree D's spread after balancing is
  166.6 ps against route-eighth's 145.3 ps at the tree stage (run
  tree-spares), so more short paths need delay.
- Standard cell area, +235 um2: 200.8 um2 of spares; the rest is the net
  of 317 more tree-stage hold cells and 387 fewer cells from the global
  route's repair (944 against 1,331).
- Detailed route, +27 min and +1.4 GB: 2,113 more standard cells and
  62,550 decap cells in the rows. The route of run route-tenth, of the same
  flow, took 94.0 min at 37.3 GB.

What is missed
--------------

- The ``core_clk`` mean arrival (358.8 ps) and register skew (104.0 ps) are
  over their aims of 350 and 90 ps (review H2). Tree variants B, D, E and F
  were tried (run tree-spares); D, the flow's, is the closest that keeps
  every clock pin within the slew limit. The late end of the spread is set by
  the ``u_endpoints`` clock gates of 288 and 384 registers, whose own
  subtrees are deeper than the free tree below any tap that reaches them. The
  spare flops' own leaves count in these figures.
- The tree stage adds 2,225 hold cells against release 1.1's 1,908.
- The 219 port registers are clocked 331.0 to 347.3 ps at SS, 11.5 to 27.8 ps
  before the register mean (their own mean 20.1 ps before it), against the
  10 ps aimed at in H3; sign-off's port skew limit holds.
- The SRAM macros have typical views only, so paths through them and their
  power are estimates.
- The hand-off views are of the ``func`` and ``shift`` modes at the nominal
  supply; there is no view at TT.
- Hold at TT is +5.2 ps, 0.2 ps above its 5 ps aim.
