Fifth full pass
===============

Run route-fifth is the second layout of the frozen RTL (commit 0631d6d) and
the first to go through the ECO, final database, GDS, views and the whole
sign-off run. ``make`` built it on a new build machine from an empty
``build/``. It used the scripts of route-fourth up to detailed routing, and the
ECO stage of commit 5da941b, which repairs on sign-off's own parasitics. The
stages ran at 4 threads up to global route, and from detailed routing on at 8.

What changed
------------

* Nothing before the ECO. The stages from synthesis to global route gave the
  same figures as route-fourth, to the tenth of a picosecond (below), so the
  flow repeats exactly at a fixed thread count.
* The ECO stage first runs sign-off's ``parasitics`` and ``slack`` checks on
  ``5_2_route.odb`` (``signoff/ray_engine.toml`` names the database through
  its ``stage`` variable), and repairs on sign-off's SPEF of each corner
  (review case C4). The flow's own extraction is read first, so the log keeps
  the gap between the two.

Synthesis to global route
-------------------------

Synthesis gave 117,799 cells and 17,138 registers in 106 s. The floorplan is
56.02% utilized, and placement read setup +8.0 ps and hold -21.4 ps with
ideal clocks, as in route-fourth. The tree stage took 21.2 minutes and the
global-route stage 28.3::

    core_clk before: 16084 registers, 398.6 to 601.1 ps (spread 202.5, mean 491.3)
    pass 2: 57 of 149 groups moved, 450.8 to 597.1 ps (spread 146.3, mean 506.8)
    After hold round 1: setup WNS -14.0 TNS -113.6, hold WNS 3.8 TNS 0.0
    Buffered ports and ties placed: setup WNS -120.0 TNS -9182.4 (slow), hold WNS 3.8 TNS 0.0 (fast)
    Routed globally: setup WNS -148.7 TNS -13166.0 (slow), hold WNS -13.9 TNS -358.2 (fast)
    After timing repair: setup WNS 8.3 TNS 0.0 (slow), hold WNS -1.8 TNS -1.8 (fast)

The tree stage added 7,706 hold cells and 294 setup cells, and global route
2,410 cells, for 61% of the core.

Port registers in the tree stage (C1)
-------------------------------------

The port registers were measured on the tree-stage database with estimated
parasitics, against the mean arrival of all ``core_clk`` registers. The 219
``core_clk`` registers on port paths arrive 25.1 ps after the mean at SS and
23.6 ps after it at FF (from -7.8 to +30.5 ps). Ten of the fourteen groups
that ``hang_port_registers`` hangs, about 190 registers, hang from one tree
net, ``delaynet_10_core_clk``, each through its own buffer 72 to 96 um away.
The procedure predicts each group's arrival from the tap's arrival before any
buffer is hung, so it leaves out the load that the other nine groups add to
that net. It predicted 494 to 503 ps against a mean of 491 ps; after the
clock-group moves, the groups read 38.4 ps late at SS and 30.0 ps at FF.

Experiment cts-rehang (a second checkout of commit 5da941b) hung the port
buffers again after the moves. Each buffer was fed from the tree net that
gave the smaller of the larger misses at the two corners, using measured
arrivals at both. It moved one buffer of fourteen: the sole register of
``port_clock_14`` went from +27.6/+18.2 ps to -4.6/+2.6 ps (SS/FF). For the
other groups no tree net within 120 um came nearer by 5 ps, because moving a
group onto another tap does not lighten the shared one in that estimate.
Hold cells (7,704 against 7,706) and setup after the tree (-11.8 ps against
-14.0 ps) hardly moved, so the change was not taken into the flow. The fix
still open is to hang the groups one at a time on measured arrivals, with no
more than a few buffers on one tree net.

Detailed route
--------------

The first detailed route of this run was killed by the kernel's out-of-memory
killer after 83 minutes, at 49.0 GB resident, with 38 markers left after its
fourth pass. The build machine has 47 GiB of memory and no swap, and the
route-fourth route had peaked at 48.8 GB on the same database. The stage was
started again after a 24 GiB swap file was added to the build machine. The
router's memory goes mostly to fixed shapes: its region query holds 3.76
million V1 and 2.78 million M1 shapes, the rail vias and rails of the grid.

The second start ran to the end with the same passes as route-fourth::

    [INFO DRT-0199]   Number of violations = 20729.   (first pass)
    [INFO DRT-0199]   Number of violations = 2547.    (second pass)
    [INFO DRT-0199]   Number of violations = 0.
    [ 96.2 min] Routed in detail, 0 markers left
    Elapsed 5798.07 s, peak memory 48958964 kB

