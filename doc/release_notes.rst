Release notes
=============

Release 1.4
-----------

Release 1.4 is the layout of release 1.3 with more hold margin at FF. The RTL
(commit 9a80751), the placement, the clock tree and the detailed route are
those of release 1.3. The ECO stage of commit c333dc1, whose hold buffer
repair works to 10 ps in place of 6 ps, ran again on release-1.3's routed
database (run hold-margin, record ``runs/hold-margin.rst``). The views were
committed in 2b60e08, and the sign-off record in dc742a3, which is release 1.4.
The release run, ``signoff run --release`` from a clean clone of that commit
beside the locked files, ended with SIGNOFF PASS (30 passed, lock, rebuilt and
record among them).

What is released
^^^^^^^^^^^^^^^^

- The layout of run hold-margin, which signed off with SIGNOFF PASS (29
  passed, ``rebuilt`` among them): setup +31.2 ps at SS, hold +22.0, +15.4 and
  +9.3 ps at SS, TT and FF in both modes, clock pin slew 48.4 ps at TT, DRC and
  LVS clean, 108.9 mW, static IR drop 1.05% on VDD and 1.36% on VSS. The
  ``core_clk`` mean register arrival is 351.0 ps at SS and its register skew
  111.6 ps.
- Against release 1.3: hold at FF +9.3 against +2.5 ps, over the 5 ps aim. The
  ECO's hold repair left 314 delay cells in place of 76 (127,843 standard cells
  without taps against 127,605, 17,807 against 17,783 um2, 798,673 against
  797,050 um of wire). Setup at SS, clock pin slew, power and IR drop are
  unchanged to the tenth.
- Nothing is open in ``signoff/pending``. The weaknesses below stand within
  the limits and are listed in the integration notes: ``core_clk`` skew over
  its aim, typical-only SRAM models.

What differs for the integrator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Hold inside the block is +9.3 ps at FF, so a top that times the block flat,
  where hold inside a block can read a few picoseconds worse, keeps a margin.
- The Liberty and SDC views changed. The mean register arrival in the arrival
  files is 315.9 ps for ``core_clk`` and 135.1 ps for ``fabric_clk`` at SS,
  and 208.3 and 91.5 ps at FF (release 1.3: 315.0, 135.2, 207.6 and 91.5 ps).
  The port arcs in ``doc/view_tables.rst`` moved by 1.0 ps at most. The LEF,
  the spare map and the scan chain view are those of release 1.3.
- ``doc/interface.rst``, section "Ticks", states when a set has finished
  draining: from the second cycle after the one in which its last beat is
  taken. The RTL did not change; the sentence before was one cycle early.

Views
^^^^^

=========================================  ================================================================
File                                       SHA-256
=========================================  ================================================================
``views/ray_engine.lef``                   e4f3ddcdffb219cabff4c6baeaf9024dc774a6abcd3b0cf2d633fe2e6bc66b43
``views/ray_engine_ss.lib``                5fee959b9ab83134faf6283162eff72e035f8b9d86f362418a8a7d37c4a1bdc2
``views/ray_engine_ss_early.lib``          ba3faa77c971a32c837bb6fe22d3e97ecc15ba657fb70d05fac2f7a32ece7f97
``views/ray_engine_ff.lib``                33349d76b8080fe742e48db6608ae9df2472dc8b99cb1ae785d3b2ccf45431fd
``views/ray_engine_ff_early.lib``          cb3d9371747ee98c6ce1a9b0256edd7df1f9c51d50b2019ecaa75ff33455bef1
``views/ray_engine_ss_arrival.sdc``        e4241ca3d211389c16c089ca3c207e457d1e42154c9a98a92599f764624e0a0a
``views/ray_engine_ff_arrival.sdc``        fac363d7dea2d90d5771c7baa0c5f7ad0f90a36c8351fa56540c0ed48cfdaafa
``views/ray_engine_func_ss.sdc``           791afdb0859037d18564dc730c60c0e13e8dfe8dcce180ba2044fee7071af026
``views/ray_engine_func_ff.sdc``           8f12a1619fba7dd6c38d53975a7c0a238a243bf338592bdab40c632083136353
``views/ray_engine_shift_ss.sdc``          40546a1647ec4b31c688daa8f473629b0f8c6eaa88f8707773612d4acd4ad27e
``views/ray_engine_shift_ff.sdc``          8651224b9dcd5a76d31d90a4e2409b68f1198d5ac20741599f8b51f41270c5c7
``views/ray_engine_spares.csv``            f4cfedbba01606f831ead549171f73862f805908bc80247db7c15533c647cb39
``views/ray_engine_scan.def``              23a7f73c68a363fc82c7ddf64fecb2157373b01c96747ff17d3f95f17316f990
``views/ray_engine_scan_chains.csv``       8f1fc575dd8ac9ddc3610c1cbaf59f01be052f3e7088f7faea9b3f0967de0858
``build/flow/views/ray_engine.v``          4d3bf67f3447ab72efb195317020b49d5c25da93fd91324ff063353beda48615
``build/flow/views/ray_engine_pg.v``       73b59214e501ced5bb5c685ae08369542b27d6a080bb673afc12fbc1d82e8713
``build/flow/views/ray_engine.spef``       f35ca3683606d743e7fcb8ff09ef5547dadb91d197b5eb79292e5d2a791a1a14
                                           (without its third line)
``build/flow/6_final.gds``                 54374efbdd7d41337135860409e7df03121abbb7ded0c163d0becc7ed09f4fdd
=========================================  ================================================================

The GDS is 172 MB. The SPEF's checksum is of the file without its date line
(``sed 3d``).

Summary of release 1.4
^^^^^^^^^^^^^^^^^^^^^^

- **Hold repair margin:** the ECO's ``repair_timing -hold`` works to 10 ps
  (``ECO_REPAIR_HOLD_MARGIN``). Its own reading of a path that it has just
  buffered ran high: run leaf-move's repair read 6.0 ps, a fresh session on
  the same database +1.1 ps, and sign-off +2.5 ps after the route. With
  10 ps, sign-off reads +9.3 ps.
