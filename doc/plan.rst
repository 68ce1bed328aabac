Ray engine plan
===============

The ray engine turns endpoint and cluster geometry into tap coefficients for
four radio links. Each update it advances 64 clusters, traces 1,024 rays (256
a link, 16 a cluster) from each link's transmitter through a ray point to its
receiver, and adds every ray into two adjacent taps of its link's 64-tap delay
line. One ray enters the pipeline every core cycle. The block is hardened flat
in ASAP7 at 1105.92 MHz with nine SRAM macros. Everything seen at the ports is
specified in :doc:`interface`. This document covers how the block is built.

Targets
-------

==================================  ==========================================
Item                                Target
==================================  ==========================================
Core clock                          1105.92 MHz (904.2 ps) at SS, 0.63 V, 100 C
Hold                                at FF as well
Fabric clock                        400 MHz, asynchronous to the core clock
Clock uncertainty                   27 ps setup, 10 ps hold
Input stream budget                 1.1 ns
Tap stream and tick budget          360 ps
Modes                               functional (``func``), scan shift at 100 MHz (``shift``)
Scan                                full scan, eight balanced chains
Utilization                         56% of the core, outline 1.5:1, fixed at RTL freeze
Signal layers                       M1 to M7 (M8 and M9 carry power)
Threshold voltages                  LVT unrestricted, SLVT at most 35% of cells
Static IR drop                      within 2% per rail, 3 mW per SRAM macro
Throughput                          one ray a cycle, a tap set every 1,152 cycles
==================================  ==========================================

The clock gives nine cycles per sample at 122.88 Msps, so an update of 128
samples is 1,152 cycles.

Pipeline
--------

A ray passes these units in order. The side channel of each unit carries the
values that later units need, so every unit has a fixed latency and the
sequencer can tell from the issue time alone when the last ray of an update
has written its taps.

======================  ================  ===================  ==========================================
Unit                    Module            Latency (cycles)     Work
======================  ================  ===================  ==========================================
geometry                ``re_geometry``   5                    ray word read, ray point, leg vectors
TX and RX legs          ``re_leg`` x2     2 (N + 1)            two vectoring passes each
phase and delay         ``re_range``      7                    range, phase, delay less link reference
pattern lookup          ``re_pattern``    3                    one read of each pattern macro
gain                    ``re_gain``       5                    TX x RX x power, saturated
rotation                ``re_cordic_rot`` N + 4                gain turned by the phase
tap mapper              ``re_tap_map``    2                    tap index, fraction, two contributions
tap accumulate          ``re_tap_accum``  3                    read, add, write with forwarding
======================  ================  ===================  ==========================================

With ``N`` iterations the pipeline takes ``3 N + 31`` cycles, 61 at N = 10 and
73 at N = 14, against the bound of 96. The tick pin is registered and rays
issue 4 cycles after the registered tick, so the last tap write of an update is
done ``1,028 + 3 N + 31`` cycles after the tick pin (1,089 at N = 10). The
next tick is judged a cycle after its own pin, so it may come 1,088 cycles
after the last. The output set then drains in 128 cycles, and the
1,088 cycles between ticks leave 64 cycles of the 1,152 for
configuration writes (the write window).

Each leg runs the vectoring iteration twice. Pass 1 on ``(x, y)`` gives the
azimuth and the horizontal length, which carries the CORDIC gain ``K``. The
leg's ``z`` is multiplied by ``K`` in a pipelined constant multiply alongside
pass 1, so pass 2 on ``(horizontal, K z)`` gives the elevation and ``K^2``
times the range, and one constant multiply after the sum of the two legs
removes ``K^2``. The vectoring data path is 37 bits wide: legs of 34 bits grow
by ``K sqrt(2)`` in pass 1 and by up to 2.9 in pass 2, which stays below
``2^36``.

The phase and delay are computed before the pattern lookup, so that the gain
multiply and the rotation see them in their side channel. The phase product
needs only its low 32 bits, because the phase wraps at one turn.

Consecutive rays often hit the same tap. ``re_tap_accum`` reads a tap in the
cycle that its contribution arrives, adds in the next and writes in the one
after. Two later rays to the same word take the sum from the forwarding
registers, because the macro still returns the old word.

