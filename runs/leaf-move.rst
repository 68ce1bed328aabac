Run leaf-move: the leaf buffer move and release 1.3
===================================================

Run leaf-move takes the routed database of run release-1.3 (``5_2_route.odb``,
built from an empty ``build/`` at commit 9a80751) and runs the ECO stage again
with the clock move of commit 36d3438, then the final, GDS, view and picture
stages, sign-off and the own checks. It is the layout of release 1.3.

The slew that failed release-1.3
--------------------------------

Run release-1.3 failed sign-off on the slew at eight register clock pins,
63.8 ps at TT against 60 ps. Reading its final database with sign-off's TT
parasitics (``flow/eco_clock.tcl``'s figures, and a one-off script that listed
every clock pin over 55 ps with its net, not committed) gave the cause. The pins are the
decoder's table write registers on
``clknet_4_11__leaf_u_decoder.u_write_gate.gated_clk``. Its driver,
``clkbuf_4_11__f_u_decoder.u_write_gate.gated_clk`` (BUFx12f, SLVT), stood at
(136.8, 99.4) um. Its 11 loads lie at x 161 to 170 um and y 99 to 109 um, 25
to 33 um east of it. The net carried 12.9 fF of wire and 4.2 to 5.4 fF of pins.
On sign-off's parasitics of the routed database the pins read 65.7 ps at SS. The
tree and global-route stages had read at most 54.6 ps on estimated wires.

``runs/release-1.3.rst`` names the net ``clknet_4_2__leaf_...``, with 12
registers within about 25 um of the driver. That is wrong: the net, its
driver's place and its loads are as given here.

Two more leaves were near the limit: ``u_geometry.center_clk``'s leaf
``clkbuf_3_7__f`` at 59.0 ps at SS (56.6 ps at TT), with 9 of its 10 loads 35 to 40 um
north of it, and ``clkbuf_4_5_0`` of ``u_endpoints.g_link[0]``'s velocity
clock at 56.8 ps.

The move
--------

Commit 36d3438 widens the ECO's clock move. A tree buffer is moved to the
middle of its loads if one of its loads reads over 300 ps (as before), or if
one of its register clock pins reads over 56 ps at SS
(``ECO_CLOCK_PIN_SLEW_LIMIT``) on sign-off's parasitics. SS read about 3% over
TT on the failing net (65.7 against 63.8 ps), so 56 ps at SS leaves about 5 ps
below sign-off's limit at TT. Decap within 3 um and one row of the new place is
removed before the legalization, and the stage fails if a buffer lands more
than 5 um from the middle of its loads.

A trial of that script on release-1.3's routed database first ran without
the decap clearing. It legalized the decoder's leaf buffer 16.5 um from the
middle of its loads, so the clearing and the distance check were added. With
them, the trial and then the run placed every buffer within 1.7 um:

================================================================  =============  ==============  =====  ==========
Buffer                                                            From (um)      To (um)         Loads  Worst (SS)
================================================================  =============  ==============  =====  ==========
``clkbuf_3_7__f_u_geometry.center_clk``                           (72.8, 122.8)  (83.2, 159.0)   10     59.0 ps
``clkbuf_2_3_0_u_endpoints.g_link[1].record_clk``                 (73.7, 39.1)   (18.7, 59.9)    13     358.3 ps
``clkbuf_4_5_0_u_endpoints.g_link[0].u_velocity_gate.gated_clk``  (54.5, 92.3)   (60.1, 90.5)    8      56.8 ps
``clkbuf_4_11__f_u_decoder.u_write_gate.gated_clk``               (136.8, 99.4)  (165.4, 103.7)  11     65.7 ps
================================================================  =============  ==============  =====  ==========

Eleven decap cells were removed. The second buffer is release-1.3's move of the
record clock, which the widened rule keeps.

The ECO stage
-------------

``make gds views spare-map scan-view pictures THREADS=8`` at commit 36d3438
started at 03:09 UTC on 27 December. Every stage up to route-timing was
current and was not run again. The ECO stage (``flow/eco.sh``):

- Clock move and route of the 8 nets: 34.8 min, 37.1 GB peak, 0 markers on
  the ECO's nets and cells.
- Sign-off's parasitics and slack on ``5_2_clock.odb``: setup +31.2 ps; hold
  -44.3 ps at FF on 99 endpoints, on link 1's ``staged_record`` to
  ``velocity`` paths below the moved record clock buffer, as in release-1.3.
- The flow read the worst clock pin at 54.2 ps at SS on the extracted wires.
  No pin was over 60 ps, against 11 before.