- **Interface:** the "Ticks" section states the cycle from which a drained
  set is free again.

Open in release 1.4:

* ``core_clk`` register skew is 111.6 ps at SS, over its 90 ps aim.
* The leaf moves are an ECO after the route; the tree stage does not catch
  them on estimated wires.
* The ECO's repair reads its own buffered paths high (+10.0 ps in its
  session, +7.3 ps in a fresh one). The 10 ps margin is set from one run's
  gap. The final stage reads hold after the route (+9.3 ps at FF), but no
  stage fails under the 5 ps aim.
* ``u_fifo.read_hold`` is reached only by ``make fabric-reset-order``, which
  forces the synchronizers. The bench's twelve runs do not reach it.
* The SRAM models are typical only; the views model nominal arcs.
* No uninterrupted ``make signoff`` from an empty ``build/`` ran at the
  release commit. ``make check-route-repeat`` routed this build's global-route
  database again and gave the same DEF.

Release 1.3
-----------

Release 1.3 lays out the RTL that mends two defects of the input path
(commit 9a80751). The layout is that of run leaf-move (record
``runs/leaf-move.rst``): the routed database of run release-1.3 (record
``runs/release-1.3.rst``), built by ``make signoff THREADS=8`` from an empty
``build/``, and the ECO stage of commit 36d3438 on it. The views were committed
in da29bb4, and the sign-off record in ee2a8e9, which is release 1.3. The
release run, ``signoff run --release`` from a clean clone of that commit beside
the locked files, ended with SIGNOFF PASS (30 passed, lock, rebuilt and record
among them).

What is released
^^^^^^^^^^^^^^^^

- The layout of run leaf-move, which signed off with SIGNOFF PASS (29
  passed, ``rebuilt`` among them): setup +31.2 ps at SS, hold +21.9, +15.3 and
  +2.5 ps at SS, TT and FF in both modes, clock pin slew 48.4 ps at TT, DRC and
  LVS clean, 108.9 mW, static IR drop 1.05% on VDD and 1.36% on VSS. The
  ``core_clk`` mean register arrival is 350.1 ps at SS and its register skew
  111.6 ps.
- 90 spare groups of 1,620 cells, with their map in
  ``views/ray_engine_spares.csv``, and the scan chain view.
- Against release 1.2: setup +31.2 against +24.3 ps; hold at FF +2.5 against
  +6.0 ps (under the 5 ps aim); the ``core_clk`` mean 8.7 ps earlier and its
  skew 7.6 ps wider; power 0.2 mW higher (108.9 against 108.7 mW).
- Nothing is open in ``signoff/pending``. The weaknesses below stand within
  the limits and are listed in the integration notes: hold at FF under its
  aim, ``core_clk`` skew over its aim, typical-only SRAM models.

What differs for the integrator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- A control packet that sets ``run`` while a table is marked incomplete and a
  cluster word waits in the holding register is held until the word is
  written. It can follow the last cluster packet on the next beat.
- A fabric reset alone resets the FIFO's write pointer only while the read
  side is in reset, and the read side leaves its reset only once it has seen
  that pointer at zero. ``s_axis_tready`` fell at the second fabric edge after
  the pin fell and rose at the fifth to seventh after it rose, within the
  figures of the interface. Reset the ``s_axis`` source with ``fabric_rst_n``.
- The scan chains hold 17,319 flops (``u_fifo.read_hold`` is new): chains 0 to
  6 of 2,165 and chain 7 of 2,164.
- The mean register arrival in the arrival files is 315.0 ps for ``core_clk``
  and 135.2 ps for ``fabric_clk`` at SS, and 207.6 and 91.5 ps at FF (release
  1.2: 317.8, 132.7, 211.3 and 89.6 ps). The LEF is that of release 1.2.

Views
^^^^^

=========================================  ================================================================
File                                       SHA-256
=========================================  ================================================================
``views/ray_engine.lef``                   e4f3ddcdffb219cabff4c6baeaf9024dc774a6abcd3b0cf2d633fe2e6bc66b43
``views/ray_engine_ss.lib``                643f2f6c6105fc50280bf166b85d595d91ca5c453164a1119433198ac8b904cb
``views/ray_engine_ss_early.lib``          3751223cc5f45f6271ddf1bb4e40b3f225f8ad32ef4cecab578d08fdb24029d4
``views/ray_engine_ff.lib``                3971b22893b33b91999770e1229938d8c2eb8d53c1f9efad72fa4f115b510b09
``views/ray_engine_ff_early.lib``          4ba790f94ea57f93034bc6a8a992771f074001a5d06cc0db751fbbf9ede73e4f
``views/ray_engine_ss_arrival.sdc``        7b38814aa212b446a4c207798a60cec4172405d744af7baccab526d8ae2df2e7
``views/ray_engine_ff_arrival.sdc``        b9837ac6ac84d7ab2673b076f31d337255586db7399100430df7efe68238c1a6
``views/ray_engine_func_ss.sdc``           8fef307bf293ff451f7e94dbbd3afed303fd595ffe50122a3bf9b0576d5c66ef
``views/ray_engine_func_ff.sdc``           32160e42f9775d83654df68836a169853b3414ab75d5a5e105b03c33f668e7a2
``views/ray_engine_shift_ss.sdc``          e9dea303705ec8893fadaec4ed6d7a9bc87575f83f57b7d0d041df3e9163d201
``views/ray_engine_shift_ff.sdc``          319aed10be870413447d87c5979b84c6b3503063ebbc4eb4d6413a638133ff16
``views/ray_engine_spares.csv``            f4cfedbba01606f831ead549171f73862f805908bc80247db7c15533c647cb39
``views/ray_engine_scan.def``              23a7f73c68a363fc82c7ddf64fecb2157373b01c96747ff17d3f95f17316f990
``views/ray_engine_scan_chains.csv``       8f1fc575dd8ac9ddc3610c1cbaf59f01be052f3e7088f7faea9b3f0967de0858
``build/flow/views/ray_engine.v``          6be04f07d96ef1512478547aa513f1cab658ae56129054ad73d25575e01ac85e
``build/flow/views/ray_engine_pg.v``       f513d8e05e3bc63ac761a77e06d98e36c81972cc4b789f313c849486885e31ff
``build/flow/views/ray_engine.spef``       51af7fab95545ff5be090980ae7a5423437def5a7a8b5c83589862fecc8485d0
                                           (without its third line)
