Run release-1.3: input-path mends and a new layout
==================================================

Run release-1.3 lays the block out again from RTL that mends two defects of
the input path. It was built by ``make signoff THREADS=8`` from an empty
``build/`` on a new machine, beside the locked files, at commit 9a80751 up to
the detailed route and at commit cf5648f from the ECO on. Its sign-off ended
with SIGNOFF FAIL on one check, the slew at eight register clock pins (63.8 ps
against 60 ps at TT), so it is not a release itself. Its routed database went
on to run leaf-move (``runs/leaf-move.rst``), whose ECO moved the failing leaf
buffer to its loads. That layout signed off and is release 1.3.

Input path
----------

A control packet that set ``run`` on the beat after the last cluster packet
could be refused. The decoder judged it against the cluster mark while the
last cluster word still sat in the holding register: the mark is set two core
cycles after the word's last beat is read, and the control header arrives 2
or 3 core cycles after it, depending on the phase of the two clocks. The
decoder now holds a control header that sets ``run`` while the holding
register is full and a table is marked incomplete, as it already held a
second cluster packet, so the header is judged with the word's mark.

A fabric reset alone could let the decoder read a stale FIFO entry. The
write pointer's reset and the read side's reset crossed on separate
synchronizers (``u_fifo.u_write_sync`` and ``u_resets.u_packet``) and met
again in ``fifo_valid``, with nothing ordering them. The read side now has a
hold flop (``u_fifo.read_hold``) that follows ``packet_rst`` and ends only once
the synchronized write pointer reads zero. The fabric side synchronizes that
hold in place of ``packet_rst``, resets the write pointer while it sees it
and keeps ``s_axis_tready`` low until it falls. The pointer therefore jumps
only while the read side is in reset, and no beat is written until the read
side has seen it at zero. The crossing list and the SDC comments state this
order, and ``doc/interface.rst`` derives the ``fabric_rst_n`` minimum again:
17.7 ns within the 8 fabric cycles (20 ns).

The RTL change adds one flop and the stall term. Synthesis gives 115,543 cells
and 17,139 registers (release 1.2: 117,790 and 17,138); ABC's mapping of the
changed netlist accounts for the rest of the difference.

Tests
-----

=================================  ===================  ======================  =====================
Test                               RTL of release 1.2   Current RTL             Bad input
=================================  ===================  ======================  =====================
``run_after_clusters`` (bench      BENCH FAIL at trial  BENCH PASS, 13 of 13    the RTL of release
case, 36 trials)                   3; 7 of 36 refused   cases                   1.2
``make fabric-reset-order``        3445 passed, 55      3500 passed, 0 failed   the RTL of release
(155 pulses)                       failed                                       1.2; a copy without
                                                                                the read side's wait:
                                                                                3379 passed, 121 failed
``make final-vt`` (SLVT share)     n/a                  PASS, 6,106 of 133,638  every cell but the
                                                        cells (4.57%)           spares swapped to
                                                                                SLVT: FAIL, 98.92%
=================================  ===================  ======================  =====================

The first failure of ``run_after_clusters`` on the old RTL reads::

    run_after_clusters: BENCH FAIL drain at case line 5502: 128 expected beats missing after 1629 core cycles

The bench stops at its first failure, so the count of refused trials (7 of
36) comes from a copy of the bench that runs on past a failure. Of the 36
trials, 12 bring the control header to the decoder 2 cycles after the last
cluster word and 24 bring it 3 cycles after, on the current RTL.

``tests/fabric_reset_order_tb.sv`` pulses ``fabric_rst_n`` alone 35 times for 8
fabric cycles and 120 times for 1 to 4, in mid-traffic with the FIFO empty and
its pointers off zero, while ``u_fifo.u_write_sync``, its bits 3 and 1 alone,
``u_resets.u_packet`` or ``u_resets.u_packet_seen`` in turn resolves one edge
late. On the old RTL every pulse with ``u_resets.u_packet`` late caught the
stale read::

    FAIL run round 3 (u_resets.u_packet late, between packets): 1 reads of the FIFO with no accepted beat left
    FAIL run round 3 (u_resets.u_packet late, between packets): 1 packet errors

