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
