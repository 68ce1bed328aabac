Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan added cases D1 to D4.
Each row gives the failing case, its severity, the fix, and the test or run
that covers it. Bench runs are named by their case in ``tests/cases`` and run
by ``make function`` (``signoff run --only bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The RX leg taken as RX minus the ray point reads the RX pattern in the
       back lobe (azimuth column 31 instead of 15 for a ray from a TX 1 km
       away).
     - high
     - Both legs point from the antenna toward the ray point.
     - ``extremes`` (one ray, RX pattern non-zero only at row 16, column 15)
   * - R2
     - The kit's fakeram_256x128 model ORs each write into the old word, so an
       overwrite of 0x2 with 0x1 reads 0x3.
     - high
     - Own models of every macro type in ``sim/``.
     - ``make test-sram-models`` (write, overwrite, read back, four-state);
       every bench run loads its tables into unwritten macros
   * - R3
     - ``run`` as a register applied at a tick never starts the engine, and
       clearing it mid-update let a pattern word meet a ray's read.
     - high
     - ``run`` acts when decoded and only gates ticks. Table words wait until
       no ray is in flight.
     - ``run_control``
   * - R4
     - Full-scale patterns (0x8000 or 0x6000 in I and Q) with power 0x7FFF
       overflow the gain and wrap to a wrong sign.
     - high
     - Full-precision products, saturation to 16 bits at the gain output.
     - ``extremes``
   * - R5
     - Two vectoring bands do not fit between the macro columns.
     - high
     - Four bands, one a pass, one register a column row, a hop register
       between the passes.
     - column placement report in ``runs/``
   * - R6
     - Horizontal M8 straps over horizontal rails reach only the rails they
       happen to cover.
     - high
     - Vertical M9 straps with via stacks to every rail, M8 as a tie mesh.
     - ``check_power_grid`` on VDD and VSS in ``make pdn`` (CI)
   * - R7
     - A table streamed through the 64-cycle write window holds the input
       FIFO for many updates and makes every record late.
     - medium
     - Ray and pattern tables only with ``run`` clear. Records and register
       packets are staged and committed at their last beat.
     - ``config_running``
   * - R8
     - A link without records advances unknown endpoints into the taps, and a
       gated register group misses its synchronous reset.
     - medium
     - A loaded bit per link gates its reads and tap writes. A gated group
       with reset state has the reset in its enable.
     - ``partial_links``, ``unloaded_link`` (a link left unloaded after a
       core reset), and the generic no-unknown check of the bench
   * - R9
     - A tick at 1,024 cycles is accepted while the last 32 rays are still in
       the pipeline.
     - medium
     - A tick is accepted only when no ray is in flight.
     - ``tick_sweep`` (spacings from 1,020 to 1,100 cycles)
   * - R10
     - A reset during a pattern or register packet leaves a table or register
       set half new.
     - medium
     - Registers commit at the last beat. A cut table packet leaves its table
       marked incomplete, and ``run`` is refused until it is rewritten.
     - ``fabric_reset`` (reset at word 100 of a pattern packet and at word 2
       of a register packet)
   * - R11
     - A core reset alone let the input accept beats that were then flushed.
     - medium
     - A core reset no longer empties the FIFO. Beats accepted before
       ``s_axis_tready`` falls are decoded after the reset.
     - ``core_reset`` (reset at 100 ps steps over one fabric period)
   * - R12
     - The cell estimate assumed ripple adders, and the SRAMs' 50 ps input
       hold was not counted.
     - medium
     - Cell count taken at the first synthesis, ``CORDIC_ITERATIONS`` set from
       it. SRAM clocks join the register tree early, so hold is met by skew.
     - cell count in ``runs/``; hold cells after the first clock tree: 6,256, most on scan hops (run cts-first, not closed)
   * - D1
     - After a core reset alone, the rest of a cut packet was decoded as a new
       packet, and could set ``run``.
     - high
     - The decoder's packet position is reset only by the fabric reset, so a
       core reset keeps the stream aligned.
     - ``core_reset``
   * - D2
     - After power-up, ``run`` could be set with tables never loaded, since
       only a cut packet marked a table incomplete.
     - high
     - A core reset marks every table incomplete. The cluster mark clears only
       when all 64 words have been written since.
     - ``packet_errors``, ``fabric_reset``
   * - D3
     - Cluster words waited for the write window and held up endpoint
       records behind them.
     - medium
     - Staged cluster words are written in free ``u_cs`` cycles while rays
       run, so they apply in the current or the next update.
     - ``config_running``
   * - D4
     - The elevation grid was undefined, and an overhead direction could wrap
       to the downward row.
     - medium
     - Rows are defined at ``-1/4 + r/64`` turn, the column index wraps and
       the row index is clamped.
     - ``extremes`` (ray points straight above and below an antenna)

Layout review of run route-third
--------------------------------

The routed layout of run route-third (the netlist before the RTL freeze) was
read against its whole sign-off run, and cases C1 to C8 were entered. Run
route-fourth is the first layout of the frozen RTL (commit 0631d6d) and carries
every fix below. Figures are at the slow corner for setup and the fast corner
for hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The worst sign-off setup path, -31.2 ps, ran from ``m_axis_tready`` to
       ``u_output.skid_data[84]``. Of its 461 ps, 120 ps was one delay cell
       (``hold10919``) on the net that feeds every skid enable. The tree
       stage had repaired hold while the port registers still sat on their
       leaves, up to 90 ps after the mean arrival. Global route then hung them
       near the mean, and the net kept the cell with 43 ps of hold to spare.
     - high
     - The port registers are hung near the mean arrival in the tree stage,
       ahead of both repairs (``flow/cts.tcl``). Hold repair at FF still
       padded the ``m_axis_tready`` trunk in route-fourth (two cells, 250 ps
       at SS), and global-route repair had to remove them. Route-fifth
       measured the tree stage: the 219 port registers arrive 25.1 ps after
       the mean at SS and 23.6 ps at FF. Ten of the fourteen port buffers
       hang from one tree net, which the procedure times before any of them
       loads it. A second hanging after the clock-group moves, judged at
       both corners (experiment cts-rehang), moved one buffer of fourteen
       and was not taken. Open: hang the groups one at a time on measured
       arrivals, with few buffers on any one tree net.
     - ``runs/route-fourth.rst``, ``runs/route-fifth.rst``
   * - C2
     - The other 55 endpoints that failed setup at sign-off were all
       ``u_output.skid_data`` bits behind ``m_axis_tready`` (the C1 path). No
       core endpoint failed. The worst core path had +6.3 ps (CORDIC stage 1
       to 2 of ``u_leg_tx.u_vertical``).
     - medium
     - No fix of its own. Setup repair keeps 20 ps of margin in the tree stage
       and 25 ps at global route (C4).
     - run route-fourth, sign-off slack
   * - C3
     - Hold missed by 0.4 ps at FF on two endpoints (``u_decoder.stage[324]``
       to ``hold_word[68]``), in both modes.
     - medium
     - A hold margin of 20 ps at global route, which would cover the 8 ps
       lost from global route to sign-off, stalled the repair (11,491
       endpoints short, no iteration in 75 minutes). Global route keeps
       10 ps, and the ECO repairs the rest on sign-off's SPEF. Route-fifth's
       routed database missed by 4.9 ps on 53 endpoints at FF. The ECO now
       swaps cells on those hold paths to the next slower Vt flavour
       (``flow/hold_vt_swap.tcl``), with a margin of 3 ps and a setup floor
       of 10 ps: 106 swaps took hold to +3.2 ps and setup to +26.1 ps
       (run route-sixth). Sign-off of route-sixth read hold +1.5 ps at SS,
       +4.1 ps at TT and +3.2 ps at FF in both modes, and passed. The SS
       figure sat on a scan path that the fast-corner search could not see;
       the ECO now also searches the slow corner, and run route-seventh
       (commit 5a128b0) signed off with hold +9.4 ps at SS, +6.6 ps at TT
       and +3.2 ps at FF in both modes. Closed.
     - ``runs/route-fourth.rst``, ``runs/route-sixth.rst``,
       ``runs/route-seventh.rst``
   * - C4
     - The flow read setup at -9.9 ps after global route and -17.3 ps after
       its own extraction, while sign-off read -31.2 ps. The drift from global
       route to sign-off was 21 ps for setup and 8 ps for hold.
     - medium
     - Global route repairs setup with 25 ps of margin. The ECO repairs on
       sign-off's own SPEF of each corner, which the ``route-timing`` stage
       takes from sign-off's ``parasitics`` and ``slack`` checks on the
       routed database. In route-fifth the flow's extraction and sign-off's
       read the routed database alike (setup +27.4 ps, hold -4.9 ps, TNS
       -116.9 ps), and so did sign-off's own slack check. From global route
       to sign-off, setup rose by 19.1 ps and hold fell by 3.1 ps. Closed.
     - ``runs/route-fifth.rst``
   * - C5
     - ``core_clk`` registers arrived from 361.5 to 567.9 ps at SS (206.4 ps of
       skew, mean 457.9 ps), with 6,516 hold cells. Of 16,078 registers, 15,562
       are behind clock gates and hold the whole spread. Unit means ran from
       408.8 ps (``u_endpoints``) to 527.4 ps (``u_leg_rx``). The 219 port
       registers spread 42.7 ps, and the SRAM clock pins led the mean by
       65 ps as intended (``flow/report_signoff.tcl``, branch table).
     - medium
     - Each clock gate and each free-tree leaf is hung from the tree net that
       lands its registers nearest the mean (``flow/clock_balance.tcl``). A
       pass is kept only if it narrows the spread, and a move only if its
       group comes nearer the mean. At global route the spread fell from
       221.2 to 146.3 ps (estimated parasitics), but the hold cells rose
       from 6,516 to 7,706. The FIFO and reset synchronizers on the free
       tree now set the maximum. On the final database of route-sixth the
       register skew is 120.5 ps at SS and 87.2 ps at FF, mean 467.1 ps at SS
       (``flow/report_signoff.tcl``), against the 90 ps aimed at. Partly
       closed; open.
     - ``runs/route-fourth.rst``, ``runs/route-sixth.rst``
   * - C6
     - Detailed routing ended with M3 spacing markers between a ``VSS`` pad
       and a signal wire (4 in route-third at x = 200.5 um among
       ``u_rotation`` registers, 8 in route-first). The pads belong to the
       via stacks from the rails to the M9 straps. Four cuts wide, their M3
       and M4 pads were 0.37 um long, every 0.54 um under every strap.
     - medium
     - The stacks are one cut wide (``flow/pdn.tcl``). Their V5 cut was a
       single cut already. Route-fourth's, route-fifth's and route-sixth's
       detailed routes end with 0 markers, and sign-off's routing and DRC
       checks pass on route-sixth. Closed.
     - ``runs/route-fourth.rst``, ``runs/route-sixth.rst``
   * - C7
     - The ECO's detailed route swept the whole die (605 markers 45 minutes
       in, 44 GB of 47) and was stopped.
     - high
     - The ECO already locks unchanged cells around ``detailed_placement`` and
       drops only the wires of changed nets. In route-fifth the ECO changed
       291 cells and 580 nets. Its detailed route still swept the whole die
       in each pass (20, 14 and 14 minutes, 45.6 GB peak), then stopped
       after 54 minutes with DRT-1231 on an untouched pin. The ECO now
       repairs hold by Vt swaps first. A cell's LVT and RVT views have the
       same outline and pins and differ only in their implant layers, so no
       cell moves and no wire changes, and no detailed route is needed: the
       stage took 3.3 minutes at 5.1 GB (run route-sixth). Buffering and the
       incremental route remain as the fallback where swaps fall short;
       that path still has no remedy for DRT-1231 and stays open.
     - ``runs/route-fifth.rst``, ``runs/route-sixth.rst``
   * - C8
     - Final database, GDS and views of route-third were written by direct
       commands, so no stamp covered them.
     - low
     - Every stage, the pictures and the sign-off run come from ``make
       signoff``. In route-sixth ``make`` rebuilt the tree stage onwards and
       ran the whole sign-off run to SIGNOFF PASS at commit b8ae34f, with
       synthesis to scan insertion stamped current from route-fifth's
       ``make`` of the same inputs on the same machine. Run release-1.0 then
       ran ``make`` from an empty ``build/`` at commit 990b9aa (4 threads to
       global routing, 8 after): its final DEF, netlists and GDS equal
       route-seventh's byte for byte, with the detailed route at 94.2 minutes
       and 48.7 GB. Closed.
     - ``runs/route-fourth.rst``, ``runs/route-sixth.rst``,
       ``runs/release-1.0.rst``
   * - C9
     - Found in route-fifth: sign-off read 474 hold misses in the ``shift``
       mode at SS (worst -245.8 ps, 530 at FF), all from the FIFO entries
       ``u_fifo.g_entry[*].word`` (``fabric_clk``) into ``u_decoder``
       registers (``core_clk``). The shift constraints left this crossing
       unbounded, on the reasoning that with ``scan_en`` high no D pin is
       captured; the scan flops' Liberty keeps a hold arc on D with no
       condition on SE, so the timer checks those pins.
     - high
     - The shift constraints give the crossing the functional mode's pair,
       ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
       On the routed database the ``slack``, ``sdc``, ``constrained`` and
       ``exceptions`` checks then leave only the 53 hold misses that the
       functional mode shares, which the ECO repairs.
     - ``runs/route-fifth.rst``