Each tap holds 24-bit I and Q sums. A contribution has at most 16 bits and a
link has 256 rays, so by the register-growth rule the sums need
``16 + log2(256) = 24`` bits, and they wrap in two's complement rather than
saturate, since an intermediate wrap is undone once the true sum fits. The
rule and the wrap are explained in the lesson "CIC and halfband filters"
(section "The CIC decimator") and in "CIC filters", step 7 of its learning
series. The phase wraps modulo one turn for the same reason.

Memories
--------

=====================  =====================  ============  ==========================================
Instance               Macro                  Words x bits  Contents
=====================  =====================  ============  ==========================================
``u_cs``               fakeram7_64x256        64 x 256      cluster center, velocity and power
``u_ray0``, ``u_ray1`` fakeram_256x128        256 x 128     ray offsets and initial phases, two rays a word
``u_pat_tx``           fakeram_256x128        256 x 128     TX pattern, four entries a word
``u_pat_rx``           fakeram_256x128        256 x 128     RX pattern
``u_tap_*_a/b``        fakeregfile_128x64     128 x 64      even and odd taps of set A and set B
=====================  =====================  ============  ==========================================

While rays run, ``u_cs`` is read and written back once a cluster (2 of every
16 cycles), each ray table is read once every two rays, and each pattern macro
once a ray. Table words are written only while no ray is in flight, so a write
never meets a read on a single-port macro. A staged cluster word uses one of
the 14 free ``u_cs`` cycles of each cluster.