``build/flow/6_final.gds``                 47912bb048fc1debb9e857db11f98e5047200f3bba639857b1c055d74416c036
=========================================  ================================================================

The GDS is 172 MB. The SPEF's checksum is of the file without its date line
(``sed 3d``).

Summary of release 1.3
^^^^^^^^^^^^^^^^^^^^^^

- **Run behind the last cluster packet:** a control packet that set
  ``run`` on the beat after cluster 63 was refused in some clock phases,
  because it was judged while the last cluster word still sat in the holding
  register. The decoder now holds it until that word is written. Bench case
  ``run_after_clusters`` (36 trials at stepped phases) fails on the old RTL and
  passes now.
- **Fabric reset alone:** the FIFO's write pointer and read side were reset
  through two unordered synchronizers, so the decoder could read a stale
  entry. The write pointer is now reset only while the read side is in reset,
  and the read side leaves its reset only once it has seen the pointer at
  zero (``u_fifo.read_hold``). ``make fabric-reset-order`` forces each
  synchronizer in turn to resolve late: 55 failures on the old RTL, none now.
- **SLVT check:** ``make final-vt`` fails above 35% SLVT on the final database
  and runs in ``make signoff``; a copy with every cell swapped to SLVT fails.
- **Clock slew in the ECO:** the ECO moves a tree buffer to the middle of its
  loads before the timing repair when a load reads over 300 ps, or a register
  clock pin over 56 ps at SS, on sign-off's parasitics. On this layout it
  moved four buffers: one of ``u_endpoints.g_link[1].record_clk``, which drove
  13 leaf buffers at up to 358.3 ps (limit 320 ps), and three leaf buffers,
  the decoder's write-register leaf among them (65.7 ps at SS).
- **Interface:** eleven gaps closed and the late-drain rule mended; the
  ``fabric_rst_n`` minimum derived again (17.7 ns within 8 fabric cycles).

Open in release 1.3:

* Hold at FF is +2.5 ps, under its 5 ps aim, on link 1's ``staged_record`` to
  ``velocity`` paths below the moved record clock buffer.
* ``core_clk`` register skew is 111.6 ps at SS, over its 90 ps aim.
* The leaf moves are an ECO after the route. The tree and global-route
  stages read at most 54.6 ps at the clock pins on estimated wires, where the
  routed database read 65.7 ps, so the tree stage does not catch them.
* ``u_fifo.read_hold`` is reached only by ``make fabric-reset-order``, which
  forces the synchronizers. The bench's twelve runs do not reach it.
* The SRAM models are typical only; the views model nominal arcs.
* ``make check-route-repeat`` was not run on this build.

Release 1.2
-----------

Release 1.2 lays out the same frozen RTL (commit 0631d6d) with what the base
layers need before they go to mask: spare cells, decap, an ECO that can add
delay cells and route them, and a scan chain view. It is the first release
built in one command from an empty ``build/`` at its own commit. The layout is
that of run release-1.2 (record ``runs/release-1.2.rst``), built by ``make
signoff THREADS=8`` at commit 2577ac6; the views were committed in ff93c91 and
the sign-off record in 27c1e5d, which is release 1.2. The
release run, ``signoff run --release`` from a clean clone of that commit
beside the locked files, ended with SIGNOFF PASS (30 passed, lock, rebuilt and
record among them).

What is released
^^^^^^^^^^^^^^^^

- The layout of run release-1.2, which signed off with SIGNOFF PASS (29
  passed, ``rebuilt`` among them): setup +24.3 ps at SS, hold +6.0, +5.2 and
  +6.0 ps at SS, TT and FF in both modes, DRC and LVS clean, 108.7 mW, static
  IR drop 1.54%. The ``core_clk`` mean register arrival is 358.8 ps at SS and
  its register skew 104.0 ps.
- 90 spare groups, 1,620 cells on 200.8 um2, with their map in
  ``views/ray_engine_spares.csv``; 62,550 decap cells, 10,319.5 um2, about
  160 pF.
- The scan chain view, ``views/ray_engine_scan.def`` and
  ``views/ray_engine_scan_chains.csv``.
- Against release 1.1: hold in the ``shift`` mode at FF from +0.7 to +6.0 ps;
  setup 1.9 ps less (+24.3 against +26.2 ps); the ``core_clk`` mean 11.2 ps
  later and its skew 17.8 ps wider; 2,225 hold cells from the tree stage
  against 1,908; power 1.1 mW higher (108.7 against 107.6 mW); 0.8% more
  wire; a detailed route of 103.9 min at 37.3 GB against 77.1 min at 35.9 GB.
- Nothing is open in ``signoff/pending``. The weaknesses below stand within
  the limits and are listed in the integration notes: ``core_clk`` mean and
  skew over their aims (350 and 90 ps), port registers up to 27.8 ps before
  the mean, hold at TT +5.2 ps, typical-only SRAM models.

What differs for the integrator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- New views: the spare map (``views/ray_engine_spares.csv``: group, place,
  cell, clock) and the scan chain view (``views/ray_engine_scan.def``, DEF
  SCANCHAINS, and ``views/ray_engine_scan_chains.csv``, every element with its
  clock and edge).
- The chains hold 17,318 flops, 180 of them spare: chains 0 to 5 of 2,165 and
  6 and 7 of 2,164 (release 1.1: 2,143 and 2,142). Their ports, lockup
  latches and inversion once per flop are unchanged; the parity of each chain
  follows its new length.
- The mean register arrival at the clock pin (the arrival files, no driving
  cell) is now 317.8 ps for ``core_clk`` and 132.7 ps for ``fabric_clk`` at
  SS (release 1.1: 306.2 and 126.0 ps), and 211.3 and 89.6 ps at FF (204.2 and
  84.1 ps). Balance the top's registers against these.
