Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input to see it
fail. The commands ran on copies outside the work tree.

=============================  ==========================================  =============================================
Check                          Bad input                                   What it printed
=============================  ==========================================  =============================================
``make test-sram-models``      the kit's fakeram_256x128 model             ``FAIL table overwrite: read ...0003,
                                                                           expected ...0001``, ``5 passed, 1 failed``
``make four-state``            geometry without the loaded-bit gating      ``384 beats seen, 384 with an unknown
                                                                           value``, ``0 passed, 1 failed``
bench drain-rate check         output read enable without ``beat_taken``   ``BENCH FAIL gap before beat 5 of a set
                                                                           with m_axis_tready high``
``flow/check_floorplan.tcl``   ``u_pat_rx`` moved 5 um north, ``tick`` on  four failures (macro not flush, keep-out not
                               the south edge                              covered, cells in a keep-out, pin off its
                                                                           edge), exit 1
``flow/check_columns.tcl``     one column register moved by 2 um           ``1 moved over 1.0 um, 0 missing``, exit 1
``make check-cases``           a committed case that differs from its      ``diff -r`` lists the file and exits 1
                               generator
lockup net check in            the clock-tree database of run route-first  ``net scan_lockup_1_0 shares its name with the lockup latch``,
``flow/final.tcl``             (lockup nets named like their latches)      exit 1
``clock_pin_slew`` in          the route-second floorplan database with    ``clock_pin_slew: no clock pin found``
``flow/clock_slew.tcl``        its 17,257 clocked cells deleted
ECO global-route check in      run route-second's routed database, with    ``265 changed nets have no global route``,
``flow/eco.tcl``               the repair made before the incremental      exit 1
                               route opened
=============================  ==========================================  =============================================

The floorplan check ran on a small development netlist with the real ports
and macros. The other checks ran on the full design.

Guards in the flow scripts that have not yet been seen to fail: the check in
``flow/scan_stitch.tcl`` that every chain ends on a ``core_clk`` flop, the
check in ``flow/shift_hold.tcl`` that some path from the ``scan_in`` pins is
timed, and the check in ``flow/clock_slew.tcl`` that clock pins were found.
