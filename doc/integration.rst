Integration notes
=================

The emulator top carries four ray engines, each serving four links ahead of
the fading convolution array. This page gives what the top needs to place,
connect, clock, power and time one of them. Figures come from the views of
release 1.4, the layout of run hold-margin (record ``runs/hold-margin.rst``),
unless another run is named; the tables in
`View tables`_ are generated from the committed views.

Hand-off views
--------------

``make views`` writes every view from the final database
(``build/flow/6_final.odb``) into ``build/flow/views``; ``make gds`` writes the
layout. The LEF, Liberty and SDC files are committed in ``views/``, and sign-off
(``[[rebuilt]]`` in ``signoff/ray_engine.toml``) holds them equal to the rebuilt
ones. The netlists, the SPEF and the GDS are not committed, as the
specification keeps netlists, SPEF and GDS out of the repository; their
checksums for each release are in ``doc/release_notes.rst``.

=========================================  ==================================================
File                                       Contents
=========================================  ==================================================
``views/ray_engine.lef``                   abstract: outline, signal pins on M4 and M5,
                                           supply pins on M9, obstructions on M1 to M8
``views/ray_engine_ss.lib``                timing view at SS, func mode, late paths
``views/ray_engine_ss_early.lib``          the same with early clock-to-output tables
``views/ray_engine_ff.lib``                timing view at FF, func mode, late paths
``views/ray_engine_ff_early.lib``          the same with early clock-to-output tables
``views/ray_engine_ss_arrival.sdc``        mean clock arrival at the registers at SS
``views/ray_engine_ff_arrival.sdc``        mean clock arrival at the registers at FF
``views/ray_engine_func_ss.sdc``           the block's constraints, func mode, at SS
``views/ray_engine_func_ff.sdc``           the block's constraints, func mode, at FF
``views/ray_engine_shift_ss.sdc``          the block's constraints, shift mode, at SS
``views/ray_engine_shift_ff.sdc``          the block's constraints, shift mode, at FF
``views/ray_engine_scan.def``              scan chains as a DEF SCANCHAINS section
``views/ray_engine_scan_chains.csv``       every scan element in shift order, with its
                                           clock port and edge
``views/ray_engine_spares.csv``            spare cell groups: group, centre, clock,
                                           instance, cell and place
``build/flow/views/ray_engine.v``          gate-level netlist without taps and fill
``build/flow/views/ray_engine_pg.v``       the same with supplies, taps and fill
``build/flow/views/ray_engine.spef``       extracted parasitics, one file for both corners
``build/flow/6_final.gds``                 layout; the SRAM macros are empty cells
=========================================  ==================================================

Each Liberty view is written in a session with only its own corner loaded,
from the func constraints without their ``set_driving_cell`` lines: with
several corners loaded the fast view takes the slow clock-to-output delays,
and a driving cell on the clock port is counted into every arc.

The arcs are nominal. ``write_timing_model`` leaves the SDC's OCV derates out,
so the top applies its own (the block signs off with 5% on cells and nets and
10% on the macros). ``write_timing_model`` also gives each output a single
clock-to-output arc, taken from the late path; the early path was 12 to 90 ps
shorter (the most at ``s_axis_tready``), which would make hold at the top
optimistic. ``flow/views.tcl`` therefore writes a second view per corner,
``*_early.lib``, whose clock-to-output tables hold the earliest arrival at
each output, per output edge and load, timed in the same session. Read both::

    read_liberty -max views/ray_engine_ss.lib
    read_liberty -min views/ray_engine_ss_early.lib

The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which only a propagated clock takes: time the engines with propagated clocks.

The extraction of the views uses the platform's cut resistances, which the
technology LEF lacks, so the view SPEF equals sign-off's extraction apart from
its date line (compared on the final database of run route-seventh). The
extraction rules hold one process corner, so one SPEF serves SS and FF.

The block's own constraints (``constraints/ray_engine_func.sdc`` and
``constraints/ray_engine_shift.sdc``) give each port budget against the clock
pin of the register nearest the mean clock arrival, through sign-off's
``/opt/signoff/sdc.tcl``, which is not part of the hand-off.
``flow/views.tcl`` therefore writes a hand-off SDC for each mode in each
corner's session, with every budget given against the block's clock pin. The
timer counts a ``-max`` delay from the late clock arrival at the reference
register and a ``-min`` delay from the early one, so the hand-off SDC adds
that arrival to each input delay and takes it from each output delay. The
port slacks are then those of the block's own SDC. A comment above the port
delays gives the mean arrival, the register and its two arrivals. The file
propagates the clocks itself: read it with the libraries of its corner, the
netlist and the SPEF, and nothing else. Its delays hold for the final
database they were written from.