- Decap fills about half of the whitespace. The logic netlist leaves it out
  like the fill; the power netlist keeps it for LVS.
- The LEF's pins and outline are those of release 1.1. Only its 14
  obstruction rectangles change: they end at y = 175.091 um, not 175 um.

Views
^^^^^

=========================================  ================================================================
File                                       SHA-256
=========================================  ================================================================
``views/ray_engine.lef``                   e4f3ddcdffb219cabff4c6baeaf9024dc774a6abcd3b0cf2d633fe2e6bc66b43
``views/ray_engine_ss.lib``                6cbe72f8b33060503304f4d31e3615418448249c133a7a86117c6dbc38d5c8b6
``views/ray_engine_ss_early.lib``          7a051c88551e563910cc535b6ade7b8ad8d2b3d37c33c4f7dadb408bea0fe9a5
``views/ray_engine_ff.lib``                2c267d1167831aa7b297761df354dd7da4b47fc782eded539e9565be812e5b55
``views/ray_engine_ff_early.lib``          ec147a8df6719dda784f8ce0ef1a2f6036853c9c48426171bc81a32a6206f8f7
``views/ray_engine_ss_arrival.sdc``        f341a40937ebceec7a3fc71190e7d4942134df9b6b4228c7c74b78da24a91919
``views/ray_engine_ff_arrival.sdc``        1de0315dec30cf9d2d8d22376f56fae6409b57565a6fe7974cfa541b40872f3c
``views/ray_engine_func_ss.sdc``           3e1919671cda6f55402eebd5765793780f597c420bfba520ff71dfa84ff5fc0d
``views/ray_engine_func_ff.sdc``           0a6cb077115d91275694aed2c7a7c39481c35112679a7330e62aca6d406260e9
``views/ray_engine_shift_ss.sdc``          1831e147c5b8c453f3e342bf646d473af7082494d70774612d380ca41cacb1e9
``views/ray_engine_shift_ff.sdc``          d4a8bd8bacd368aa941d9087d4f52a5cf9b4b434e58909bdf8591a0b79a42808
``views/ray_engine_spares.csv``            ecee2b2732c4fa0972b20b0994b86c62c5ad6854e1326fa7ae7f8be84537042d
``views/ray_engine_scan.def``              53cec74704b7ffc14b5d13152673893457d126a19255b3315615c5e75355df47
``views/ray_engine_scan_chains.csv``       ac14680ce35c65e9baf53915f6210e9de871d39bb0cc0780310d1cde50b23734
``build/flow/views/ray_engine.v``          7a0618cee5dec5a80761e45b9dd17c265daf2b711e1117322a4280c519b68bb0
``build/flow/views/ray_engine_pg.v``       8b932131a0dc7ac96aedbb7b5d2b0f94555961b5b83ee177eb19685b3a215211
``build/flow/views/ray_engine.spef``       a916d025b465e4dabb2e3116263372d4d6f39cd525398bcbe730ca496bea39c1
                                           (without its third line)
``build/flow/6_final.gds``                 2cbfaceec87b8c95f6302532ead0928a43884092eb16964ff1cbc644e474186b
=========================================  ================================================================

The GDS is 172 MB. As before, the SPEF's checksum is of the file without its
date line (``sed 3d``).

Changes since release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL, the macro models, the constraints in ``constraints/`` and the locked
limits are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - bbecfdf, 8eee9f9
     - The detailed route runs under jemalloc with both decay times at 0 and
       stops when the library is not mapped; ``make check-route-repeat``
       routes the global-route database again and compares.
     - Two routes of one database parted, so release 1.1 did not rebuild from
       its commit (review E0, runs rebuild-1.1 and route-repeat).
   * - bbecfdf, 40bbf3f, 1ea6a11, a89cfc8, c86520d
     - 90 spare groups after global placement, their flops on the chains and
       the clock tree; ``make check-spares`` and ``final-spares``; the spare
       map in ``views/``.
     - A logic fix after the base layers would have needed every mask again
       (review E1, runs route-ninth and tree-spares).
   * - bbecfdf
     - 160 pF of decap from ``insert_decap`` at the end of the global route
       stage, weighted by the grid analysis.
     - The rails had no capacitance but the cells' and the grid's (review E2).
   * - bbecfdf, 5f71a96, 3571c6b
     - Delay cells on paths that Vt swaps leave short, with an incremental
       global route and a detailed route that lifts the clock nets'
       non-default rules while it runs and fails on any marker of its own;
       ``make check-eco-markers``.
     - The ECO could only swap Vt (review C7, E3, run eco-route).
   * - 9182503
     - The ECO's setup pass swaps the path's logic cell of the largest gain
       to a faster Vt when no hold cell can swap.
     - Tree D clocks the launch of the ``u_geometry`` link path 90 ps after
       its capture, and setup at SS fell to +6.1 ps (runs route-tenth and
       eco-setup).
   * - 3c4bbea
     - The scan chain view: ``views/ray_engine_scan.def`` and
       ``views/ray_engine_scan_chains.csv``, held to the final netlist in
       ``make check-views``.
     - The chain order lived only in ``build/`` (review E5).

Release 1.1 (commit 4085584) stays buildable from its own commit, but does not
rebuild its own layout: run rebuild-1.1 (``runs/rebuild-1.1.rst``).

Summary of release 1.2
^^^^^^^^^^^^^^^^^^^^^^

- **Repeatable route:** two detailed routes of one database parted because
  the router orders some of its queues by the addresses of its objects, and
  jemalloc's default page purge follows a clock. The route now runs with
  jemalloc's decay times at 0 and stops when the library is not loaded;
  ``make check-route-repeat`` routes the database again and compares step by
  step (record ``runs/route-repeat.rst``). The release
  build, on a new machine, gave the same tree, routed slack, ECO swaps and
  final slack as runs route-tenth and eco-setup.
- **Spare cells:** 90 groups of 14 gates, 2 scan flops and 2 tie cells
  (1,620 cells, 200.8 um2, 0.45 mW at TT) after global placement; every cell
  lies within 16.7 um of a full group, the spare flops
  sit on the chains and the clock tree, and ``views/ray_engine_spares.csv``
  maps them (``runs/spares.png``).
