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