- Timing repair: 345 Vt swaps for hold, no setup swap, 0 ``scan_in`` swaps.
  Then hold cells: 76 cells changed and 152 nets routed again.
- ECO route: 36.1 min, 37.1 GB peak, 0 markers.
- The final database read setup +20.6 ps at SS and hold +2.5 ps at FF on the
  flow's extraction.

The final, GDS, views, spare map, scan view and route picture followed. At
04:58 the views were copied into ``views/`` and committed as da29bb4, with
``runs/route.png``. Against release-1.3's views, only arcs of the moved
leaves' registers changed: the latest ``core_clk`` register arrival at SS moved
by 0.1 ps, and one flop changed flavour.

Before sign-off, a reading of the final database with TT libraries and the
flow's SPEF found no clock pin over 50 ps.

Sign-off and own checks
-----------------------

``make signoff-record THREADS=8`` ran beside ``make own-checks THREADS=6``,
from 04:58 to 05:31 UTC::

    PASS  clocks       16 of 16 items passed, 1081 s
    PASS  slack        36 of 36 items passed, 542 s
    SIGNOFF PASS ray_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``, committed as ee2a8e9. The own checks ended with
exit status 0, and each bad input failed as it must:

- View SDC: 1,648 port slacks within 0.5 ps.
- Scan chain view: 8 chains, 17,319 flops.
- Liberty against flat timing: 1,108 arcs. The bad input had 144 arcs outside.
- LEF against netlist and GDS: 291 pins.
- Four engines timed from the views: 4,292 port checks, 0 misses.
- Spare coverage: every cell within 25 um of a full group. The bad input had
  2,291 cells farther.
- SLVT share: 4.57%. The bad input read 98.92%.
- Scan shift of all 8 chains on the final netlist, and the four-state
  simulation.

==========================================  ===================================
Sign-off figure                             leaf-move
==========================================  ===================================
Setup at SS, TT, FF (``func``)              +31.2, +174.4, +246.4 ps
Hold at SS, TT, FF (both modes)             +21.9, +15.3, +2.5 ps
Clock pin slew at TT                        48.4 ps (limit 60), 0 pins over
``core_clk`` mean register arrival          350.1 ps at SS, 222.4 ps at FF
``core_clk`` register skew at SS            111.6 ps (``make clock-levels``)
Port skew (worst, ``shift`` at SS)          60.6 ps (limit 500)
Power at TT                                 108.9 mW
Static IR drop                              1.05% VDD, 1.36% VSS
Wire length                                 797,050 um
Standard cell area                          17,783 um2
SLVT share of cells                         4.57%
Timed endpoints                             71,564
Mutants, control mutants                    93.3%, 90.0%
Line and branch coverage                    99.7%, 99.5%
==========================================  ===================================

Misses
------

- Hold at FF is +2.5 ps, under the 5 ps aimed at. The paths run from link 1's
  ``staged_record`` to ``velocity``, below the record clock buffer that the
  ECO moves. The ECO's repair left 6.0 ps on the parasitics read before its
  route. After the route of the 152 changed nets, the flow and sign-off both
  read +2.5 ps.
- ``core_clk`` register skew is 111.6 ps at SS, against an aim of 90 ps.
- The leaf move belongs in the tree stage. There, the global-route estimate read
  at most 54.6 ps where sign-off then read 65.7. The ECO mends it after the
  route instead, at the cost of a second ECO route (about 35 min).
- ``make check-route-repeat`` was not run on this build.

Release run
-----------

A clean clone of commit ee2a8e9 under ``/work``, beside the locked files, had a
``build/`` that linked to this build's flow, synthesis, simulation and
view-check folders, with a sign-off folder of its own. ``signoff lock`` gave
LOCK PASS. ``signoff run signoff/ray_engine.toml -j 8 --release`` then ran
from 05:32 to 05:59 UTC::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1560 s
    PASS  routing      6 of 6 items passed, 1589 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ray_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Its 16 recorded figures equal ``runs/signoff.csv``. Commit ee2a8e9 is release
1.3.

CI
--

``.ci/run`` ran on a fresh clone of commit ee2a8e9 with an empty ``HOME`` and a
bare ``PATH``, beside the release run, from 05:32 to 06:04 UTC. It passed:
``make check: 16 passed, 0 failed``. It passed again on a fresh clone of
commit 9170fdd (the records), from 06:05 to 06:35 UTC: ``make check: 16
passed, 0 failed``. The commits after 9170fdd change comments and documents
only.