- **Decap:** 160 pF in 62,550 cells on 10,319.5 um2, inserted before the
  detailed route where the grid analysis reads the most drop, sized in the
  plan from an estimate of the charge above the mean current.
- **Buffered ECO:** delay cells on the paths that Vt swaps leave short, an
  incremental global route, and a detailed route that lifts the clock nets'
  non-default rules while it runs and fails only on markers of its own nets
  and cells (record ``runs/eco-route.rst``). The release
  needed none: its ``scan_in`` paths had 29.6 ps.
- **Setup swaps on logic cells:** where no hold cell can swap, the ECO takes
  the path's logic cell of the largest gain to a faster Vt. Three swaps took
  setup at SS from +6.1 to +24.3 ps (record
  ``runs/eco-setup.rst``).
- **Scan chain view:** ``views/ray_engine_scan.def`` (DEF SCANCHAINS) and a table
  of every element with its clock and edge, checked against the final netlist
  in ``make check-views``.

Open in release 1.2:

* The ``core_clk`` mean register arrival (358.8 ps) and register skew
  (104.0 ps) at SS are over their aims of 350 and 90 ps (H2). Tree variants
  B, D, E and F were tried (record ``runs/tree-spares.rst``);
  D, the flow's, is the closest. The tree stage adds 2,225 hold cells against
  release 1.1's 1,908.
* The 219 port registers sit 11.5 to 27.8 ps before the register mean at SS,
  against the 10 ps aimed at in H3; sign-off's port skew limit holds.
* Hold at TT is +5.2 ps, 0.2 ps over its 5 ps aim.
* The SRAM models are typical only, so timing and power through them are
  estimates; the views model nominal arcs.
* The detailed route takes 103.9 min at 37.3 GB (release 1.1: 77.1 min at
  35.9 GB), and ``make check-route-repeat`` doubles that; the release build ran
  no second route.

Release 1.1
-----------

Release 1.1 lays out the same frozen RTL (commit 0631d6d) with a reworked
clock tree and scan order, and hands it to chip integration with views whose
constraints stand alone. Release 1.1 is commit 4085584. The layout is that of
run route-eighth (record ``runs/route-eighth.rst``), and the release run,
``signoff run --release`` from a clean checkout of that commit beside the
locked files, ended with SIGNOFF PASS (30 passed, lock, rebuilt and record
among them); it is recorded in ``runs/release-1.1.rst``.

What is released
^^^^^^^^^^^^^^^^

- The layout of run route-eighth, which signed off with SIGNOFF PASS at
  commit acc8c0c (29 passed): setup +26.2 ps at SS, hold +22.0, +12.6 and
  +6.1 ps at SS, TT and FF in the ``func`` mode and +0.7 ps at FF in the
  ``shift`` mode, DRC and LVS clean, 107.6 mW, static IR drop 1.29%. The
  ``core_clk`` mean register arrival is 347.6 ps at SS and its register skew
  86.2 ps.
- ``make`` built it from an empty ``build/``; the own checks passed on it.
- Against release 1.0: 6,759 fewer standard cells, utilization 59.10%
  against 60.72%, 1,908 hold cells from the tree stage against 7,706, a
  detailed route of 35.9 GB against 48.7 GB. Power is 0.9 mW higher, all in
  the clock network, and wire length 1.1% longer.
- Nothing is open in ``signoff/pending``. The weaknesses below stand within
  the limits and are listed in the integration notes: hold +0.7 ps on one
  ``scan_in`` path in the ``shift`` mode, single port registers up to
  29.1 ps from the mean, typical-only SRAM models.

What differs for the integrator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The hand-off SDC is now one file per mode and corner,
  ``views/ray_engine_{func,shift}_{ss,ff}.sdc``. It sources nothing: the port
  budgets are given against ``-clock core_clk`` and ``-clock fabric_clk`` as
  numbers, and the file propagates the clocks itself. The copies
  ``views/ray_engine_func.sdc`` and ``views/ray_engine_shift.sdc`` of release
  1.0 are gone.
- The clock insertion is shorter. The mean register arrival at the clock pin
  (the arrival files, no driving cell) is 306.2 ps for ``core_clk`` and
  126.0 ps for ``fabric_clk`` at SS (release 1.0: 417.3 and 189.2 ps), and
  204.2 and 84.1 ps at FF. Balance the top's registers against these.
- The scan chains keep their ports, lengths, lockup latches and parity, but
  not their order, which now follows the clock groups of the tree.
- The clock gates are ICGx4 in SLVT and the clock tree buffers SLVT, in place
  of ICGx1 in RVT and an LVT tree.

Views
^^^^^

=========================================  ================================================================
File                                       SHA-256
=========================================  ================================================================
``views/ray_engine.lef``                   d7976ea3ff49ca8c990c17b5b34b7d7a71f3efad1bbece161cc6f9b8b3f8be4a
``views/ray_engine_ss.lib``                399932d85e63710f6ee8a68ff010655fc80903aba807153cb4c5dc3623fd1cd3
``views/ray_engine_ss_early.lib``          039d30c827781d196fa3d87df505ad66a17c39a225b7741db1f361072cced6cf
``views/ray_engine_ff.lib``                2c775c5d8aab0c699d1b108d0d6df543d5479c33d765edd5897978352869c3cd
``views/ray_engine_ff_early.lib``          2b3f4a80bc756724080755a22bffb9f1f2f35f508010d84d5ce1932b32f05807
``views/ray_engine_ss_arrival.sdc``        de8f8bcb7d4c4211e0ca3ae13b4146e471d693bb9914ed39c24b51839026cc5f
``views/ray_engine_ff_arrival.sdc``        f6dd2d60cf5741769b6028cf58f976af3919ec3fd7569c9324b5cc85d2de036e
``views/ray_engine_func_ss.sdc``           38e7cae473eafb19abc0b9e9073d8f56ccc318105dc41bd7abca023edfa20cd3
``views/ray_engine_func_ff.sdc``           9d0d1fc32b38809338822a9a88fbeab8f059d739528430d925d56cd37cced9e5
``views/ray_engine_shift_ss.sdc``          d1384fb724a467b12d98b2d143b89cd45b272c8982a60408e31693da5f84b034
``views/ray_engine_shift_ff.sdc``          8fb6b8ced91073c3e92b92370d3b87fdb6aa08ce59662813ac183441c747edc8
``build/flow/views/ray_engine.v``          955ba921fe59411ed8d58605db5122016d37dd5ba555f7205e31253f56a841bf
``build/flow/views/ray_engine_pg.v``       ad4d8480e0d9734a01690cf4c900b607d15f5c3bd25ed9aa8b7569bd73b787b8
``build/flow/views/ray_engine.spef``       333db5973f634ffe6dc885160a6be95534e5e073df1c0b448a85e1316adf31a2
                                           (without its third line)
