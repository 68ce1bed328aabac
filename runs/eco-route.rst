Run eco-route: the buffered ECO routed to the end
=================================================

Run eco-buffer left the buffered ECO's detailed route unconverged. This run
found why, changed the ECO route, and repeated the forced ECO of run
eco-buffer on a copy of route-ninth's routed database (``5_2_route.odb``,
sign-off's parasitics of that database, ``ECO_SCAN_IN_HOLD_MARGIN=60``). The
stage's scripts ran as ``make eco`` runs them, at 7 threads, followed by the
final stage, the GDS and sign-off's ``placement``, ``parasitics``, ``slack``,
``drc`` and ``routing`` checks.

Cause
-----

The ECO's edits were not the cause. The first pass of the router over route-ninth's routed database, read back
unchanged, gave nearly the counts of the ECO's route::

    unchanged database, first pass:   Number of violations = 451   (M1 111, M2 339, M3 1 metal spacing)
    ECO, first and second pass:       Number of violations = 474, 452   (the same, and 1 on M6 after the second)

The route stage itself had ended with 0 markers, so these markers come from
reading the routed wires back. The ECO's report named 230 nets. 196 of them
carry one of the tree's non-default rules (256 nets in all carry one, at
double spacing), and the others are their neighbours or the supply nets
(382 of the 452 markers pair a clock net with VDD or VSS, at pin vias and
beside the rails). Read back, the wires of the double-spaced nets break their
own rule in the router's eyes, and no pass can clear that, so every pass swept
the whole die for 21 minutes.

The first run with the marker sorting of ``flow/eco_markers.py`` and two passes
failed as it should have. Of its 452 markers, 4 lay within 5 um of an ECO cell
(clock nets against VDD, present in the base as well), and 1 was a real
spacing miss of the ECO net ``net13080`` against a VDD strap on M6.

Fix
---

The ECO route now lifts the non-default rules of all 256 nets while the router
runs and sets them again before the database is written. No ECO net carries
one. The route stops after at most eight passes beyond the first, and
``flow/eco_markers.py`` fails the stage on any marker that names an ECO net or
cell or lies within 5 um of an ECO cell (``make check-eco-markers`` checks it
on good and bad inputs).

Result
------

::

    [  0.0 min] ECO nets to route: 14, nets stripped after DRT-1231: 0
    [  0.0 min] Lifted the non-default rules of 256 nets for the route
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco_markers: 0 markers, 0 on the 14 ECO nets, the 9 ECO cells or within 5 um of them
    [ 41.5 min] Wrote build/flow/5_3_eco.odb
    Elapsed_2492.28_s_peak_36934576_kB

===========================================  ================  ==================
Figure                                       Before the ECO    After the ECO
                                             (routed database) (final database)
===========================================  ================  ==================
Setup at SS                                  +18.0 ps          +28.8 ps
Hold at SS, TT and FF (both modes)           +12.3/+11.9/+3.6  +12.3/+11.9/+6.1
Worst ``scan_in`` hold (``shift``)           25.1 ps           68.4 ps
Vt swaps                                     none              10 (``func``),
                                                               5 (``scan_in``)
Delay cells, nets routed again               none              9, 14
Decap cells removed                          none              29
ECO route markers                            none              0
ECO route time, peak memory                  none              41.5 min, 36.9 GB
===========================================  ================  ==================

The before column is sign-off's ``slack`` check on the routed database and the
``shift`` session's own measurement. The after column is sign-off's ``slack``
check on the final database with its own extraction, and the ``scan_in`` hold
of the ``shift`` session rerun on that database with sign-off's parasitics.
Sign-off's ``placement``, ``parasitics``, ``slack``, ``routing`` and ``drc``
checks all passed on the final database (SIGNOFF PARTIAL, 5 passed)::

    PASS  routing      6 of 6 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 1237 s
    figures: ... cell_area_um2=17921 wire_length_um=7.9085e+05 period_ns=0.9042 setup_slack_ns=0.028805 hold_slack_ns=0.006092

The ECO route took 9.5 minutes of pin access, 15.3 minutes for the first pass
and 15.7 for the second, which still swept the die for one marker.

Not checked
-----------

LVS, equivalence, power, the views, the own checks and the rest of sign-off
were not run on this database, since its 60 ps margin was forced for the
test. Route-ninth's tree
also differs from the flow's tree D.
