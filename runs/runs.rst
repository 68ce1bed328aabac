Runs
====

Every run that decided something, with the stage it reached. Slack is at the
slow corner (setup) and the fast corner (hold) with ideal clocks, OCV derates
and uncertainty, read from the placement report. Overflow and DRC count are
blank until the design is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - synth-first
     - 3cc6122
     - synthesis, N = 12
     - -86.5
     - -2.2
     - -22.1
     -
     -
     - 106,289 cells
   * - synth-n10
     - 602e67a
     - synthesis, N = 10
     -
     -
     -
     -
     -
     - 102,966 cells, 13,899 um2
   * - place-baseline
     - 602e67a
     - placement, N = 12, no columns
     - -257.3
     - -33.9
     - -21.4
     -
     -
     - 57.2% of 255.3 x 168.5 um
   * - place-columns
     - 79ae979
     - placement, N = 12, columns
     - -166.2
     - -47.9
     - -22.1
     -
     -
     - 58%
   * - synth-units
     - 79ae979
     - synthesis, N = 10, ABC target per unit
     - +71.5 (zero wire load)
     - 0
     - -22
     -
     -
     - 131,725 cells
   * - place-units
     - 79ae979
     - placement, N = 10, 131,725 cells, columns, setup repair
     - -130.9
     - -32.7
     - -19.2
     -
     -
     - 27,041 um2, 58%
   * - synth-bytes
     - 3a155e5
     - synthesis, N = 10, byte product stages
     - +71.6 (zero wire load)
     - 0
     - -22.1
     -
     -
     - 116,680 cells, 16,245 um2 with scan flops
   * - place-n10
     - 3a155e5
     - placement, columns, setup repair with SLVT allowed
     - +12.3
     - 0
     - -22.2
     -
     -
     - 24,900 um2, 56.0% of 258.8 x 170.6 um
   * - cts-first
     - 299c609
     - scan stitch and clock tree, repaired at both corners
     - -146.8
     - -1.3
     - -1.6
     -
     -
     - 134,755 cells, 6,256 hold cells
   * - cts-tick
     - 9b63c44
     - tick registered; clock tree, then global route with repair
     - -6.2
     - -0.05
     - +4.8
     - 0
     -
     - 134,955 cells after the tree, 6,802 hold cells
   * - route-first
     - f9d5b8b
     - port buffers and port clocks, global and detailed route, extraction
     - +1.8
     - 0
     - -2.4
     - 0
     - 8
     - 135,680 cells, 60.0% of 258.552 x 170.640 um
   * - route-second
     - 02edf0a
     - synthesis to GDS: names, no hieropt, shift hold, M8 straps
     - -40.2
     - -1.44
     - -0.4
     - 0
     - 0 router markers
     - 117,614 synthesized cells; extracted, ECO not applied
   * - route-third
     - e199dbe
     - scan stitch to GDS, leaf split, tie cells; whole sign-off run, ECO route stopped
     - -31.2 (sign-off)
     - -0.90
     - -0.4
     - 0
     - 4 router markers
     - 137,957 cells, 60.20% of 256.392 x 172.800 um
   * - rtl-known-bits
     - 0631d6d
     - synthesis and floorplan of the frozen RTL
     -
     -
     -
     -
     -
     - 117,799 synthesized cells; 56.02% of 256.176 x 172.800 um
   * - release-1.0
     - 990b9aa, 9dfab29
     - synthesis to views from an empty build/, same final DEF as route-seventh; view checks; signoff run --release
     - +26.1 (sign-off, final)
     - 0
     - +9.4 (SS), +3.2 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 60.72% of 256.176 x 172.800 um
   * - route-seventh
     - 5a128b0
     - ECO at both corners on route-sixth's routed database; 107 Vt swaps; SIGNOFF PASS
     - +26.1 (sign-off, final)
     - 0
     - +9.4 (SS), +3.2 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 60.72% of 256.176 x 172.800 um
   * - route-sixth
     - b8ae34f
     - frozen RTL, make from the tree stage to sign-off; ECO by 106 Vt swaps; SIGNOFF PASS
     - +26.1 (sign-off, final)
     - 0
     - +1.5 (SS), +3.2 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 60.72% of 256.176 x 172.800 um
   * - route-fifth
     - 0cdc2c4
     - frozen RTL, synthesis to final database, ECO route stopped (DRT-1231)
     - +27.4 (sign-off, routed)
     - 0
     - -4.9
     - 0
     - 0 router markers
     - 61% of 256.176 x 172.800 um
   * - route-fourth
     - 379e6db
     - frozen RTL, synthesis to detailed route, one-cut rail stacks
     - +8.3 (global route)
     - 0
     - -1.8
     - 0
     - 0 router markers
     - 61% of 256.176 x 172.800 um
   * - tree-options
     - fdd9c16
     - tree-only builds on release-1.0's scan database: builder's balancing, Vt of the tree, ICG size
     - -
     - -
     - -
     -
     -
     - mean arrival 371.0 to 486.4 ps (estimate)
   * - cts-second, cts-third, cts-fifth
     - 9cd07ee (working tree)
     - tree stage: no latency padding with the flow's balancing, builder's balancing, shared-net delays
     - +4.2, +18.4, +4.2 (tree stage)
     - 0
     - +4.7, +3.0, +4.7
     -
     -
     - 5,274, 6,161, 5,289 hold cells
   * - scan-order
     - 9cd07ee (working tree)
     - scan chains ordered by clock group on cts-second's tree, then repair
     - -155.5 (before repair)
     -
     - +5.0 (after repair)
     -
     -
     - 1,898 hold cells against 5,201
   * - route-memory
     - fdd9c16
     - 0th route iteration of release-1.0's global route under allocator settings
     -
     -
     -
     -
     -
     - 7.9 GB at 30% under jemalloc against 27.4 GB
   * - release-1.1
     - 4085584
     - signoff run --release from a clean checkout beside the locked files; SIGNOFF PASS, 30 passed
     - +26.2 (sign-off, final)
     - 0
     - +6.1 (FF), +0.7 (FF, shift)
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.10% of 256.176 x 172.800 um
   * - route-eighth
     - d68fb6c to acc8c0c
     - frozen RTL, make from an empty build/, reworked tree and scan order, ECO in both modes; SIGNOFF PASS
     - +26.2 (sign-off, final)
     - 0
     - +22.0 (SS), +6.1 (FF), +0.7 (FF, shift)
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.10% of 256.176 x 172.800 um
   * - route-ninth
     - bbecfdf to 40bbf3f
     - frozen RTL, spare groups and decap, tree B of tree-spares, route under jemalloc with decay 0; SIGNOFF FAIL on clocks (slew) and rebuilt
     - +28.8 (sign-off, final)
     - 0
     - +12.3 (SS), +6.1 (FF), +6.1 (FF, shift)
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.62% of 256.176 x 172.800 um
   * - eco-route
     - 3571c6b
     - buffered ECO forced at 60 ps on route-ninth's routed database, rules lifted in the ECO route
     - +28.8 (sign-off, final)
     - 0
     - +12.3 (SS), +6.1 (FF)
     - 0
     - 0 router markers, DRC passes (LVS not run)
     - 59.62% of 256.176 x 172.800 um
   * - route-tenth
     - 3571c6b
     - tree D of tree-spares from route-ninth's stitched database; SIGNOFF FAIL on rebuilt only
     - +6.1 (sign-off, final)
     - 0
     - +6.0 (SS), +5.2 (TT), +6.0 (FF), both modes
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.63% of 256.176 x 172.800 um

   * - eco-setup
     - 9182503
     - route-tenth's routed database, ECO with setup swaps on logic cells; SIGNOFF FAIL on rebuilt only
     - +24.3 (sign-off, final)
     - 0
     - +6.0 (SS), +5.2 (TT), +6.0 (FF), both modes
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.63% of 256.176 x 172.800 um
   * - release-1.2
     - 2577ac6 (build), 27c1e5d (release)
     - from an empty ``build/`` to sign-off in one command; SIGNOFF PASS, then the release run
     - +24.3 (sign-off, final)
     - 0
     - +6.0 (SS), +5.2 (TT), +6.0 (FF), both modes
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.63% of 256.176 x 172.800 um
   * - release-1.3
     - 9a80751 (to the route), cf5648f (ECO on)
     - mended input path, from an empty ``build/``; SIGNOFF FAIL on clock pin slew only (63.8 ps at TT, 8 pins)
     - +31.2 (sign-off, final)
     - 0
     - +21.9 (SS), +15.3 (TT), +2.5 (FF), both modes
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.31% of 256.176 x 172.800 um
   * - leaf-move
     - 36d3438 (ECO), da29bb4 (views), ee2a8e9 (sign-off record)
     - release-1.3's routed database, ECO with the leaf buffer move; SIGNOFF PASS (clock pin slew 48.4 ps at TT); release 1.3
     - +31.2 (sign-off, final)
     - 0
     - +21.9 (SS), +15.3 (TT), +2.5 (FF), both modes
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.31% of 256.176 x 172.800 um
   * - hold-margin
     - c333dc1 (ECO), 2b60e08 (views), dc742a3 (sign-off record)
     - release-1.3's routed database, ECO with the hold buffer repair to 10 ps; SIGNOFF PASS; release 1.4
     - +31.2 (sign-off, final)
     - 0
     - +22.0 (SS), +15.4 (TT), +9.3 (FF), both modes
     - 0
     - 0 router markers, DRC and LVS pass
     - 59.37% of 256.176 x 172.800 um