``build/flow/6_final.gds``                 4be9992cbe8090430eb5d3ca7bec53a1c7acec8672fe164c7a02dfabb553c9f5
=========================================  ================================================================

The GDS is 192 MB. As in release 1.0 the SPEF's checksum is of the file
without its date line (``sed 3d``).

Changes since release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL, the macro models, the constraints in ``constraints/`` and the locked
limits are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - 54be8be
     - Hand-off SDC per mode and corner with resolved clock references;
       ``make check-view-sdc`` reads each in a bare ``sta``;
       ``make clock-levels``.
     - The SDC copies of release 1.0 sourced the sign-off tool's Tcl from its
       install path (review H1).
   * - 9cd07ee, 292ca37, d68fb6c
     - Clock gates swapped for ICGx4 in SLVT, an SLVT tree without the tree
       builder's latency balancing, balancing by the flow, and the scan chains
       ordered by clock group before repair; the shift simulation models every
       ICG size.
     - The builder padded every branch to the slowest with 78 delay buffers
       (mean arrival 467 ps at SS, skew 120.5 ps), and hold repair put
       thousands of cells on scan hops (reviews H2 to H4, runs tree-options,
       cts-fifth and scan-order).
   * - 32fdc1b
     - The detailed route runs under jemalloc.
     - glibc held the router's freed memory, and the route peaked at 48.7 GB
       (review H6, run route-memory).
   * - 6ab4085
     - The ECO works to 6 ps of hold and 22 ps of setup, a hold swap keeps
       20 ps of setup, and a setup pass swaps hold cells to a faster Vt.
     - Release 1.0 passed on with +3.2 ps of hold at FF (review H5).
   * - b9d92b6
     - ``make signoff`` runs the own checks and the sign-off run as separate
       prerequisites, side by side under ``make -j``.
     - They read the finished database only.
   * - acc8c0c
     - The ECO stage gains a ``shift`` mode session that mends the
       ``scan_in`` paths by Vt swaps.
     - Run route-eighth's first sign-off read 437 ps of slew on one SI pin
       and -3.4 ps of hold at FF from ``scan_in[7]``, which the func
       constraints hold by case analysis.
   * - fa10293, 66731f3, 2919762
     - Records, review cases H1 to H6 and P1 to P10, the plan's clock tree
       and scan sections, the views of run route-eighth.
     - Each run that decided something is recorded.

Summary of release 1.1
^^^^^^^^^^^^^^^^^^^^^^

- **Clock tree:** the clock gates are ICGx4 in SLVT and the tree is SLVT,
  built without the tree builder's latency balancing, which had padded every
  branch with delay buffers. The flow balances the tree itself (runs
  tree-options and cts-fifth, record ``runs/tree-rework.rst``).
- **Scan order:** after the tree, each chain is ordered by clock group in
  falling arrival. The tree stage added 1,908 hold cells, 145 of them on scan
  paths alone (release 1.0: 7,706, and 3,775 of 7,772 on scan paths alone).
- **Hand-off SDC:** ``views/ray_engine_{func,shift}_{ss,ff}.sdc`` give the port
  budgets against the clock pins as numbers; ``make check-view-sdc`` reads each
  in a bare ``sta`` and holds its port slacks within 0.5 ps of the block's own
  constraints.
- **Route memory:** the detailed route runs under jemalloc and peaked at
  35.9 GB at 8 threads (release 1.0: 48.7 GB; record
  ``runs/route-memory.rst``).
- **Release run:** ``signoff run --release`` from a clean checkout of commit
  4085584, beside the locked files, ended with SIGNOFF PASS (30 passed, lock,
  rebuilt and record among them; frozen, antenna, levels and faults not
  applicable). Commit 4085584 is release 1.1 (record
  ``runs/release-1.1.rst``).
- **Does not rebuild from its commit:** run rebuild-1.1 (record
  ``runs/rebuild-1.1.rst``) ran ``make signoff THREADS=8``
  from an empty ``build/`` at commit b9832bc, beside the locked files, and ended
  with SIGNOFF FAIL (28 passed, ``rebuilt`` failed). The tree stage and the
  global route repeated route-eighth's figures, but the detailed route parted:
  setup +22.6 ps against +26.2 ps on the routed database, 28 ECO swaps against
  31, hold +2.1 ps, 107.612 mW and 783,417 um of wire at sign-off. The GDS
  (SHA-256 8a2c8ca8...), both netlists and the SPEF differ from the release
  notes' checksums, and every committed view but the LEF differs from the
  rebuilt one (311 to 397 Liberty entries outside 1%, SDC clock arrivals up
  to 0.9 ps apart). The run took 6 h 19 min, 2 h 49 min of it in the detailed
  route, with a 35.8 GB peak. The layout whose views were handed off cannot be
  recreated by any command of the repository.

Open at release 1.1, and reworked in release 1.2:

* Hold in the ``shift`` mode at FF is +0.7 ps on the path from ``scan_in[7]``
  to chain 7's first flop, below the 5 ps aimed at in H5. Every cell of that
  path is RVT already; more margin needs a delay cell, that is a buffered ECO
  with its detailed route. In the ``func`` mode hold is +6.1 ps or more at every
  corner.
