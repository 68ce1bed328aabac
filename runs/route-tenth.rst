Run route-tenth: tree D routed and signed off
=============================================

Route-ninth was routed on tree B, whose FIFO leaf failed sign-off's clock slew.
This run built the flow's tree D on route-ninth's placed and stitched database
(``4_1_scan.odb``, the same file) and ran ``make signoff THREADS=8`` from the
tree stage on, with the flow of commit 3571c6b. Synthesis to scan stitching
were carried over from route-ninth's build, so this is a trial layout, not a
rebuild from an empty ``build/``.

Sign-off ended with SIGNOFF FAIL, 28 passed. Only ``rebuilt`` failed, since
the views in ``views/`` are still release 1.1's. ``clocks`` now passes, with
50.8 ps of clock pin slew at TT.

Results
-------

The tree stage repeated run tree-spares' D exactly (mean register arrival
390.5 ps at SS, 2,225 hold cells). The global route had no overflow and
+5.6 ps of setup after repair. The detailed route took 94.0 min at 8 threads
with a 37.3 GB peak and ended with 0 markers. The routed database read
+6.1 ps of setup and -1.8 ps of hold at FF on sign-off's parasitics, and the
ECO mended the hold with 27 Vt swaps. The ``scan_in`` paths had 29.6 ps, so no
delay cell was needed.

==========================================  ==============  ==============
Figure (sign-off)                           route-ninth     route-tenth
==========================================  ==============  ==============
Setup at SS                                 +28.8 ps        +6.1 ps
Hold at SS, TT, FF (both modes)             +12.3/+11.9/    +6.0/+5.2/
                                            +6.1 ps         +6.0 ps
``core_clk`` mean arrival at SS             355.4 ps        358.8 ps
``core_clk`` register skew at SS            133.0 ps        104.0 ps
Clock pin slew at TT                        88.1 ps         50.8 ps
Port skew                                   not kept        60.1 ps
Power at TT                                 108.22 mW       108.75 mW
Clock power                                 11.31 mW        11.89 mW
Leakage                                     1.46 mW         1.46 mW
Static IR drop                              1.26%           1.54%
Wire length                                 790,851 um      789,728 um
Utilization                                 59.62%          59.63%
SLVT share (cells)                          not kept        4.58%
==========================================  ==============  ==============

The own checks passed: register columns, spare coverage (and the run without
the south row of groups failed as it must), utilization and SLVT share, clock
levels, scan shift of all 8 chains (2,164 and 2,165 flops, spare flops
included), four-state, and the view checks with their bad inputs, the scan
chain view among them.

What is missed
--------------

Setup at SS fell to +6.1 ps, against the aim of 20 ps. The worst path is the
one of every earlier layout, ``u_geometry.link_4[0]`` to
``u_geometry.out_rx_x[33]``, but its launching register is now clocked 90 ps
after its capturing one (413 ps behind ``g_stage_gate[4]`` against 323 ps
behind ``g_stage_gate[5]``). The balancing moves gates by arrival alone, and
tree D left these two gates far apart. The ECO found 5 endpoints under 22 ps
and no swap that helps.

The ``core_clk`` mean (358.8 ps, aim 350 ps) and skew (104.0 ps, aim 90 ps)
are both closer than route-ninth's but still over, and hold at TT is
+5.2 ps, only 0.2 ps above its aim. The tree needs a balancing step that weighs the
setup of gate-to-gate paths before the release build.