Sign-off timing of the routed database (C4)
-------------------------------------------

``make route-timing`` ran sign-off's ``parasitics`` and ``slack`` checks on
``5_2_route.odb`` (parasitics 404 s, slack 405 s at 8 cores). Every setup item
passes, in both modes at all three corners; the worst is +27.4 ps at SS in
``func``, ``u_geometry.link_4[1]`` to ``u_geometry.out_tx_x[23]``. The C1 path
from ``m_axis_tready`` no longer binds: the outputs' own setup has 297 ps to
spare. Hold fails:

=====================  ===========  =========================================================
Item                   Worst        Endpoints
=====================  ===========  =========================================================
hold/func/FF           -4.9 ps      53: 40 ``u_rotation`` ``stage_side`` bits, 8 SRAM
                                    ``wd_in`` pins of ``u_ray0`` and 5 others
hold/shift/SS          -245.8 ps    474, all from ``u_fifo.g_entry[*].word`` into ``u_decoder``
hold/shift/TT          -192.9 ps    474, the same
hold/shift/FF          -170.3 ps    530: 477 from the FIFO entries, and the 53 of func
=====================  ===========  =========================================================

The shift-mode misses are the FIFO crossing. The shift constraints bound it in
neither direction: their comment held that with ``scan_en`` high the entries
reach no D pin, but the scan flops' Liberty keeps a hold arc on D with no
condition on SE, so the timer checks those pins, with the core tree about
260 ps behind the fabric tree. The fix gives the crossing the same pair as in
``func`` (``set_max_delay -ignore_clock_latency`` and ``set_false_path
-hold`` from ``u_fifo.g_entry*.word*`` to ``core_clk``). The same checks on
the same database with the fixed shift constraints (``--out
build/signoff/shift_fix``, run from a second checkout) left only the 53 hold
misses of ``func``, now also in ``shift`` at FF (-4.9 ps).

The gap that C4 asked for is gone at this stage. The ECO's log reads the same
figures on the flow's extraction and on sign-off's SPEF, and both equal
sign-off's own::

    [  1.0 min] Routed, flow extraction: setup WNS 27.4 TNS 0.0 (slow), hold WNS -4.9 TNS -116.9 (fast)
    [  2.0 min] Routed, sign-off extraction: setup WNS 27.4 TNS 0.0 (slow), hold WNS -4.9 TNS -116.9 (fast)

From global route to sign-off, setup rose from +8.3 to +27.4 ps and hold fell
from -1.8 to -4.9 ps.

ECO
---

The ECO read sign-off's SPEF and repaired 53 hold misses in under a minute::

    [  2.7 min] Repaired: setup WNS 26.1 TNS 0.0 (slow), hold WNS 8.0 TNS 0.0 (fast)
    [  2.8 min] Changed 291 cells, dropped the wires of 580 nets (0 for markers), 0 left without a global route

Its detailed route still swept the whole die in each pass. The first three
passes took 20, 14 and 14 minutes at 44 GB, with 884, 562 and 559 markers.
Then, 54 minutes in, the router stopped with ``DRT-1231`` on a pin of a cell
the ECO had not touched (``u_decoder.link_reference[26]/SI`` has no access
point). Peak memory was 45.6 GB. The known remedy is to destroy that net's
wires too and route again, but that would need another hour, and the session
had none left. C7 stays open.

The final database, GDS, views and pictures were made from the unrepaired
routed database, with ``ECO_REPAIR=0 make -j3 gds views pictures THREADS=8``.
The stage stamps do not record ``ECO_REPAIR``. The final report reads setup
+27.4 ps and hold -4.9 ps (TNS -116.9 ps). A whole sign-off run on that
database was started and then stopped unfinished, to leave time for CI.
``runs/route.png`` and ``runs/congestion.png`` are drawn from this run.

Open after this run
-------------------

* Hold at FF: -4.9 ps on 53 endpoints in both modes. The ECO fixes them on
  sign-off's parasitics; its route has to get past ``DRT-1231``.
* The shift-mode crossing fix (C9) came after the tree stage. Its SDC is an
  input of the tree stage (the shift hold repair sources it), so ``make``
  will rebuild from the tree stage. That repair ignores hold from registers,
  so the layout should come out the same.
* Port registers (C1) still hang 25 ps late at both corners. Setup has
  297 ps to spare at the outputs, but hold cells stay at 7,706.