Pulses of 8 cycles never reach the end of the read side's reset with the
pointer off zero, since the pin keeps the request up until the write pointer
is zero. The short pulses reach it 28 times (the test asks for 16), and a
copy of the RTL without the read side's wait fails there. ``s_axis_tready``
fell at the second fabric edge after the pin fell and rose at edge 5 to 7
after it rose (8-cycle pulses).

The bench takes twelve runs at most, so ``run_after_clusters`` runs in
sign-off as an extra bench, which counts for coverage and mutants but not at
a release, and in ``make bench``, which ``make check`` now runs. The mutant
draw on the current RTL has the four survivors listed in
``runs/mutants-first.rst`` (93.3% and 90.0%, by the twelve runs alone).

From an empty build
-------------------

``/usr/bin/time -v make signoff THREADS=8`` started at 19:32 UTC on
26 December. Each stage's stamp is written when it ends:

==================  =====  ======================================================
Stage               Ended  Note
==================  =====  ======================================================
synthesis           19:34  115,543 cells and 17,139 registers
floorplan, pdn      19:36  the fixed outline; 55.62% before the spares
place               19:53  90 spare groups (1,620 cells) after global placement
scan                19:54  8 chains, 7 of 2,165 flops and 1 of 2,164, 17,319 in all
tree                20:27  834 hold cells (64 more on the ``scan_in`` paths);
                           setup +15.9 ps, hold +5.0 ps
global route        20:44  setup -170.4 ps before repair, +12.1 ps after (1,226
                           cells); decap 61,387 cells, 10,289.4 um2, 160.0 pF
detailed route      22:23  99.5 min, 37.3 GB peak (``/usr/bin/time``), 0 markers
route-timing        22:30  sign-off's parasitics; setup +31.3 ps, hold -13.2 ps at FF
==================  =====  ======================================================

Slew on the record clock of link 1
----------------------------------

On sign-off's parasitics of the routed database seven leaf buffers of
``u_endpoints.g_link[1].record_clk`` read over the cells' 320 ps slew limit::

    clkbuf_leaf_9_u_endpoints.g_link[1].record_clk/A  320.00  358.26  -38.26 (VIOLATED)
    clkbuf_leaf_11_u_endpoints.g_link[1].record_clk/A  320.00  357.25  -37.25 (VIOLATED)

Their driver, ``clkbuf_2_3_0`` (BUFx8, SLVT), stood at (73.7, 39.1) um, east of
the ray tables, while its 13 loads lie in the west band, 40 to 65 um away. The
tree stage checks the slew at register clock pins only (worst 54.6 ps), so it
passed. A larger driver does not cure it: with BUFx24 in its place the
global-route estimate fell only from 334 to 320 ps, since the wire dominates.

The first ECO of this build (161 Vt swaps, then hold cells) was stopped in its
detailed route, and the ECO stage (commit cf5648f) now moves such a buffer to
the middle of its loads before the timing repair, routes its two nets again
and reads sign-off's parasitics afresh. The buffer went to (18.7, 59.9) um.
The registers below it are clocked up to about 60 ps earlier, so paths from
``staged_record`` to ``velocity`` of link 1 lost hold::

    fail hold/func/FF: -0.044318 ns (at least 0), u_endpoints.g_link[1].staged_record[253]$_DFF_P_/QN to u_endpoints.g_link[1].velocity[61]$_DFF_P_/D; 99 of 35623 endpoints miss

The timing repair then swapped 343 cells and added hold cells (76 cells
changed, 152 nets routed again).

