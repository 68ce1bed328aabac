Integration notes
=================

The emulator top carries four ray engines, each serving four links ahead of
the fading convolution array. This page lists what you need to place and
connect one of them.

Clocks and resets
-----------------

============  ==========================================================
Pin           Connection
============  ==========================================================
core_clk      1105.92 MHz, shared with the convolution array; east edge
fabric_clk    400 MHz stream clock of the fabric; west edge
core_rst_n    asynchronous, low for at least 32 core cycles
fabric_rst_n  asynchronous, low for at least 8 fabric cycles
============  ==========================================================

Assert both resets together at power-up. The two clocks are asynchronous, and
the block holds every crossing inside itself. Do not constrain paths between
the two clock domains at the top: the block's SDC bounds them with
``set_max_delay -ignore_clock_latency``.

After a core reset, every table is marked incomplete, so the fabric must
reload the cluster, ray and pattern tables before it sets ``run`` again. A
fabric reset alone keeps the configuration and the tap stream running.

Streams
-------

The input stream (``s_axis_*``) enters on the west edge and is timed with a
1.1 ns budget on each side of the block boundary, counted from the mean clock
arrival at the block's registers. The tap stream (``m_axis_*``) and ``tick``
leave and enter on the east edge with a 360 ps budget. ``tick`` must be a
one-cycle pulse on ``core_clk``, normally every 1,152 cycles. A tick that comes
less than ``3 N + 1,058`` cycles (1,088 at N = 10) after the last accepted one
is dropped and flagged as an overrun.

Hold ``m_axis_tready`` high where you can. Back-pressure only delays the drain,
but a set that has not drained by the next tick makes that tick be dropped.

Scan
----

``scan_en`` selects the scan path of every flip-flop and opens every clock gate.
The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on the south edge.
Hold ``scan_en`` low in functional operation and the functional inputs low
during shift. Both clock pins run at 100 MHz in the shift mode.
``scan_out`` is timed in the ``shift`` mode only. In the ``func`` constraints
it carries a zero output delay, so that it counts as constrained, and a false
path: in functional operation ``scan_en`` is low and nothing at the top may
sample ``scan_out``, whose value is then the last flop of each chain.

Physical views
--------------

The hand-off views are the GDS, the LEF abstract, the netlist, the SPEF, the
SDC of each mode and Liberty timing views at the SS and FF corners. ``make gds
views`` writes them from the final database:

======================================  ================================================
File                                    Contents
======================================  ================================================
``build/flow/6_final.gds``              layout, cells by reference, SRAMs as black boxes
``build/flow/views/ray_engine.lef``     abstract with pins and obstructions
``build/flow/views/ray_engine.v``       gate-level netlist without taps and fill
``build/flow/views/ray_engine_pg.v``    the same with supplies, taps and fill
``build/flow/views/ray_engine.spef``    extracted parasitics (the rules have one corner)
``build/flow/views/ray_engine_ss.lib``  timing view at SS
``build/flow/views/ray_engine_ff.lib``  timing view at FF
``constraints/ray_engine_*.sdc``        constraints of the func and shift modes
======================================  ================================================

Every port has a buffer of its own next to its pin, and the registers on port
paths are clocked near the mean register arrival from which the port budgets
count. The pin sides below are fixed by the floorplan script. Signal pins are on M4 (west and east) and M5
(south). The supply pins VDD and VSS are on M9, and M8 and M9 above the block
carry only its power grid. Route over the block on M8 and M9 only with power.

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output delays and hides hold misses at the top.

The SRAM views are typical only, so the timing through the macros is an
estimate with a 10% derate. The block's share of the static IR-drop budget is
2% per rail, with the macros counted at 3 mW each.