The records:

- :doc:`synth-first`
- :doc:`place-baseline`
- :doc:`place-columns`
- :doc:`place-n10`
- :doc:`mutants-first`
- :doc:`own-checks`
- :doc:`cts-first`
- :doc:`cts-tick`
- :doc:`route-first`
- :doc:`synth-names`
- :doc:`route-second`
- :doc:`route-third`
- :doc:`rtl-known-bits`
- :doc:`route-fourth`
- :doc:`route-fifth`
- :doc:`route-sixth`
- :doc:`release-1.0`
- :doc:`route-seventh`
- :doc:`tree-rework`
- :doc:`route-memory`
- :doc:`route-eighth`
- :doc:`release-1.1`
- :doc:`rebuild-1.1`
- :doc:`tree-spares`
- :doc:`route-repeat`
- :doc:`route-ninth`
- :doc:`eco-buffer`
- :doc:`eco-route`
- :doc:`route-tenth`
- :doc:`eco-setup`
- :doc:`release-1.2`
- :doc:`release-1.3`
- :doc:`leaf-move`
- :doc:`hold-margin`


The pictures (``place*.png``) are drawn from the placed database by the
picture step of ``flow/place.tcl`` with ``flow/layout_image.py``: each cell in
the colour of its unit and the macros in dark grey. ``place.png``,
``congestion.png`` and ``spares.png`` are from run release-1.3, and
``route.png`` from run hold-margin (the same placement and global route).
``route.png`` is drawn from its final database by ``flow/route_picture.tcl``
and ``flow/route_picture.py``: cells coloured by unit (gates numbered by
synthesis take the unit of their nearest named neighbour and are drawn
lighter), the scripted register columns dark, the M8 and M9 straps light blue
under the cells, and the worst setup path at SS on the flow's extraction
(+20.6 ps, from the port ``m_axis_tready`` to ``u_output.skid_data[84]``).
``congestion.png`` is the global-route usage over M2 to M7 in 2.7 um tiles,
drawn by ``flow/congestion_picture.tcl`` and ``flow/congestion_picture.py``.
``spares.png`` is drawn by ``flow/spare_map.tcl``: the 90 spare groups on the
placed cells, red for groups whose flops are both on ``core_clk`` and violet
for groups with one flop on each clock (no group has both on ``fabric_clk``),
the macros dark grey.
``place_units_n10.png`` from place-units, ``place_columns_n12.png``
from place-columns and ``place_baseline_n12.png`` from place-baseline.