The kit ships no usable simulation model for these macros (fakeram7_64x256 has
an empty stub, the register file's model has other ports and
fakeram_256x128's model ORs each write into the old word). The models in
``sim/`` write plainly and have the Liberty's pins. The macros' Liberty views
are typical only, so timing through them carries a 10% derate and is an
estimate.

Clocks and resets
-----------------

``fabric_clk`` serves only the write side of the input FIFO. Its Gray pointers
cross through two-flop synchronizers, and the core side reads an entry with
its own pointer once the synchronized write pointer shows it. Every crossing
is bounded by ``set_max_delay -ignore_clock_latency`` with a hold false path,
never by clock groups.

Each reset pin is synchronized in its own domain and then used synchronously,
because no ASAP7 scan flop has an asynchronous reset. A fabric reset empties
the FIFO on both sides, so it is carried into the core domain for the read
pointer and the decoder's packet position. The read side's reset is carried
back, and the write pointer is reset only while the fabric side sees it. The
read side stays in reset until the synchronized write pointer reads zero, and
``s_axis_tready`` stays low until the fabric side has seen that, so the two
pointers' resets are ordered at both ends although they cross on separate
synchronizers. A core reset is carried into the
fabric domain only to hold ``s_axis_tready`` low. It does not touch the FIFO or
the decoder's packet position, so the input stream stays aligned across it and
no beat is lost. The reset lengths are derived in :doc:`interface`.

Clock gates (``re_clock_gate`` around ICGx1) hold each group of registers
with a common enable: the FIFO entries, the staged and active configuration
and endpoint registers, the cluster holding register, and each pipeline stage
behind its valid. A gated group that holds reset state has the reset in its
enable. The gates' test enable is ``scan_en``.

Clock tree
----------

``core_clk`` enters on the east edge and reaches 16,084 registers, 108 of the
116 clock gates and the nine macros. About 15,600 registers sit behind a gate,
and the rest (synchronizers, flags and the 219 port registers) hang from the
free tree. The port budgets count from the mean register arrival, so the mean
sets how much of the period the ports give away, and the spread around it sets
the hold cells and the setup lost between groups.

The tree has four levels, each built in its own way:

=============  =========================================  ================
Level          Build                                      Aim at SS (ps)
=============  =========================================  ================
port to root   the placement stage's buffers on the       about 140
               port net, up to the root near the centre
trunk          an SLVT H-tree of BUFx12f and BUFx8,       about 130
               from the root to every gate and leaf
gate           ICGx4 in SLVT, swapped for synthesis's     about 20
               ICGx1 before the tree is built
branch         two or three SLVT levels below the gate    about 80
=============  =========================================  ================

The sum is 370 ps with placement parasitics. The routed block read 8% below
its placement estimate in release 1.0 (467 against 508 ps), which puts the
mean register arrival at about 340 ps at SS, against the aim of 350 ps.

The tree builder's latency balancing is left off. In release 1.0 it padded
every branch to the slowest gated one with 78 delay buffers of 16.5 ps, ten of
them above the typical gate, and the mean reached 508 ps in the flow. Without
it the free registers arrive about 100 ps ahead of the gated ones. Balancing is
then done by the flow, in this order:

1. Each SRAM's clock pins get a buffer of their own on the trunk tap that puts
   them 60 ps ahead of the mean, which gives the macro inputs their hold.
2. Leaf nets with a clock pin over 55 ps of slew at SS are split. The far pins
   move to a new buffer at their centre, fed from the net above the leaf's own
   buffer, so that they arrive with the leaf's other pins.
3. The port registers hang from their own buffers on the tap that lands them
   within 8 ps of the mean.
4. Each gate, and each free leaf, moves to the trunk tap that lands its
   registers closest to the mean, the groups farthest from the mean first. A
   pass is kept only if it narrows the spread. One that widens it is undone
   and tried again with half the moves, a single move that widens it is not
   tried again, and a move that leaves a pin on its new net over 55 ps of
   slew at SS is undone.
5. Each free group, and each set of registers on a trunk net shared with
   gates, that is still more than 15 ps early gets a chain of BUFx2 (SLVT, about
   14 ps a stage) ahead of it.
6. Leaf nets are split once more after the moves.

The aims at sign-off are a mean register arrival of 350 ps or less and a
register skew (latest minus earliest register) of 90 ps or less at SS, with
the port registers within 10 ps of the mean at SS and FF.

Scan
----

Every flip-flop becomes an SDFH scan flop after synthesis. ASAP7's DFFHQx4 has
no scan twin, so synthesis maps to the DFFHQN family only. Eight chains of
equal length are stitched by location after placement, with a lockup latch
where a chain passes from one clock tree to the other, and no chain ends on a
synchronizer's first stage or feeds a lockup latch from one, and every chain
ends on a ``core_clk`` flop.

Once the tree is final, and before timing repair, the chains are ordered again
by clock group. A group is the set of flops on one leaf net or clock gate,
which arrive within a few picoseconds of each other. Groups are dealt to the
eight chains in strips from west to east, so each chain stays compact and its
pins keep their order, and the chains stay within one flop of each other in
length. Within a chain the groups follow in falling order of clock arrival,
ranked by the later of the slow arrival and the fast one scaled to the slow
mean, so a hop between groups launches on a later clock than it captures on. A
group within 10 ps of the latest may go first when it lies nearer, and a hop
between groups whose clock paths part more than three cells up counts as 50 um
longer, because the derate and the hold uncertainty on the parted paths can
outweigh 10 ps of skew. Within a group the flops follow their nearest
neighbour. A hop over 20 um gets a BUFx2 beside its launching flop, so that
the long scan wire stays off the functional net of the flop's output. In release
1.0 about 4,900 of 6,256 hold cells sat on scan hops between flops whose
clocks arrived far apart (run cts-first). The aim is 3,850 hold cells or fewer
after the tree stage, and at least 5 ps of hold at every corner and in both
modes at sign-off.

In the ``shift`` mode both clock ports run at 100 MHz with ``scan_en`` high,
and each ``scan_in`` pin is timed against the mean arrival of both clocks. The
flow repairs timing in the ``func`` mode, where ``scan_in`` is held by case
analysis, so the clock-tree stage repairs the hold of the ``scan_in`` paths
once more in a session of the ``shift`` mode (``flow/shift_hold.tcl``).
The ``func`` constraints give ``scan_out`` a zero output delay and a false
path: only the tester samples it, in the ``shift`` mode, and the limits give it
a budget in that mode only. With the zero delay alone, sign-off counted the
chain ends as port registers and the delay as a budget that no limit gives
(run route-second).

Floorplan
---------

Data flows from west to east along the long side of a 1.5:1 outline::

    north
    +--------+--------+--------------------+--------+----------+----------+
    | FIFO,  | CS     | TX pass 1          | PAT_TX | gain,    | TAP A    |
    | decoder|        | TX pass 2          |        | rotation,| pair     |
    | endpt  |--------|--------------------|        | tap map, |----------|
    | regs   | RAY0   | RX pass 2          |--------| tap      | output   |
    |        | RAY1   | RX pass 1          | PAT_RX | accum    |----------|
    |        |        |                    |        |          | TAP B    |
    +--------+--------+--------------------+--------+----------+----------+
    west: s_axis_*, fabric_clk, fabric_rst_n   east: m_axis_*, tick, core_clk, core_rst_n
    south: scan_*

Macros sit flush with the core edges, with their pin edge (M4) facing the
logic that uses them. Pin edges keep at least 10 um to the next macro.
``u_ray0`` and ``u_ray1`` abut back to back with their pins outward.
``u_pat_tx`` and ``u_pat_rx`` are each 84 um tall, so they stand at different
x. The four tap banks stand as two side-by-side pairs in the north-east and
south-east corners, because one column of four would be 134 um tall and would
leave no room for the 139 east pins. The macros block M1 to M4 only.

The CORDIC, multiplier and tap-accumulate pipeline registers are placed before
global placement by ``flow/register_columns.tcl`` in bit-ordered columns (bit 0 at the
south, one stage a column, x and y of one bit in adjacent rows), and fixed, so
that each stays within 1 um of its site through placement, clock tree and
repair. A vectoring pass takes one band, four bands in all, and the pass-1
result returns to the start of its pass-2 band through the hop register.

Power
-----

The standard-cell rails are on M1 and M2. Vertical M9 straps cross every rail
and reach it through via stacks at each crossing, because M8 runs parallel to
the rails and cannot. Horizontal M8 straps, each centred midway between a rail
of its net and the next rail of the other, tie the M9 straps into a mesh and
stay 75 nm from the M8 pads of the rails' via stacks on either side, and a
macro grid reaches the SRAMs' M4 power pins. The block's supply pins are on M9.

Decap cells are placed at the end of the global-route stage, after the last
legalization and ahead of the detailed route, because decap placed after the
detailed route breaks spacing to the wires above it. ``insert_decap`` reads a
static analysis of the VDD grid and fills the rows with the most drop first.
No tool here analyses dynamic drop, so the size is an estimate, made as
follows:

=============================================  ==========  ===========================================
Item                                           Value       Basis
=============================================  ==========  ===========================================
Logic and clock power at TT                    40 mW       sign-off power less the SRAM macros
Clock network power at TT                      10.9 mW     sign-off power of release 1.1
Charge per core cycle                          51.7 pC     40 mW / (0.7 V x 1105.92 MHz)
Clock network charge per cycle                 14.1 pC     all of it in the half-cycle after the edge
Logic charge per cycle                         37.6 pC     60% of it taken to fall in that half-cycle
Charge in the half-cycle after the edge        36.6 pC     14.1 + 0.6 x 37.6
Charge above the mean current                  10.7 pC     36.6 - 51.7 / 2
Allowed ripple                                 35 mV       5% of 0.7 V, on top of the 2% static limit
Capacitance needed on the rails                306 pF      10.7 pC / 35 mV
Quiet node capacitance of the cells            146 pF      half of (pins 232 + wires 133 - switched 74)
Decap to add                                   160 pF      the difference
=============================================  ==========  ===========================================

The rails are restored from the grid above the block within the cycle, so the
decap has to cover the charge drawn above the mean current, not the whole
cycle's. The SS corner's 0.63 V already allows 10% for the supply's own
tolerance, so the ripple comes on top of what any timing corner covers, which
is why it is held to 5%. The SRAM macros are left out, because their models
give neither a current profile nor their own capacitance. Pin capacitance is the sum of the TT input capacitance of the
synthesized netlist's cells plus the tree and hold cells, wire capacitance is
release 1.1's wire length at the platform's 0.17 fF/um, and the switched part
is 40 mW / (0.7 V squared x 1105.92 MHz). A quiet node couples the rails
through only one of its transistor types, so half of it is counted. The 160 pF
take about 9,500 um2 of DECAPx10, about half of the whitespace at global
route, which leaves the other half for the ECO's delay cells and fill.

The decap cells' capacitance comes from an AC analysis in ngspice of the
kit's LVT cell netlists with its TT BSIM-CMG models at 0.7 V and 1 GHz
(``make decap-capacitance``):

=============  =========  ==========  ==========
Cell           Width      C (fF)      fF/um2
=============  =========  ==========  ==========
DECAPx1        0.216 um   0.57        9.7
DECAPx2        0.324 um   1.15        13.1
DECAPx4        0.540 um   2.21        15.2
DECAPx6        0.756 um   3.28        16.1
DECAPx10       1.188 um   5.42        16.9
=============  =========  ==========  ==========

The same analysis reads 23 pW of leakage for a DECAPx10, so the decap adds
no leakage worth counting. The kit's Liberty has no decap cells, so sign-off's
power does not count them either.

Spare cells
-----------

Groups of spare cells are added right after global placement, so that a logic
fix found after the base layers are made can be done in the metal layers
alone. A group holds:

===================  =====  =============================================
Cell (LVT)           Count  Use
===================  =====  =============================================
INVx1                2      inversion, the select of the multiplexer
BUFx2                2      buffering, delay
NAND2x1, NOR2x1      2, 2   two-input logic
AOI21x1, OAI21x1     1, 1   three-input logic
AOI22x1, OAI22x1     1, 1   four-input logic
XOR2x1               1      compare, parity
AO22x1               1      2-to-1 multiplexer with an INVx1 on the select
SDFHx1               2      state, the block's own scan flop
TIELOx1 (RVT)        2      tie the gate inputs and the flops' D low
===================  =====  =============================================

Spare cells serve later function: a logic fix found after the base layers
are made is wired from them in metal alone. ASAP7 has no multiplexer cell, so
the AO22 serves as one. Each tie cell drives about 17 inputs of its group. The
tie cells are RVT because the global-route stage gives every load of an LVT
tie cell a tie of its own. Every gate and tie cell is dont_touch, and the
outputs stay open. The flops are left free of dont_touch, which the tree
builder refuses (ODB-0370). Their scan enable is ``scan_en`` like every
flop's, their scan inputs join the eight chains at stitching, and the chains
stay within one flop of each other. Each flop takes the clock of most flops
within 15 um, or one flop goes on each clock where both have at least a tenth
of those flops (the two sides of the FIFO). The tree stage detaches the spare
flops before the tree is built, because as sinks of the tree builder they made
leaves of their own across the die that stalled the balancing (run
tree-spares). Afterwards each group's flops of one clock get a BUFx2 beside
them, fed from the free tap that lands them nearest the mean register arrival,
and from then on they are balanced like any leaf. Their arrivals count in the
skew and insertion figures.

The group points lie on a 10 x 9 grid over the core (25.6 x 19.2 um apart).
A point inside a macro, its halo or 3 um around it moves to the nearest free
edge of that keep-out, and a point that lands within half a pitch of another
is dropped. After legalization the spare cells are made FIRM, so that later
stages leave them on the sites of the spare map. ``flow/check_spares.tcl``
measures the distance from every cell of every unit and every column register
to the centre of the nearest full group, and from every register to the
nearest group with a spare flop on its own clock, and fails above 25 um. It
judges the base layers as released: once a metal fix uses a spare, its group
is no longer full.

The spare map (group, place, cells) is written from the final database into
``views/`` for the integrator.

Repeatable builds
-----------------

Every stage must give the same database from the same inputs at its pinned
thread count, so that ``make`` from an empty ``build/`` at a release commit
recreates the released GDS and views exactly. Each stage reruns when the
content of its inputs changes, and every later stage follows.

The detailed route runs at 8 threads under jemalloc, because glibc keeps the
freed memory of each tile batch in its thread arenas and the route then peaked
at 48.7 GB (run route-memory). The router orders some of its reroute queues by
the addresses of its design objects (its sets of aggressor nets and of objects
to check after a reroute), and jemalloc's default purge of freed pages runs on
a 10 s clock with jitter. Which pages it has purged when new memory is asked
for decides the addresses it hands out, so two routes of one database parted.
The route stage therefore sets both decay times to 0, which purges at once and
keeps the addresses a function of the allocation sequence alone. The
connectivity check between iterations edits a shared search tree in thread
order, which no allocator setting can fix, so repeatability is measured, not
assumed:

* ``make check-route-repeat`` routes the global-route database a second time
  and compares every violation count of the router's steps and the routed DEF
  with the route stage's. ``ROUTE_ITERATIONS=N`` runs two partial routes
  instead, for a shorter check.
* The aim is a detailed route under 40 GB at 8 threads. If a setting that
  repeats cannot also hold that, repeatability comes first.

Timing repair after routing
---------------------------

The ECO stage is the flow's last timing repair on the routed database, not a
requested change of function. It works on the routed database with sign-off's parasitics of
both corners. The tree stage checks the slew at register clock pins only, so
the ECO first looks at every tree buffer's loads. A buffer is moved to the
middle of its loads when one of them reads over 300 ps (the cells' limit is
320 ps), or when one of its register clock pins reads over 56 ps at SS
(sign-off's limit is 60 ps at TT, which reads about 3% under SS). The decap
within 3 um and one row of the new place is removed, the buffer is legalized
alone and must land within 5 um, its two nets are routed again, and sign-off's
parasitics are read afresh, because the move shifts the clock of every
register below it. The second rule is there because the tree and global-route
stages judge the leaves on estimated wires, which read up to 11 ps under the
routed nets (run leaf-move).
Hold misses are first mended by Vt swaps, which move no cell and
change no wire, in the ``func`` mode and then in the ``shift`` mode. An
endpoint that the swaps leave under 6 ps of hold is padded with delay cells
(HB1 to HB4) by the resizer's hold repair, which works to 10 ps: its own
reading of a path that it has just buffered can be several picoseconds high
(6.0 ps in the session, +1.1 ps in a fresh one and +2.5 ps at sign-off after
the route, run leaf-move). Working to 10 ps, it left sign-off +9.3 ps (run
hold-margin). The plain fillers are removed first, so that the new cells take
their sites; the decap stays, except beside the ``scan_in`` delay cells below.
Every other cell is locked while the new cells are legalized, and the nets
whose pins changed lose their wires and are routed again inside an
incremental global route and a detailed route.

Setup under 22 ps at SS is recovered by Vt swaps too. On each such path a
delay cell that hold repair left takes the next faster flavour first, where its
own hold keeps 6 ps. A path with no such cell gets its logic cell of the
largest gain swapped instead, with the same hold floor. Registers are left out,
since their paths to the next scan input are timed only in the ``shift`` mode.

The ``scan_in`` paths start at the top level, whose own clock tree adds skew
between the scan source and the first flop of each chain, so the ECO takes them
to 10 ps of hold, by Vt swaps and then by delay cells that ``insert_buffer``
puts on the first flop's scan input, after the decap within 3 um and one row
of each is removed.

The detailed route of an ECO can stop with DRT-1231 on a pin that the ECO did
not touch. The route then runs again with that pin's net stripped of its wires
too, up to three times. Read back from the database, the wires of the clock
tree's double-spaced nets break their own rule in the router's eyes, at pin
vias and next to the rails, and the router cannot clear those markers. The ECO
route therefore lifts the non-default rules while it runs (no ECO net carries
one) and sets them again afterwards. It stops after at most eight passes
beyond the first, and fails on any marker that names an ECO net or cell or
lies within 5 um of an ECO cell. The rest of the layout is judged by
sign-off's DRC. The stage reports the cells and nets that it changed,
its time and memory, and setup and hold before and after on sign-off's
parasitics. The aim is at least 5 ps of hold at sign-off at every corner in
both modes, the ``scan_in`` paths included, and 20 ps of setup at SS.

Sizing
------

``CORDIC_ITERATIONS`` (10 to 14) moves the cell count most. Each iteration
adds one stage to each of the four vectoring pipelines and to the rotation
pipeline. The first synthesis, at 12 iterations, gave 106,289 cells against
the planned 50,000, so the parameter was set to its floor of 10, and the
planned size is the measured one. The frozen RTL (commit 0631d6d, run
rtl-known-bits in ``runs/``) synthesizes to 117,799 cells (17,138 flip-flops, 116 clock
gates), because the range and gain products are split into byte stages to
meet the period.

The outline follows from the frozen netlist's area at 56% utilization:

================================  ==========
Item                              um2
================================  ==========
Cells, every flop as a scan flop  16,325.6
Tap cells                         175.9
Macros                            8,297.6
Sum                               24,799.1
Core at 56%                       44,284.1
================================  ==========

At 1.5 to 1 on the row and site grid (the height a multiple of 2.16 um, the
width of 0.216 um) that is a core of 256.176 x 172.800 um (1.482 to 1, 56.02%
used), inside a die of 260.496 x 177.120 um with 2.16 um for the pins. The
figures come from ``build/flow/2_floorplan.rpt`` of ``make floorplan`` on the
frozen RTL (run rtl-known-bits in ``runs/``). Runs route-second and
route-third, from the RTL before it, had a core of 256.392 x 172.800 um.