Review of release 1.0
---------------------

Release 1.0 was read against its whole sign-off run, and findings H1 to H6 were
entered. They are closed by the clock tree and scan order of release 1.1.
Figures are at SS for setup and the clock tree, at FF for hold, and come from
the flow's placement estimate where the run is a tree-stage run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hand-off SDC of both modes sourced the sign-off tool's own Tcl from
       its install path for the port budgets, so an integrator's STA could not
       read them.
     - high
     - ``flow/views.tcl`` writes ``ray_engine_{func,shift}_{ss,ff}.sdc`` in
       each corner's session, with the budgets against ``-clock core_clk``
       and ``-clock fabric_clk`` as numbers. The block's own constraints
       stay as they are.
     - ``make check-view-sdc`` (bare ``sta``: no Tcl error, no unmatched
       object, no unconstrained port, port slacks within 0.5 ps of the
       block's constraints; a copy with a misspelled port fails)
   * - H2
     - The mean ``core_clk`` register arrival was 467 ps at SS in a
       260 x 177 um block. ``flow/clock_levels.tcl`` on release 1.0's tree
       stage: ten delay buffers of 16.5 ps sat above the typical gate, put
       there by the tree builder's latency balancing (78 in all), the ICGx1
       gates in RVT took 43 to 47 ps, and the port net took 88 ps to its
       first buffer.
     - high
     - Gates swapped for ICGx4 in SLVT, an SLVT tree built without the
       builder's latency balancing, and the balancing done by the flow (see
       the plan's clock tree section). The port to root stays: a chain of
       BUFx12f from the pin saved 5 ps (run tree-options).
     - runs tree-options and cts-fifth; run route-eighth: 347.6 ps at SS in
       sign-off (aim 350 ps); ``make clock-levels`` on the final database
   * - H3
     - Register skew 120.5 ps at SS, the free-tree synchronizers latest, the
       port registers 25 ps after the mean.
     - high
     - Gates and free leaves move to the tap nearest the mean, early free
       groups and early registers on shared trunk nets get BUFx2 chains, far
       leaf pins get a sibling buffer, port registers hang within 8 ps.
     - run route-eighth: register skew 86.2 ps at SS in sign-off (aim
       90 ps); the port registers' mean 9.5 ps after the register mean, but
       single port registers up to 26.4 ps (SS) and 29.1 ps (FF) from it,
       which misses the 10 ps aim and stays listed
   * - H4
     - The tree stage added 7,706 hold cells. Of release 1.0's 7,772 hold
       cells, 3,775 drove scan inputs alone and 1,651 a scan input beside
       functional loads.
     - high
     - ``flow/scan_reorder.tcl`` orders each chain by clock group in falling
       arrival after the tree, keeping eight chains within one flop, the
       lockup latch and the first-stage rules.
     - run scan-order (5,201 hold cells to 1,898 on one tree, 3,225 to 144
       on scan hops alone); run route-eighth (1,908 hold cells, 145 on scan
       hops alone); ``make scan-shift`` on the final netlist
   * - H5
     - Hold +3.2 ps at FF on a direct scan hop.
     - medium
     - The scan order removes most late-capturing hops, and the ECO's Vt
       swaps keep 6 ps of hold.
     - run route-eighth: +6.1 ps or more in the ``func`` mode at every
       corner, but +0.7 ps at FF in the ``shift`` mode from ``scan_in[7]``,
       whose cells are all RVT; that path misses the 5 ps aim and stays
       listed
   * - H6
     - The detailed route peaked at 48.7 GB at 8 threads. The router keeps a
       batch's tiles until the batch ends, and glibc then held the freed
       23.7 GB in its arenas, under the guides-tiles pass.
     - medium
     - The route runs under jemalloc, which returns the freed memory when
       each batch ends. Run route-eighth peaked at 35.9 GB at 8 threads, with
       0 markers in 77.1 minutes.
     - ``runs/route-memory.rst``

Review of the clock and scan plan
---------------------------------

The clock tree and scan sections of the plan were reviewed against the
requirements by working cases through them before the runs, and cases P1 to
P10 were entered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Hops inside a group follow placement, so about half capture on the
       same clock or a later one, and a direct hop had only +3.2 ps of hold.
     - high
     - Flops inside a group follow their nearest neighbour, which keeps the
       scan wire short, and repair keeps 5 ps of hold in the tree stage and
       6 ps in the ECO. The hold cells are split into scan and functional.
     - tree-stage report (hold cells on scan paths); sign-off hold
   * - P2
     - Ordering by arrival alone ignores the 10 ps hold uncertainty and the
       5% derate on parted clock paths, and two groups can swap order at FF.
     - high
     - The order ranks a group by the later of its slow arrival and its fast
       arrival scaled to the slow mean, and a hop between groups whose clock
       paths part more than three cells up counts as 50 um longer.
     - run scan-order: 83 of 17,128 SI pins missed hold before repair,
       against 2,664
   * - P3
     - The fabric flops arrive earliest and would come last, so a chain would
       change clock twice.
     - high
     - The ``fabric_clk`` groups come first, then the one lockup latch (open
       while its launching clock is low), then the ``core_clk`` groups.
     - ``make scan-shift`` (8 chains); sign-off's ``shift`` mode
   * - P4
     - The latest group sits behind ``scan_in``, which is timed from the mean,
       and the ``shift`` hold repair runs only at the tree stage.
     - high
     - The tree stage repairs those paths with 30 ps of margin, as before.
       Run route-eighth's first sign-off then read -3.4 ps at FF from
       ``scan_in[7]`` and 437 ps of slew on chain 2's first SI pin, so the
       ECO stage gained a ``shift`` mode session (``flow/eco_shift.tcl``)
       that mends both by Vt swaps.
     - ``runs/route-eighth.rst``; sign-off hold and slew of the ``shift``
       mode at SS and FF
   * - P5
     - The port registers may sit 15 ps from the mean against a 10 ps aim,
       and the ``fabric_clk`` port registers had no balancing step.
     - medium
     - The port registers hang within 8 ps, and early ``fabric_clk`` port
       register groups get delay chains like every free group.
     - sign-off's port register skew at SS and FF
   * - P6
     - The 60 ps SRAM clock lead comes out of every macro input's setup and
       rests on typical-only models.
     - medium
     - Kept as in release 1.0, which passed setup and hold at every macro
       pin. Figures through the macros are estimates.
     - sign-off setup at SS and hold at FF
   * - P7
     - The 8% drop from placement estimate to sign-off came from a tree full
       of delay buffers, and leaf splits add levels.
     - medium
     - The mean is judged on the routed block by sign-off, and the clock
       slew by sign-off's limit.
     - ``make clock-levels`` and sign-off's slew check on the final database
   * - P8
     - A gate moved to an earlier tap shortens its enable path.
     - medium
     - Setup repair follows the moves in the tree stage, with a 20 ps margin,
       and sign-off times the gates' enables.
     - tree-stage and sign-off setup
   * - P9
     - Chains of SLVT BUFx2 track the gated paths poorly across corners, and
       leak.
     - low
     - Kept: the chains are short (one to seven stages on 5% of the
       registers). Listed as a weakness.
     - sign-off skew at SS and FF
   * - P10
     - Groups dealt whole would break the one-flop balance of the chains.
     - low
     - Groups are cut at strip edges (five groups split on the tree of run
       scan-order), and the chains hold 2,143 or 2,142 flops.
     - tree-stage report (scan chains)

Review of release 1.1
---------------------

Release 1.1 was reviewed for what its base layers and its rebuild need before
they go to mask. Cases E0 to E6 were entered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E0
     - One global-route database gave two different detailed routes: setup
       +22.6 against +26.2 ps on the routed database, and every view but the
       LEF differed from release 1.1's (run rebuild-1.1).
     - high
     - The router orders its reroute queues partly by the addresses of its
       design objects, and jemalloc's default page purge follows a 10 s
       clock, so the addresses differed from run to run. The route runs with
       both decay times at 0, checks that the allocator is loaded, and
       ``make check-route-repeat`` compares a second route with the first.
     - run route-repeat; run release-1.2, built from empty in one command at
       2577ac6 on a new machine, whose tree, global-route repair, routed
       slack on sign-off's parasitics, ECO swaps and final slack equal those
       of runs route-tenth and eco-setup, and whose committed views pass
       sign-off's ``rebuilt``
   * - E1
     - The final database has no spare cell, so a logic fix after the base
       layers would need every mask again.
     - high
     - 90 groups of 14 gates, 2 scan flops and 2 tie cells after global
       placement (plan, Spare cells), fixed after legalization, on the
       chains and the clock tree; ``flow/check_spares.tcl`` and the spare map
       in ``views/``. The flops hang on buffers of their own after the tree is
       built (run tree-spares).
     - ``make check-spares``, ``final-spares``: every cell within 16.7 um of
       a full group (run route-ninth); LVS and equivalence with the spares in
       (sign-off of route-ninth); in run release-1.2 every cell lies within
       16.7 um of a full group, 2,406 cells lie farther than 25 um without
       the south row, and sign-off passes with the 1,620 spares
   * - E2
     - No decap on the rails.
     - medium
     - 160 pF of decap from ``insert_decap`` at the end of the global-route
       stage, sized in the plan (Power) from the charge above the mean
       current and a 5% ripple.
     - grt report of run route-ninth: 62,375 cells, 10,315 um2, 160 pF;
       run release-1.2: 62,550 cells, 10,319.5 um2, 160.0 pF, IR drop 1.54%
   * - E3
     - The ECO could only swap Vt, because its buffered path stopped on
       DRT-1231 (C7).
     - high
     - Delay cells by ``insert_buffer`` on the paths that swaps leave short,
       inside an incremental global route, and a detailed route in a session
       of its own that strips a net named by DRT-1231 and runs again, up to
       four attempts.
     - run eco-route: on route-ninth's routed database, with a forced 60 ps
       margin, 9 delay cells on 5 ``scan_in`` paths and 14 nets routed in
       41.5 min at a 36.9 GB peak, 0 markers; sign-off's DRC and routing
       checks pass, and its slack after it reads +28.8 ps setup and +6.1 ps hold, the ``scan_in`` paths at 68.4 ps.
       The router's own markers on the read-back clock wires (451 on the
       unchanged database) had kept it from converging (run eco-buffer); the
       route now lifts the non-default rules while it runs.
   * - E4
     - Hold in the ``shift`` mode was +0.7 ps at FF (H5).
     - high
     - Vt swaps to 6 ps on every hold path, and E3 on the ``scan_in``
       paths, which the flow takes to 10 ps.
     - sign-off of run route-ninth: +6.1 ps at FF in both modes, with Vt
       swaps alone (the ``scan_in`` paths had 25.1 ps); sign-off of run
       release-1.2: +6.0 ps at SS and FF and +5.2 ps at TT in both modes,
       with 30 Vt swaps and no delay cell (the ``scan_in`` paths had 29.6 ps)
   * - E5
     - The scan chain order lived only in ``build/``.
     - medium
     - A DEF SCANCHAINS view and a table of every element with its clock and
       edge in ``views/``, held to the final netlist by a check in ``make
       check-views``.
     - ``make check-views`` on route-ninth: 8 chains, 17,318 flops, 2 lockup
       latches, 17,328 hops match the netlist; a swapped pair and a wrong
       clock fail. The same on run release-1.2, whose view is committed
   * - E6
     - The pictures and records named older runs.
     - low
     - Pictures drawn from the release 1.2 layout, and a release run from an
       empty ``build/`` at the release commit.
     - run release-1.2: ``runs/place.png``, ``route.png``, ``congestion.png``
       and ``spares.png`` from its databases; its record
       ``runs/release-1.2.rst``