The ECO stage of the second ``make signoff`` (22:45 UTC) ran the clock move,
its route (50.4 min, 37.1 GB, 0 markers), sign-off's parasitics and slack on
``5_2_clock.odb``, the timing repair (343 Vt swaps for hold, no setup swap,
then hold cells: 76 cells changed, 152 nets) and its route (42.6 min, 37.2
GB, 0 markers on the ECO's nets and cells). The final database read setup
+20.6 ps at SS and hold +2.5 ps at FF on the flow's extraction.

Sign-off and own checks
-----------------------

The views were copied into ``views/`` and committed as d1437cc, and ``make
signoff-record`` ran beside ``make own-checks`` (the two halves of ``make
signoff``). The sign-off run ended with::

    FAIL  clocks       14 of 16 items passed, 1765 s
            fail slew/func/TT: 63.822 ps (at most 60), u_decoder.write_data[18]$_DFF_P_/CLK; 8 of 17321 pins over
            fail slew/shift/TT: 63.822 ps (at most 60), u_decoder.write_data[18]$_DFF_P_/CLK; 8 of 17321 pins over
    SIGNOFF FAIL ray_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed: slack (36 items), electrical, crossings (with the
new ``u_fifo.read_hold`` crossing), equivalence, gate-level simulation, LVS,
DRC, IR drop, power, mutants and coverage among them. It wrote
``runs/signoff.csv``, which holds this run's figures.

The eight pins are table write registers of ``u_decoder`` (``write_data`` and
``write_address``) on the leaf net ``clknet_4_11__leaf_u_decoder.u_write_gate.gated_clk``:
11 registers 25 to 33 um east of their BUFx12f driver. An earlier text of this
record named ``clknet_4_2__leaf_...`` with 12 registers within about 25 um;
run leaf-move read the net, its driver and its loads on the database. The tree and
global-route stages read at most 54.6 ps at any clock pin at SS; the routed
database already read 65.7 ps at SS on sign-off's parasitics (11 pins over
60 ps), and the ECO stage reports that figure but mends only the tree
buffers' own loads. The miss therefore comes from the route, not from the
clock move.

The own checks passed, each bad input failing as it must: view SDC (1,648
port slacks within 0.5 ps), scan chain view (8 chains, 17,319 flops),
Liberty against flat timing (1,108 arcs), LEF against netlist and GDS (291
pins), four engines timed from the views (4,292 port checks), spare coverage
(every cell within 25 um of a full group; 2,291 farther without the south row),
the SLVT share, the scan shift of all 8 chains on the final netlist and the
four-state simulation. ``make own-checks`` ended with exit status 0 at about
01:47 UTC. The first ``make signoff`` stopped in ``make final-vt``,
whose bad-input swap hit a dont_touch spare (fixed in d6c7ce6).

==========================================  ===================================
Sign-off figure                             release-1.3
==========================================  ===================================
Setup at SS, TT, FF (``func``)              +31.2, +174.0, +247.0 ps
Hold at SS, TT, FF (both modes)             +21.9, +15.3, +2.5 ps
``core_clk`` mean register arrival          350.1 ps at SS, 222.4 ps at FF
Port skew (worst, ``shift`` at SS)          60.7 ps
Clock pin slew at TT                        63.8 ps (limit 60), 8 pins over
Power at TT                                 108.9 mW
Static IR drop                              1.05% VDD, 1.36% VSS
Wire length                                 797,000 um (three figures)
Standard cell area                          17,783 um2
SLVT share of cells                         4.57%
Timed endpoints                             71,564
Mutants, control mutants                    93.3%, 90.0%
Line and branch coverage                    99.7%, 99.5%
==========================================  ===================================

What is missed and open
-----------------------

- The clock pin slew of eight ``u_decoder`` write registers, 63.8 ps at TT
  against 60 ps, fails sign-off. Run leaf-move mends it in the ECO.
- Hold at FF is +2.5 ps, under the 5 ps aimed at. The worst paths run from
  ``staged_record`` to ``velocity`` of link 1, below the moved buffer.
- The ECO's setup target of 22 ps at SS was not met on the flow's reading
  (+20.6 ps); sign-off reads +31.2 ps.
- No release run was made of this layout. The views in ``views/`` were of it
  until run leaf-move replaced them.
- ``make check-route-repeat`` was not run.

CI
--

``.ci/run`` on a fresh clone of commit d6c7ce6, with an empty ``HOME`` and a
bare ``PATH``, passed from 01:42 to 02:26 UTC, beside the own checks and the
sign-off run: ``make check: 16 passed, 0 failed``. The commits after it change
records and documents only.
