Sixth full pass
===============

Run route-sixth is the third layout of the frozen RTL (commit 0631d6d). It is
the first in which the ECO repairs hold by Vt swaps, with no cell moved and no
wire changed (commit a28d7ce). ``make`` rebuilt it from the tree stage on the
build machine of route-fifth, since the shift constraints (C9, commit e494b53)
are an input of that stage. The stages ran at 4 threads up to global route and
at 8 from detailed routing on.

What changed
------------

* The ECO stage (``flow/eco.tcl``) first swaps cells on the failing hold paths
  to the next slower Vt flavour (``flow/hold_vt_swap.tcl``). The LEF views of
  a cell's LVT and RVT flavours differ only in their implant layers
  (``LVTN``/``LVTP`` against ``RVTN``/``RVTP``), which the LEF files of the
  platform show for every one of its 212 cells, so a swap keeps the routed
  database routed. Buffering, legalisation and the incremental detailed route
  remain as the fallback where swaps fall short.
* Nothing before the ECO changed in the layout: the shift constraints of C9
  reach the tree stage only through its shift-mode hold repair, which ignores
  hold from registers.

Synthesis to detailed route
---------------------------

The rebuilt tree-stage, global-route and routed databases are byte for byte
those of route-fifth (``cmp`` on ``5_cts.odb``, ``5_1_grt.odb`` and
``5_2_route.odb``), so the figures of route-fifth hold to detailed route:
setup +8.3 ps and hold -1.8 ps at global route, and the same router passes
(20,729, 2,547, 1,270, 38, then 0 markers). This time the detailed route
took 77.9 minutes at 8 threads, against 96.2 in route-fifth, with a peak of
48.5 GB (24 GiB of swap present, about 2 GB used)::

    [ 77.9 min] Wrote build/flow/5_2_route.odb
    Elapsed 4683.33 s, peak memory 48529300 kB

Experiment vt-swap
------------------

Before the ECO stage ran in ``make``, its swap procedure was tried on a copy
of route-fifth's routed database (the same bytes) with the SPEF of
route-fifth's ``route-timing`` stage, at 4 threads:

=================  =========  ==========  ==========  ========================================
Hold margin        Swaps      Setup (ps)  Hold (ps)   Note
=================  =========  ==========  ==========  ========================================
3 ps               106        +26.1       +3.2        taken
6 ps               206        +13.6       +3.3        no better hold, 12.5 ps less setup
9 ps               563        not read    +3.3        no better hold; only the stale figure
=================  =========  ==========  ==========  ========================================

Hold stops at +3.3 ps whatever the margin. The procedure skips a cell only
where it has no slower flavour or where the swap would take setup on one of
its pins below the 10 ps floor, so the endpoints still under 6 or 9 ps have no
such cell left on their worst path. The worst of them after the taken run is a
scan path with no cell between the registers, from
``u_endpoints.g_link[2].velocity[89]`` (QN) to
``u_endpoints.g_link[2].active_position[121]`` (SI), at +3.2 ps.
Setup is read from the worst path; the incremental
worst-slack figure after ``replace_cell`` read -695.6 ps where every path and
a fresh session read +26.1 ps, so the ECO judges by paths and the final stage
times the database again from its own extraction.

The 106 swaps: 57 ``SDFHx1`` launching registers (44 ``u_rotation``, 9
``u_decoder``, 2 ``u_endpoints``, 1 ``u_resets``, 1 ``u_leg_rx``), 44
``INVx1``, 3 ``AO21x1`` and 2 ``BUFx2``, all from LVT to RVT. They serve 80
``u_rotation`` ``stage_side`` endpoints, the 8 ``u_ray0`` ``wd_in`` pins and
18 others (``build/flow/5_3_eco_swaps.rpt``).

Route timing and ECO
--------------------

``make route-timing`` ran sign-off's ``parasitics`` and ``slack`` checks on
the routed database (364 s at 8 cores). Setup passes everywhere (worst
+27.4 ps at SS in ``func``). Hold reads +1.5 ps at SS, +0.9 ps at TT and
-4.9 ps at FF (53 endpoints, TNS -116.9 ps) in both modes: with the C9 bound
in the shift constraints, the shift mode now shares the functional mode's
hold figures, and the FIFO crossing no longer misses.

The ECO stage made the same 106 swaps as the experiment (its swap list is
identical) in 2.8 minutes at 5.1 GB, and wrote the database without any
detailed route::

    [  1.9 min] Routed, sign-off extraction: setup WNS 27.4 TNS 0.0 (slow), hold WNS -4.9 TNS -116.9 (fast)
    [  2.0 min] Vt swap round 1: 65 endpoints under 3.0 ps, 65 swaps
    [  2.0 min] Vt swap round 2: 41 endpoints under 3.0 ps, 41 swaps
    [  2.0 min] Swapped the Vt of 106 cells: worst setup path 26.1 ps (slow), worst hold path 3.2 ps (fast)
    [  2.0 min] Wrote build/flow/5_3_eco.odb: Vt swaps only, no cell moved and no wire changed
    Elapsed 165.27 s, peak memory 5133228 kB

The final stage's own extraction read setup +26.1 ps and hold +3.2 ps.

Sign-off
--------

The first ``make signoff`` (commit a28d7ce with the doc changes of b8ae34f
not yet made) passed every check, but failed ``slack``, ``rtl`` and
``routing`` on three rows of ``signoff/pending`` under which nothing failed
any more. Commit b8ae34f dropped them, and ``make signoff THREADS=8`` at that
commit (every stage stamped current, so only the own checks and the sign-off
run ran) ended::

    PASS  lvs          7 of 7 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 554 s
    PASS  power        4 of 4 items passed, 699 s
    PASS  slack        36 of 36 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  clocks       16 of 16 items passed, 1415 s
    PASS  rtl          7 of 7 items passed, 1432 s
    PASS  routing      6 of 6 items passed, 1898 s
    SIGNOFF PASS ray_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 32 minutes at 8 cores and wrote ``runs/signoff.csv``. Its
figures:

=======================  ==========================================================
Setup                    +26.1 ps at SS (``u_leg_rx`` vertical CORDIC stage 7 to 8),
                         +168.9 ps at TT, +243.6 ps at FF; shift +4.84 ns
Hold                     +1.5 ps at SS, +4.1 ps at TT, +3.2 ps at FF, the same in
                         both modes; worst at SS a scan path from
                         ``u_endpoints.g_link[2].staged_record[184]`` to
                         ``u_endpoints.g_link[1].velocity[149]`` (SI)
Clock                    ``core_clk`` mean arrival 467.1 ps at SS, register skew
                         120.5 ps (sign-off: 120.5 ps), port skew 53.7 ps,
                         clock pin slew 54 ps
Area                     134,059 standard cells and 6,033 taps, 60.72% of the
                         core; SLVT 2.82% of cells
Routing                  774,797 um of wire, 1,182,732 vias, 0 markers; DRC
                         0 violations (53,126 markers of 16 rules that stock
                         blocks break, not judged); LVS clean
Power                    106.7 mW on the workload at TT; static IR drop 1.13%
                         (VSS), 0.93% (VDD)
=======================  ==========================================================

Open after this run
-------------------

* Hold at SS has only +1.5 ps. The ECO swapped at the fast corner only; the
  SS path above has one register that can swap. A second ECO pass at the slow
  corner, tried on a copy of this run's routed database, swapped that one
  register (107 swaps in all) and read +9.4 ps at SS in the flow, with setup
  and FF hold unchanged.
* ``core_clk`` register skew 120.5 ps at SS against the 90 ps aim of C5; the
  port registers 25 ps late (C1).