Review of the spare, decap and ECO plan
---------------------------------------

The plan's sections on decap, spare cells, repeatable builds and timing repair
after routing were reviewed against the requirements by working cases through
them before the runs, by a reviewer who read only the requirements and the
plan. Cases S1 to S10 were entered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop with its scan enable tied low would load 0 in shift and
       cut its chain.
     - high
     - Only the gate inputs and the flops' D are tied. The scan enable is
       ``scan_en``, and the scan input joins a chain at stitching.
     - ``make scan-shift`` on the final netlist (8 chains)
   * - S2
     - A decap sized to the whole need could fill every free site and leave
       the ECO no room.
     - high
     - The target is the need less the cells' own quiet capacitance, about
       half the whitespace, and the stage reports the decap placed against
       the target and the free area left.
     - grt report of run route-ninth
   * - S3
     - The ripple comes on top of the SS corner's 10% supply allowance, the
       SRAM macros' charge is left out, and the quiet capacitance had no
       stated method.
     - medium
     - The ripple is held to 5%, the macros' omission and its reason are
       stated, and the quiet capacitance is derived in the plan (Power).
     - plan, Power
   * - S4
     - A check against the nearest full group fails once a metal fix uses a
       spare, and ignores which clock a spare flop is on.
     - medium
     - The check judges the base layers as released, and measures every
       register to the nearest spare flop on its own clock. Groups where both
       clocks are common get one flop on each.
     - ``make check-spares``, ``final-spares``
   * - S5
     - The spare flops load the free ``core_clk`` tree and can set the
       earliest or latest arrival.
     - medium
     - Their arrivals count in the skew and insertion figures, which are
       compared with route-eighth's at the tree stage and at sign-off.
     - tree-stage report and sign-off of run route-ninth; own figure report
       of run release-1.2, whose 180 spare flops count in its 104.0 ps skew
   * - S6
     - The ECO's retry loop could end with nets stripped and unrouted, and
       look passed.
     - high
     - Each attempt starts from the saved edit database, stripped nets are
       routed globally again, and the stage fails after four attempts, or on
       any marker that names an ECO net or cell or lies within 5 um of an ECO
       cell. Sign-off extracts the result afresh and its DRC reads the whole
       layout.
     - ECO stage of run eco-route; ``make check-eco-markers``
   * - S7
     - A hold fix can cost setup or the other mode's hold, and a single delay
       cell may fall short.
     - medium
     - Delay cells are chained up to three on a path, both modes are timed at
       SS and FF by sign-off, and setup keeps its 20 ps aim.
     - sign-off of run route-ninth
   * - S8
     - The legalizer can place a delay cell far from its pin, and the ECO
       leaves holes in the rows.
     - low
     - The stage fails when a delay cell lands more than 10 um from its load,
       and fills the rows again.
     - ECO stage of run route-ninth
   * - S9
     - The ECO also routes, and dated headers would make exact comparison
       fail.
     - medium
     - The ECO route runs under the route stage's allocator settings
       (``flow/route_env.mk``). Release 1.0's rebuild equalled its release
       byte for byte, so the GDS and views carry no date.
     - run release-1.2: the rerun of ``make gds views`` at the release
       commit found every stage current. A second build of the GDS from the
       same database was not compared byte for byte in release 1.2.
   * - S10
     - One equal pair of routes proves little, and a route whose preload
       failed would fall back to glibc without a word.
     - medium
     - The route stage stops when the preloaded library is not mapped. The
       pair is kept as a check that anyone can rerun, and the route of the
       release rebuild is compared with the release's.
     - ``make check-route-repeat`` (run route-repeat). In run release-1.2
       the route's first pass gave 21,969 violations, as in a start of the
       same build cut off by a restart, and its routed slack equals
       route-tenth's; a second full route of the release was not run.
