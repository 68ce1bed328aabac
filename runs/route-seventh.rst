Seventh pass: the ECO at both corners
=====================================

Run route-seventh reruns the ECO and everything after it on the routed
database of route-sixth, with the ECO of commit 5a128b0, which searches for
Vt swaps at the slow corner as well as the fast one. Route-sixth had signed
off with hold +1.5 ps at SS, on a scan path from
``u_endpoints.g_link[2].staged_record[184]`` (QN) to
``u_endpoints.g_link[1].velocity[149]`` (SI) that the fast-corner search
did not reach. ``make signoff THREADS=8`` at commit 5a128b0 reran the ECO,
final, GDS, views, pictures, the own checks and the whole sign-off run; every
stage before the ECO was stamped current from route-sixth.

ECO
---

The fast-corner pass made the 106 swaps of route-sixth. The slow-corner pass
then made one more: ``u_endpoints.g_link[2].staged_record[184]`` from
``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``. A last fast-corner pass found
nothing under the 3 ps margin::

    [  2.9 min] Swapped the Vt of 107 cells: worst setup path 26.1 ps (slow), worst hold path 3.2 ps (fast), 9.4 ps (slow)
    [  2.9 min] Wrote build/flow/5_3_eco.odb: Vt swaps only, no cell moved and no wire changed

Sign-off
--------

::

    PASS  lvs          7 of 7 items passed, 620 s
    PASS  slack        36 of 36 items passed, 814 s
    PASS  drc          3 of 3 items passed, 1179 s
    PASS  routing      6 of 6 items passed, 1801 s
    SIGNOFF PASS ray_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ===========  ===========  ==============================================
Corner     Setup (ps)   Hold (ps)    Worst hold path
=========  ===========  ===========  ==============================================
SS         +26.1        +9.4         ``g_link[0].staged_record[220]`` to ``velocity[28]`` (D)
TT         +168.9       +6.6         the same
FF         +243.6       +3.2         ``g_link[2].velocity[89]`` to ``active_position[121]`` (SI)
=========  ===========  ===========  ==============================================

The figures are the same in ``func`` and ``shift``. Against route-sixth, hold
rose by 7.9 ps at SS and 2.5 ps at TT; setup, FF hold, area, wire, power
(106.7 mW) and IR drop (1.13%) are unchanged, as are the routed picture and
the layout checks. ``runs/signoff.csv`` is this run's record.

Open after this run
-------------------

* The FF hold margin stays at +3.2 ps, on a scan path with no cell between
  its registers whose launching register cannot swap without taking setup
  below the 10 ps floor. More margin there needs a delay cell, that is a
  buffered ECO with its detailed route.
* ``core_clk`` register skew 120.5 ps at SS against the 90 ps aim of C5; the
  port registers 25 ps late (C1).