* The port registers' own mean lies 9.5 ps after the register mean at SS, but
  single port registers sit up to 26.4 ps (SS) and 29.1 ps (FF) from it,
  against the 10 ps aimed at in H3. The limit, 45.2 ps, holds.
* Power rose from 106.7 to 107.6 mW: the clock network takes 10.9 mW against
  9.7 mW, for its SLVT buffers, the ICGx4 gates and the 168 balancing cells,
  while the logic's switching fell with 6,759 fewer cells. Wire length rose
  1.1% (783,384 um), mostly for the longer scan hops.
* Clock branches of different cell types track differently across corners,
  so hold repair pads a few setup-critical paths (review P9).
* The ECO's buffered fallback has no remedy yet for DRT-1231 (C7).

Release 1.0
-----------

Release 1.0 hands the ray engine to chip integration: the frozen RTL (commit
0631d6d) laid out as a flat ASAP7 block at 1105.92 MHz, with its hand-off
views. The record of the release run is ``runs/release-1.0.rst``.

What is released
^^^^^^^^^^^^^^^^

- The layout of run route-seventh, which signed off with SIGNOFF PASS at
  commit 5a128b0 (record ``runs/route-seventh.rst``): setup +26.1 ps at SS,
  hold +9.4 ps at SS, +6.6 ps at TT and +3.2 ps at FF in both modes, DRC and
  LVS clean, 106.7 mW, static IR drop 1.13%.
- Run release-1.0 rebuilt that layout from an empty ``build/`` with ``make``
  (4 threads to global routing, 8 after): its final DEF, netlists and GDS are
  byte for byte those of route-seventh, and its views are the committed ones.
- The release run, ``signoff run --release`` from a clean checkout of commit
  9dfab29, ended with SIGNOFF PASS: 30 checks passed, with lock, rebuilt and
  record among them; frozen, antenna, levels and faults not applicable. Its
  figures equal route-seventh's. It is recorded in ``runs/release-1.0.rst``.
- Nothing is open in ``signoff/pending``. The weaknesses that the integration
  notes list (hold +3.2 ps at FF, ``core_clk`` skew 120.5 ps against a 90 ps
  aim, port registers 25 ps after the mean, typical-only SRAM models) stand
  within the limits.

Views
^^^^^

The committed views are in ``views/``; ``make views`` rebuilds them, and with
the netlists, the SPEF and the GDS, from the committed sources. Sign-off
(``rebuilt``) holds the committed views equal to the rebuilt ones. The
netlists, the SPEF and the GDS are not committed; their checksums below are of
the files that the release build wrote. The SPEF's third line holds the time of
its extraction, so its checksum changes with every build; the checksum given
is of the file without that line (``sed 3d``).

=========================================  ================================================================
File                                       SHA-256
=========================================  ================================================================
``views/ray_engine.lef``                   b651ccab2424374aecc85f03c1682124d7ba4395871457b9c3519853ef0959e3
``views/ray_engine_ss.lib``                eec3580526380487382c24bc0775e1b2f54d8505f246d53022b30cbafa3ad2b1
``views/ray_engine_ss_early.lib``          c95c14fbc195d84551743aa32f4fe608f52728bfeb88bf6f1eb8195fcba9dad3
``views/ray_engine_ff.lib``                cb4db64cafc3ddd4cf4b9a1b72a0536d9ee2f9eb2f020322dc0a898e5054bc03
``views/ray_engine_ff_early.lib``          4b577e04973996acd6b0e918163a04449bc4a1cb4966d501efa088939082d67c
``views/ray_engine_ss_arrival.sdc``        b27274b1a7e081ee7e0e19ef9f525315b61cbb1061b40d484ca0825487498ab8
``views/ray_engine_ff_arrival.sdc``        28cb37da2e1966f5d47b9025dd7fdbec81c3bd5a9da44165d376223f1c4ed6aa
``views/ray_engine_func.sdc``              b4cab5ad73c2f67eecc1dc90bd1633d27b5a5ccc81cb3968cce2b783180d84ea
``views/ray_engine_shift.sdc``             26042c5b0ba3d7742d021ea7e8993f6cb4afbb24c7273fd516899c2914f70551
``build/flow/views/ray_engine.v``          755e80c169b6bb92bbc8c1a94f7a2de686d71f18ebdf96bf72ca6d885cc84941
``build/flow/views/ray_engine_pg.v``       6fb8bb89eb98d0c5e456f56cbfc65a5c5e5b0e441e463fae94351f5c4165f1a8
``build/flow/views/ray_engine.spef``       e228afe5476d2da094e08d2d5717e21e45a041e061adfd0f04a073b7f1c03a90
                                           (without its third line)
``build/flow/6_final.gds``                 4b61996e4ed991dc90086181a43fd41bc698db736f9c011315b0f84c9fc7013b
=========================================  ================================================================

The GDS is 193 MB and is written without timestamps, so the same database
gives the same stream; the SRAM macros are empty cells in it.

Runs behind the release
^^^^^^^^^^^^^^^^^^^^^^^

=============  ===========================  ==============================================
Run            Commit                       What it gave
=============  ===========================  ==============================================
route-seventh  5a128b0                      SIGNOFF PASS of the layout
release-1.0    990b9aa (synthesis to        the same layout from an empty ``build/``,
               final), 986e2e4 (views)      the views, the view checks and the release run
=============  ===========================  ==============================================

The view checks (``make check-views`` in run release-1.0): every one of the
1,108 port arcs of the views lies within 2 ps or 2% of flat timing at SS and
FF, and the fast view written with both corners loaded fails the check; the
abstract's 291 pins equal the netlist's ports and its 383 pin rectangles lie
on the GDS pins of their names, and the abstract with ``tick`` moved fails;
the four-engine top times 4,292 port checks at SS and FF with no miss.

Test command
^^^^^^^^^^^^

CI runs ``.ci/run``, which calls the README's test command::

    make check

