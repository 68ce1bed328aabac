First detailed route
====================

Run route-first took the database of run cts-tick, with every port buffered
and the port registers clocked near the mean (commit f9d5b8b), through global
and detailed routing by ``make route THREADS=8``.

An earlier attempt on the database without those two edits routed to zero
markers in 112 minutes (peak 40.1 GB at 8 threads), and then stopped in the
fill step on DPL-0050: the filler list held RVT cells only, while the rows are
LVT. The database had not been written, so the route was lost. The route stage
now writes ``5_2_route_unfilled.odb`` before it fills, and lists the fillers of
all three flavours.

Port registers and buffers
--------------------------

A search from the ports through logic to the registers found every
``core_clk`` port register clocked 80 to 86 ps after the mean register
arrival (485.0 ps at the slow corner on the global-route estimate), while the
``fabric_clk`` ones lay within 10 ps of theirs. The east end of the tree is
late, and the port budgets count from the mean. ``flow/port_clocks.tcl``
gives each group of port registers on one leaf net a buffer of its own, fed
from the inner tree net whose arrival lands the group nearest the mean. On
placement estimates the 13 groups then lay 4 to 13 ps from the mean at the slow
corner and 9 to 14 ps at the fast one. 165 ports had no buffer of their own,
and ``flow/port_buffers.tcl`` gave each one.

Moving the port registers earlier cost setup on the paths into them and hold
on their scan hops::

    [  1.7 min] Hung 13 groups of port registers: setup WNS -83.7 TNS -4483.6 (slow), hold WNS -82.5 TNS -1717.7 (fast)
    [  3.0 min] Routed globally: setup WNS -102.4 TNS -16767.0 (slow), hold WNS -70.2 TNS -1554.6 (fast)
    [  9.9 min] After timing repair: setup WNS -10.5 TNS -70.8 (slow), hold WNS 4.5 TNS 0.0 (fast)

Global route found no overflow, and repair added 518 cells.

Detailed route and extraction
-----------------------------

``flow/route.tcl`` routed on M2 to M7 in 135 minutes at 8 threads (peak about
40 GB). The markers fell from 26,645 after the first pass to 22 by the eighth
and ended at 8 after 64 passes, all Metal Spacing on M3 between VSS and four
port-buffer nets at x = 227.5 um, y = 95 to 101.5 um, beside the west edge of
``u_tap_even_a``. The ECO stage ran with ``ECO_REPAIR=0`` and passed the
database on unchanged, because its rerouting of the whole block would have
taken about half an hour. Extracted timing (``build/flow/6_final.rpt``)::

    Final timing: setup WNS 1.8 TNS 0.0 (slow), hold WNS -2.4 TNS -9.9 (fast)

=====================================  ==============  ==============
Figure (``flow/report_signoff.tcl``)   Slow            Fast
=====================================  ==============  ==============
core_clk register arrival              356 to 525 ps   208 to 327 ps
core_clk mean register arrival         434.6 ps        256.8 ps
fabric_clk register arrival            227 to 256 ps   124 to 141 ps
=====================================  ==============  ==============

Utilization is 60.0% of the 258.552 x 170.640 um core (129,604 cells, 6,067
taps, 9 macros), and SLVT cells are 0.76% of the count. ``make scan-shift``
on ``build/flow/6_final.v`` passed all eight chains, and the register-column
check found every column register on its site.

Sign-off
--------

One whole ``signoff run signoff/ray_engine.toml -j 6 --record`` ran on the
routed GDS in both modes. These passed: lock, size, design, bench, coverage,
structure, crossings, equiv, placement, grid, macros, lvs, parasitics,
corners, exceptions. The failures, each also in ``signoff/pending``:

- gatesim and rtl: the bench fails on the synthesized netlist from the first
  tap set, and the rtl check finds 315 registers whose next state differs from
  the RTL, all in the angle path of the vectoring CORDICs. The final netlist
  equals the synthesized one (equiv passes), so synthesis is the step that
  differs. The cause is not yet found. The constant function ``atan_step``,
  called inside the generate loop, is the first suspect.
- power and ir: the workload fails on the final netlist for the same reason.
- slack: hold -2.4 ps at FF in func (12 scan hops), and -280 ps in shift from
  ``scan_in[3]`` to its first flop, because the flow repairs hold in func only.
- electrical: 6 D pins of ``u_leg_tx.u_horizontal.entry_x`` at 644 ps of slew
  (limit 320 ps).
- clocks: 12 clock pins at 67.8 ps of slew at TT (limit 60 ps).
- constrained: ``scan_out[*]`` have no output delay in the func SDC.
- sdc: the shift-mode output budgets, a limit that misstates the
  specification (pending since the first placement).
- routing: the 8 router markers on M3 beside ``u_tap_even_a``.
- drc: M8.S.1 (5,642 markers) and V8.S.1-2 (5,752) in the power grid's M8
  straps and M8 to M9 via arrays, on 98 of the die's 486 windows.

The verdict was SIGNOFF FAIL. Several checks that passed in full were marked
failed only because the pending list still held their rows from before
routing (structure, crossings, equiv, placement, grid, macros, lvs, antenna,
parasitics, corners, record); those rows are now removed. The run took about
36 minutes and wrote ``runs/signoff.csv`` with ``--record``.
