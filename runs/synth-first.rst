First synthesis and the iteration count
=======================================

The whole RTL was synthesized at ``CORDIC_ITERATIONS = 12`` with
``flow/synth.tcl`` (flat, flops mapped to DFFHQN, ABC for delay at the period
plus 500 ps). It gave 106,289 cells, of which 17,673 are flip-flops, 126 clock
gates and 9 macros, against the planned 50,000. Setup at SS with zero wire
load was -86.5 ps (TNS -2.2 ns), in the gain, range and tap-map product
stages.

The two legs take about 45,000 cells and the endpoint registers 14,400
(3,468 flops). 16,854 cells are single inverters, because the only flop that
has a scan twin (DFFHQN) has an inverted output.

Fewer iterations give fewer cells, so ``CORDIC_ITERATIONS`` was set to its
floor of 10. The count is still well off 50,000, so the planned size is
corrected to the measured one, as the plan allows.

=====================  ============  ============
Item                   N = 12        N = 10
=====================  ============  ============
Cells                  106,289       102,966
Flip-flops             17,673        16,769
Clock gates            126           116
Cell area (um2)                      13,899
``update_cycles``      1,098         1,092
=====================  ============  ============

The N = 10 count also includes later RTL changes that split the multiplier
stages into byte products and moved the rounding constants out of them, so the
difference is not all due to the two iterations.