It covers the model, the macro models, the four-state simulation, the cases,
lint, ``signoff run --only lock,design,bench``, mutants, coverage, the flow
through placement and scan stitching, ``signoff run --early`` on the stitched
database, the floorplan and column checks, and the four-engine top timed from
the committed views. The layout, the sign-off run and the view checks on the
built views run outside CI: ``make release`` (or ``make signoff``) rebuilds
every stage from the committed files and runs them.

Changes since the RTL freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL and the macro models are unchanged since commit 0631d6d. The changes
are in the constraints, the flow, the checks and the documents, each for the
reason given.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - f791f93
     - Outline fixed from the frozen netlist (260.496 x 177.120 um).
     - The specification fixes the outline at RTL freeze.
   * - 9279f03
     - New locked limits: port budgets in the shift mode, die area goal.
     - The limits file was renewed; the project's copy must equal it.
   * - 75c79e2
     - The settings give the frozen outline; rail-to-M9 via stacks one cut
       wide.
     - The die must stay inside the locked die-area goal. The router's last
       markers in runs route-first and route-third were M3 spacing between the
       0.37 um pads of four-cut stacks and signal wires.
   * - 379e6db, 37c0969
     - The tree stage hangs the port registers before repair and moves clock
       groups toward the mean arrival.
     - In run route-third the tree stage's hold repair saw the port registers
       up to 90 ps late and put a 120 ps delay cell on the ``m_axis_tready``
       trunk, the worst sign-off setup path (-31.2 ps); review C1.
   * - 5da941b, 0cdc2c4
     - ECO stage on sign-off's parasitics of the routed database, with the
       routed database timed by sign-off in a stage of its own.
     - The last misses are repaired on the parasitics that sign-off times,
       with the gap to the flow's own extraction printed (review C4); the
       routed block is timed once and an ECO can be rerun alone.
   * - e494b53
     - The FIFO crossing bounded in the shift mode.
     - Sign-off read 474 shift-mode hold misses at SS (worst -245.8 ps) on
       the FIFO entries, which the shift constraints left unbounded (run
       route-fifth).
   * - a28d7ce, 5a128b0
     - Hold repair by Vt swaps, first at the fast corner and then at the slow
       one, before any buffering.
     - LVT and RVT views differ only in their implant layers, so a swap needs
       no new routing; buffering needed an ECO detailed route that stopped
       with DRT-1231 (run route-fifth).
   * - 618fa21
     - ``.ci/run`` defaults ``FLOW_HOME`` to the installed flow.
     - CI's environment does not name it.
   * - 990b9aa, c012e8a
     - Hand-off views: early Liberty views, clock arrival files, SDC copies,
       extraction with the platform's cut resistances, no M9 obstruction;
       ``[[rebuilt]]`` entries; three view checks with a bad input each.
     - Release 1.0 hands the views to the top; the single clock-to-output arc
       of the late view made hold at the top optimistic by 12 to 90 ps.
   * - c012e8a
     - The early run reads the scan-stitched database; ``signoff/pending`` is
       empty.
     - On the placed database the func false path to ``scan_out`` matched no
       path, since the chains are stitched after placement.
   * - 55ee09a, 88da937
     - Integration notes with tables generated from the views.
     - The top needs pins, clocks, budgets, resets, scan, power and layers.
   * - 986e2e4
     - The views measure the mean clock arrival after the model is written;
       the GDS is written without timestamps.
     - Measured before, the late clock-to-output arcs lay up to 14 ps above
       flat timing and the view timing check failed on 141 arcs (run
       release-1.0); the same database now gives the same GDS bytes.
   * - 9dfab29
     - ``make release`` runs ``signoff run --release`` without ``--record``.
     - The command refuses ``--record`` with ``--release``.
   * - 26f4072, db06e3c, 7e9b15f, 144e83e, b8ae34f, 347aa2d, c001566, 7d9baf5
     - Records of runs route-third to route-seventh, review cases, README.
     - Each run that decided something is recorded.

Summary of release 1.0
^^^^^^^^^^^^^^^^^^^^^^

- **Signed off:** the layout of run route-seventh (commit 5a128b0), with the
  figures under "What is released".
- **Rebuilt from empty:** run release-1.0 (record
  ``runs/release-1.0.rst``) ran ``make`` from an empty
  ``build/`` at commit 990b9aa, 4 threads to global routing and 8 after. Its final
  DEF, netlists and GDS equal route-seventh's byte for byte.
- **Views:** ``views/`` holds the abstract LEF, the Liberty views at SS and FF
  (late, and early for hold), the mean clock arrival at each corner and the SDC
  of both modes. They are generated by ``flow/views.tcl`` (``make views``, then
  ``make copy-views``), and sign-off's ``rebuilt`` check holds them equal to the
  rebuilt ones. The netlists, the SPEF and the GDS are rebuilt by ``make views``
  and ``make gds`` and are not committed; their checksums are under "Views".
- **View checks:** ``make check-views`` checks the Liberty views against flat
  timing, the LEF against the netlist and the GDS, and times four engines
  from the views alone; each check is also run on a bad input that must fail.
  ``make check`` times the four-engine top on the committed views.
- **Release run:** ``signoff run --release`` from a clean checkout of commit
  9dfab29 ended with SIGNOFF PASS (30 passed, lock, rebuilt and record among
  them; frozen, antenna, levels and faults not applicable), with every figure
  equal to route-seventh's. ``make release`` runs it after the view checks. A
  release run may not write ``runs/signoff.csv``, which stays as route-seventh
  wrote it; the release run's record check holds its figures to it.

Open at release 1.0, and reworked in release 1.1 (review cases in
``doc/design_review.rst``):

* Hold at FF has +3.2 ps, on a scan path with no cell between its registers.
  A top level that times the block flat may read hold a few picoseconds
  worse; more margin there needs a delay cell and an ECO detailed route.
* The ``core_clk`` register skew is 120.5 ps at SS, above the 90 ps aimed at
  in C5; the tree stage adds 7,706 hold cells. The 219 port registers still
  hang 25 ps after the mean (C1).
* The ECO's fallback (buffering and an incremental detailed route) has no
  remedy yet for DRT-1231 (C7); neither route-sixth nor route-seventh needed it.