Each mode has files of its own because ``scan_en``, held high in the ``shift``
mode, changes the arcs of the clock gates: at SS the mean arrival of
``core_clk`` is 351.0 ps in the ``func`` mode and 341.1 ps in the ``shift``
mode. Note that these means include the ``BUFx2_ASAP7_75t_R`` that the SDC
sets as driving cell of every input, the clock pins included. The arrival
files and the Liberty views count from the clock pin without it (315.9 ps).

Checks on the views
^^^^^^^^^^^^^^^^^^^

``make check-views`` runs four checks on the built views, each also on a bad
input that must make it fail:

- ``tests/views/check_view_sdc.py`` (also ``make check-view-sdc``) reads
  each hand-off SDC in bare OpenSTA with the cell libraries of its corner,
  the netlist and sign-off's parasitics, and nothing else. The file must not
  source a file or name sign-off's Tcl, a reference pin or a quiet object
  query, and it must read without a message. Every input must have an input
  delay, a clock or case analysis, and every output an output delay. The
  worst setup and hold slack of every port must lie within 0.5 ps of its
  slack under the block's own SDC, read in OpenROAD on the final database
  with the same libraries and parasitics. The bad input is the ``func`` SDC
  at SS with ``m_axis_tready`` misspelled.

- ``tests/views/check_view_timing.py`` times every port flat (netlist, cell
  libraries, sign-off's parasitics) and through the views, under the same
  port constraints, at SS and FF. Every arc of the views (setup and hold of
  each input, late and early clock-to-output of each output) must lie within
  2 ps or 2% of the flat one. The bad input is a fast view written with both
  corners loaded (``tests/views/two_corner_view.tcl``).
- ``tests/views/check_view_abstract.py`` holds the LEF's pins to the ports of
  the netlist with supplies, and every pin rectangle to a GDS pin shape of the
  same name on the same layer; supply straps are traced to their net through
  M8, V8 and M9. The bad input is the LEF with ``tick`` moved 1.08 um
  (``tests/views/move_pin.py``).
- ``tests/top/emulator_top.py`` builds a top from the abstract's pins with
  four engines in a column, 20 um apart, west edges to the fabric and east
  edges to the convolution array, places its pins, estimates wires from
  placement and times every top port at SS and FF from the LEF and Liberty
  alone, with the block's budgets (``tests/top/emulator_top.sdc``). It runs in
  ``make check`` on the committed views, and in ``make check-views`` on the
  built ones.

Results are in ``runs/hold-margin.rst``.

Clocks
------

============  ==========================================================
Pin           Connection
============  ==========================================================
core_clk      1105.92 MHz (904.2 ps), shared with the convolution array; east edge
fabric_clk    400 MHz (2.5 ns) stream clock of the fabric; west edge
============  ==========================================================

The two clocks are asynchronous, and the block holds every crossing inside
itself: do not time paths between them at the top. The block's SDC bounds
them with ``set_max_delay -ignore_clock_latency``.

Insertion delay from each clock pin to the block's registers and macros is
in `Clock insertion`_ at SS and FF. The block's port budgets count from the
mean arrival at its registers (315.9 ps for ``core_clk`` and 135.1 ps for
``fabric_clk`` at SS; 208.3 ps and 91.5 ps at FF). Balance the top's
registers that talk to an engine against that mean: a top register clocked at
the same time as the engine's mean register sees the budgets below as they are
written. ``views/ray_engine_CORNER_arrival.sdc`` gives the means as Tcl
variables, and ``tests/top/emulator_top.sdc`` shows the translation: with the
clock defined at the engine's clock pin, an input budget B becomes an input
delay of B plus the mean, and an output budget B an output delay of B minus
it.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers and
holds with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each
output. The top's side of each path owns the rest of the period.

=======================================  ==========  ======  ================================
Ports                                    Clock       Edge    Block side, each of setup and hold
=======================================  ==========  ======  ================================
``s_axis_tdata/tvalid/tlast`` (in)       fabric_clk  west    1.1 ns of 2.5 ns
``s_axis_tready`` (out)                  fabric_clk  west    1.1 ns of 2.5 ns
``m_axis_tdata/tvalid/tlast/tuser``      core_clk    east    360 ps of 904.2 ps
``m_axis_tready``, ``tick`` (in)         core_clk    east    360 ps of 904.2 ps
``scan_in``, ``scan_out``, ``scan_en``   both        south   2.5 ns of 10 ns, shift mode only
``core_rst_n``, ``fabric_rst_n``         own clock   east,   asynchronous, see `Resets`_
                                                     west
=======================================  ==========  ======  ================================

Every port has a buffer of its own next to its pin, and the registers on
port paths are clocked near the mean register arrival. `Port arcs`_ lists the
setup, hold and clock-to-output values of the views by port.

Streams
^^^^^^^

``tick`` must be a one-cycle pulse on ``core_clk``, normally every 1,152
cycles. A tick that comes less than ``3 N + 1,058`` cycles (1,088 at N = 10)
after the last accepted one is dropped and flagged as an overrun. Hold
``m_axis_tready`` high where you can. Back-pressure only delays the drain, but
a tick is dropped when the set that its update would fill, filled two updates
before, has not finished draining.

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized in the
block by two flip-flops in their own domain. Assert both together at
power-up, and hold each low for at least:

============  ===============================  ==========================================
Pin           Minimum low time                 Why
============  ===============================  ==========================================
core_rst_n    32 core cycles (28.9 ns)         reaches the fabric side in 9.3 ns, three
                                               times covered
fabric_rst_n  8 fabric cycles (20 ns)          empties both FIFO sides in 17.7 ns
============  ===============================  ==========================================

A shorter pulse may be missed or act in part. After a core reset every table
is marked incomplete and a clear sweep of 128 core cycles zeroes both tap
sets, so the fabric must reload the cluster, ray and pattern tables before it
sets ``run`` again. A fabric reset alone keeps the configuration and the tap
stream running. ``doc/interface.rst`` gives the full sequence.

The block's SDC bounds each reset pin to its first synchronizer stage by
``set_max_delay -ignore_clock_latency`` of one period of its clock (904.2 ps,
2.5 ns) with no hold check. The views time the reset pins as plain setup to
their clock (`Port arcs`_): at the top, constrain the reset sources as
asynchronous, with a maximum delay to the pin, not as synchronous inputs.

Scan
----

============================  ==================================================
Chains                        8, from ``scan_in[i]`` to ``scan_out[i]``
Flops                         17,319 SDFH flops, 180 of them spare: chains 0
                              to 6 of 2,165, chain 7 of 2,164
Lockup latches                2, where chains 0 and 1 pass from ``fabric_clk`` to
                              ``core_clk``
Inversion                     every flop passes QN to the next SI: a bit leaves
                              ``scan_out`` inverted once per flop (odd parity on
                              chains 0 to 5, even on chains 6 and 7)
Shift                         100 MHz on both clock pins, ``scan_en`` high;
                              chains end on ``core_clk`` flops
Test enable                   ``scan_en`` also opens every clock gate
============================  ==================================================

Hold ``scan_en`` low in functional operation and the functional inputs low
during shift. The top's constraints set the same case analysis as the block's:
``scan_en`` and ``scan_in`` at 0 in the ``func`` mode, ``scan_en`` at 1 in the
``shift`` mode. In the ``func`` constraints ``scan_out`` carries a zero output
delay, so that it counts as constrained, and a false path: nothing at the top
may sample it then. The Liberty views model the ``func`` mode only; shift-mode
timing of the scan ports rests on the ``shift`` SDC
(``views/ray_engine_shift_ss.sdc`` and ``views/ray_engine_shift_ff.sdc``)
and its 2.5 ns budgets. ``make scan-shift`` shifts a pattern through all 8
chains of the final netlist. The chains are ordered by clock group after the
tree is built, so their order differs from the placement stage's.

The order is handed off in two files that ``flow/scan_view.tcl`` (``make
scan-view``) traces port to port in the final database.
``views/ray_engine_scan.def`` gives each chain as a DEF SCANCHAINS entry
(``START PIN scan_in[i]``, an ``ORDERED`` list of every flop with ``( IN SI )
( OUT QN )`` and every lockup latch with ``( IN D ) ( OUT Q ) ( BITS 0 )``,
``STOP PIN scan_out[i]``), each chain in a partition of its own, so that no
tool moves elements between chains. ``views/ray_engine_scan_chains.csv``
lists the same elements with their cell, clock port and active edge.
``make check-views`` holds both to the final netlist's connectivity. The
spare flops (see `Spare cells`_) are on the chains like every flop.

Power
-----

=====================  ========================================================
Supply pins            ``VDD`` and ``VSS`` on M9 only, 47 straps each, 0.4 um
                       wide, 5.4 um apart per net, the nets alternating 2.7 um
                       apart, over the full core height (`Supply pins`_)
Block grid             M1 and M2 rails at 0.54 um, M8 straps 1.08 um apart
                       (covered by the M8 obstruction), M9 straps as above;
                       SRAM supply bars on M4 joined by M5 straps
Power                  108.9 mW at TT in the func mode on sign-off's workload
                       (test=workload, 9,666 ns of bench activity; run
                       hold-margin)
Static IR drop         1.05% (7.3 mV) on VDD and 1.36% (9.5 mV) on VSS,
                       with ideal supplies on all 47 M9 straps of each net
                       and 3 mW per SRAM macro (run hold-margin);
                       the limit is 2% per rail
=====================  ========================================================

The drop assumes each M9 strap is fed along its length. Join every strap of
the block to the top's grid on M9, for example with the top's M9 straps on the
same 5.4 um pitch running on through the block's; the top's own drop to the
block's straps comes on top of the block's.

Spare cells
-----------

The base layers carry 90 groups of spare cells, each within reach of the logic
around it, so that a logic fix after the base masks are made needs new metal
only. A group holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, an AOI21x1,
an OAI21x1, an AOI22x1, an OAI22x1, an XOR2x1, an AO22x1 (with an inverter on
its select, the library's 2-to-1 multiplexer) and two SDFHx1 scan flops, all
LVT, and two RVT TIELOx1 cells that tie every gate input and the flops' D
low. The gates and tie cells are dont_touch, and their outputs are open. The
spare flops are clocked from the tree (``core_clk``, or ``fabric_clk`` where
the FIFO's write side dominates) and sit on the scan chains. To use a spare,
disconnect its inputs from the tie net and wire it in metal. The map, one row
per cell, is ``views/ray_engine_spares.csv``, written by
``flow/spare_map.tcl`` (``make spare-map``), which also draws
``build/flow/spares.png``.

Decap
-----

Decap cells (DECAPx1 to DECAPx10, LVT) fill about half of the whitespace,
placed before the detailed route where the static analysis of the VDD grid
reads the most drop. They add about 160 pF between the rails, sized for a 5%
ripple from the charge that the logic and clock draw above their mean current
in the half-cycle after a ``core_clk`` edge (plan, Power). No tool here
analyses dynamic drop, so the figure is an estimate. The decap has no Liberty
view: the logic netlist leaves it out like the fill, and the power netlist
keeps it for LVS.

Layers and keep-outs
--------------------

- Signals use M2 to M7 inside the block (M1 carries no signal wire). Signal
  pins are on M4 (west and east edges) and M5 (south edge); `Pin map`_ gives
  every pin with its coordinate.
- The abstract obstructs M1 to M8 over the whole outline: route nothing of
  the top over the block below M9. M8 holds the block's straps 1.08 um apart.
- M9 over the block holds only the block's supply straps, which are its
  ``VDD`` and ``VSS`` pins; the abstract shows them as pins and no M9
  obstruction.
- There is no pin on the north edge. Leave a channel at the west, east and
  south edges for the pins; the test top uses 20 um between engines, and the
  block's own pin channel is 10 um.
- The GDS holds the SRAM macros as empty cells, since the kit gives them no
  layout: the top's stream must supply theirs.

Known misses and weaknesses
---------------------------

- Hold inside the block is +22.0 ps at SS, +15.4 ps at TT and +9.3 ps at FF
  in both modes (run hold-margin). Flat timing of a top may read hold inside
  a block a few ps worse than the block alone, so recheck the paths under
  10 ps in the top's flat timing.
- ``core_clk`` register skew is 111.6 ps at SS, over the 90 ps aimed at, and
  its mean register arrival 351.0 ps (run hold-margin). The port registers
  lie within sign-off's port skew limits.
- The SRAM models are typical only; timing through the macros is an estimate
  with a 10% derate.
- The views model the ``func`` mode only, with nominal arcs. The early view is
  the project's own: ``write_timing_model`` gives no early arc, and the view
  timing check is what holds it to flat timing.
- The reset pins' arcs in the views are plain setup arcs; their real bound is
  the block SDC's ``set_max_delay -ignore_clock_latency``.

View tables
-----------

.. include:: view_tables.rst
