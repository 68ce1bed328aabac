Second full pass
================

Run route-second rebuilt the block from synthesis with the fixes that run
route-first called for: synthesis without hierarchical optimization and with
registers named before optimization (record ``runs/synth-names.rst``), the M8
straps centred between the rails, a zero ``scan_out`` budget in the func
constraints, the hold repair of the ``scan_in`` paths in a shift-mode session,
and a hold margin of 10 ps at global route. The RTL is that of commit 1dea981.

Synthesis, floorplan and placement
----------------------------------

``make place THREADS=7`` (commit 8d0d02f for synthesis):

=====================================  ==============  ==============
Item                                   route-first     route-second
=====================================  ==============  ==============
Synthesized cells                      116,632         117,614
Registers                              17,104          17,132
Core (um)                              258.552 x       256.392 x
                                       170.640         172.800
Utilization at the floorplan           56.02%          55.99%
Placement, setup WNS (ideal clocks)    +9.7 ps         +10.5 ps
Placement, hold WNS (ideal clocks)     -22.2 ps        -22.0 ps
=====================================  ==============  ==============

The floorplan check and the register-column check pass on the placed
database, and ``signoff run --early`` on it gives SIGNOFF PARTIAL with the one
pending row on the shift-mode output budgets.

Clock tree and the shift-mode hold
----------------------------------

``make cts THREADS=8`` (commit 9be62db's ``flow/cts.tcl`` with the builder's
default clustering, which commit 02edf0a keeps)::

    Before repair: setup WNS -315.5 TNS -7063.0 (slow), hold WNS -105.2 (fast)
    After hold round 1: setup WNS -9.3 TNS -58.0 (slow), hold WNS 4.7 TNS 0.0 (fast)
    Clock pins over 60 ps of slew (slow): 64 of 17255, worst 142.3 ps
    Before repair: scan_in hold -330.1 ps (slow), -208.6 ps (fast)
    After repair: scan_in hold 94.9 ps (slow), 40.0 ps (fast), 31 cells added

6,508 hold cells, 56 setup cells, SLVT 0.1%. The mean ``core_clk`` register
arrival is 491.2 ps at the slow corner and 289.4 ps at the fast one.

The shift-mode session (``flow/shift_hold.tcl``) is new: the flow repairs in
the func mode, where ``scan_in`` is held by case analysis, so in run
route-first sign-off found the ``scan_in`` paths 280 ps short of hold in the
shift mode. OpenSTA passes no clock edge through a clock gate whose SE pin is
held at 1, so the session frees ``scan_en`` and cuts every path but those from
the ``scan_in`` pins (``flow/shift_hold.sdc``).

Clock pin slew
--------------

Sign-off allows 60 ps of slew at the clock pins at TT. Run route-first had 12
pins over it (67.8 ps), and the flow did not look at clock slew. Read with
``get_property slew_max`` on the route-first database, the worst pin had
74.1 ps at the slow corner on the extracted wires; on the placement estimate
the same tree had 31 pins over 60 ps, the worst 73.6 ps. The new tree has 64,
the worst 142.3 ps: registers placed far from the rest of their clock gate's
group (``u_endpoints`` velocity, ``u_decoder`` staged, ``u_geometry`` stage
4) end on leaf nets up to 120 um from their buffer.

Two fixes were tried and neither is in this run:

- Clusters of at most 20 sinks and 35 um in the tree builder: 72 pins over
  60 ps, the worst 226 ps, because some sinks were left on upper tree nets.
- A BUFx8 for the slow pins of each leaf, at their centre, inserted in the
  global-route session before routing: on the estimate 11 leaves were split and
  no pin stayed over 58 ps (worst 57.6 ps), but the first timing repair inside
  the incremental global route then stopped on an edge usage below zero
  (``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (258, 75)
  usage=65535 limit=3400``), at the same gcell in two runs and in a third with
  the new nets left as signal nets. The same script without the split repaired
  normally.

The global-route stage now only reports the count.

Global route
------------

``flow/grt.tcl`` of commit 02edf0a, run from the clock-tree database at 6
threads in a scratch folder (the stage's last edits only removed the split and
merged its two incremental routes into one), and its database copied into
``build/flow`` for the detailed route.

::

    Clock pins over 58 ps of slew (slow): 71 of 17255, worst 142.3 ps
    Buffered the ports: 181 lacked a buffer, 0 still do
    Hung 14 groups of port registers: setup WNS -31.8 TNS -76.0 (slow), hold WNS -77.2 TNS -2037.0 (fast)
    Routed globally: setup WNS -52.6 TNS -4858.0 (slow), hold WNS -74.9 TNS -2359.7 (fast)
    After timing repair: setup WNS -3.7 TNS -9.9 (slow), hold WNS 8.2 TNS 0.0 (fast)

