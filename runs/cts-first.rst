First scan stitch and clock tree
================================

``flow/scan_stitch.tcl`` and ``flow/cts.tcl`` ran on the placed database of
run place-n10. This is a first pass toward routing and is not yet part of
``make check``.

Scan
----

Eight chains of 2,138 flops (one of 2,137) cover all 17,103 SDFH flops. The
core is cut into eight strips of equal flop count, west to east in the order
of the ``scan_in`` pins, and each chain snakes up and back down its strip, so
both ends lie at the south edge. The fabric flops come first in a chain, so a
chain changes clock at most once: two lockup latches (``scan_lockup_0_0`` and
``scan_lockup_1_0``, fabric_clk to core_clk). No chain ends on a synchronizer's
first stage. SDFH has only QN, so a bit reaches flop k inverted k - 1 times.
A trace from every ``scan_out`` back to its ``scan_in`` on the tree database
found all 17,103 flops.

Clock tree
----------

The SRAM clock pins are taken off the tree while it is built and then hung on
the register tree, so that they are clocked early.

=====================================  ==============  ==============
Item                                   Slow            Fast
=====================================  ==============  ==============
core_clk mean register arrival (ps)    457.3           269.4
core_clk register arrival spread (ps)  352 to 592      206 to 366
fabric_clk mean arrival (ps)           250.4           135.8
SRAM clocks ahead of register mean     52 to 69 ps     22 to 34 ps
=====================================  ==============  ==============

::

    [ 2.9 min] Before repair: setup WNS -423.8 TNS -15555.6 (slow), hold WNS -106.8 TNS -92460.3 (fast)
    [ 5.4 min] After setup repair: setup WNS -150.1 TNS -985.7, hold WNS -106.8 TNS -92433.9
    [ 7.1 min] After hold repair: setup WNS -150.1 TNS -1253.1, hold WNS 5.0 TNS 0.0
    [ 7.6 min] After legalizing: setup WNS -146.8 TNS -1252.5, hold WNS -1.6 TNS -3.9

Hold repair added 6,256 delay cells, about 4,900 of them on scan hops between
flops whose clocks arrive far apart. SLVT cells are 286 of 134,755 (0.2%).

Causes and next steps
---------------------

- The clock gates sit about 190 ps into the tree while the registers average
  457 ps, so the gated and free branches are far apart. Every remaining setup
  miss runs from ``tick`` into a clock-gate enable
  (``u_endpoints.g_link[*].u_position_gate`` and ``u_decoder.u_active_gate``,
  -147 to -122 ps). Repair cannot mend these. ``tick`` should be registered
  before it reaches the gates, or the gates balanced with their registers.
- The same skew makes most of the hold buffers on scan hops. Ordering the
  chains by clock-gate group would cut them.
- Legalizing after the hold repair left -1.6 ps, so a second hold pass must
  follow ``detailed_placement``.
- ``scan_en`` had no buffer tree because the func SDC holds it by case
  analysis, so the stitch script lifts that during ``repair_design`` (1,874
  buffers).
- A lockup latch's path to the next SI needs a crossing bound in the func SDC,
  which is now there, conditional on the latches existing.

Not run: routing, the shift simulation of the chains, and sign-off.