No overflow on any layer (M2 43.1%, M3 45.0%, M4 27.3% of their resources).
Repair added 2,094 cells, most of them hold cells for the 10 ps margin.

Detailed route, extraction and ECO
----------------------------------

``flow/route.tcl`` routed on M2 to M7 in 108 minutes at 8 threads and left 0
markers (26,548 after the first pass). Extracted timing and clock slew, from
``flow/eco.tcl``::

    Routed: setup WNS -40.2 TNS -1439.4 (slow), hold WNS -0.4 TNS -0.4 (fast)
    Clock pins over 60 ps of slew (slow, extracted): 55 of 17255, worst 146.7 ps
    Repaired: setup WNS 8.0 TNS 0.0 (slow), hold WNS 8.0 TNS 0.0 (fast)
    Changed 278 cells, dropped the wires of 560 nets, 265 left without a global route
    Error: eco.tcl, 116 265 changed nets have no global route

Global route had read setup at -3.7 ps; extraction read -40.2 ps, the worst
paths from the FIFO words (``fabric_clk``) to ``u_decoder.position``
(``core_clk``), which the func constraints bound with ``set_max_delay
-ignore_clock_latency``. The ECO repair met both setup and hold, but its
incremental global route gave no route to 265 of the nets it had stripped, so
the stage stopped. The ECO stage was then run with ``ECO_REPAIR=0``, which
passes the routed database on, and ``flow/final.tcl``, ``flow/gds.py`` and the
three ``flow/views.tcl`` sessions wrote the final database, GDS and views.
These stages ran as direct commands in that order, not through ``make``,
because the global-route database came from the scratch run.

Not yet done on this run: the whole ``signoff run``, the scan shift
simulation, the register-column check on the final database and
``flow/report_signoff.tcl``.

Whole sign-off run
------------------

``signoff run signoff/ray_engine.toml -j 8 --record`` on the route-second
final database and GDS (files of commit 3183fb8; 1,446 s)::

    SIGNOFF FAIL ray_engine (not signed off): 16 passed; failed: gatesim,
    crossings, routing, power, ir, drc, sdc, constrained; open: rtl, slack,
    clocks, electrical

Six of the failures are pending rows of run route-first under which nothing
fails any more ("nothing fails under the pending row ...: remove the row"):
gatesim (the bench passes on the synthesized and the final netlist), power
(106.4 mW), ir, drc (the centred M8 straps cleared M8.S.1 and V8.S.1-2 on the
98 windows drawn), routing and constrained. Those rows are removed. What
fails in this run:

- crossings: ``u_fifo.u_read_sync.stage1[3]`` was the last ``fabric_clk``
  flop of chain 0 and fed ``scan_lockup_0_0`` beside ``stage2[3]``. The
  stitch kept first stages off the chain end only.
- rtl: 294 of 17,461 registers differ, all ``stage_angle`` bits of the four
  vectoring CORDICs, fed by 32 angle bits whose next state is a constant
  (bit 13 of stage 0, bit 2 of stage 1, bit 0 of stages 2 to 7), which
  synthesis replaced by constants while the RTL's copies start free in the
  comparison. Listing them under ``[[retimed]]`` was tried
  (``signoff run --only rtl``): the check stops with "nothing behind
  [[retimed]] changed in the random cycles", since random inputs start no
  ray. The entry is not kept.
- slack: setup -55.7 ps at SS (``m_axis_tready`` to
  ``u_output.m_axis_tdata[36]``, 125 endpoints, TNS -3.04 ns); the path runs
  through ``hold10786`` (HB4xp67, 136 ps), which global-route hold repair put
  after ``_125153_`` where the port path to the output registers and a
  hold-critical branch share it. Hold -3.3 ps at SS on five scan hops.
- electrical: 64 pins at 0.70 ns of slew (SS) against 320 ps. They are the
  loads of the single TIELO cell (67 pins) and TIEHI cell (257 pins) of
  synthesis; ``repair_design`` leaves tie nets alone.
- clocks: 27 clock pins over 60 ps at TT (worst 135.8 ps), and port skew at 3
  of 226 port registers: the scan chain ends, which the zero ``scan_out``
  budget in func made port registers.
- sdc: the zero ``scan_out`` output delay in func is given by no
  ``[[timing.port]]``.

A variant of the func constraints with ``set_false_path -to scan_out[*]``
beside the zero output delay was run with ``--only
constrained,sdc,clocks,exceptions`` on the same database: constrained,
exceptions and the func output-delay item pass, and port skew passes; only the
clock-pin slew and the shift-mode limit row fail.
