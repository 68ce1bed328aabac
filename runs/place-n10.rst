Placement of the byte-stage netlist
===================================

The RTL of ``u_range`` and ``u_gain`` was restructured so that each product
stage holds only 8 x 8 byte products, with the sums moved into the following
stages, at the same latency. These units could then be mapped at an ABC target
of 1000 instead of 650, which took the netlist from 131,725 to 116,680 cells at
the same slack with zero wire load. Placement repair was also allowed to swap
failing cells to SLVT.

::

    worst slack max 12.27
    tns max 0.00
    worst slack min -22.16
    Design area 24900 um^2 56% utilization.
    SLVT cells 68 of 124181 (0.1%)

==========================  ==============  ==============
Item                        place-units     place-n10
==========================  ==============  ==============
Synthesized cells           131,725         116,680
WNS at SS (ps)              -130.9          +12.3
TNS at SS (ns)              -32.7           0
Hold at FF (ps)             -19.2           -22.2
Placed area (um2)           27,041          24,900
SLVT share                  (not loaded)    0.1%
==========================  ==============  ==============

The floorplan came from the synthesized area: 16,245 um2 of cells with every
flop counted as a scan flop, 177 um2 of taps and 8,298 um2 of macros give a
core of 258.8 x 170.6 um at 56% and 1.516 to 1.

The worst setup path is now the FIFO word select into the decoder, bounded by
``set_max_delay``. The hold misses are all at SRAM inputs (50 ps requirement),
which the clock tree is meant to meet by clocking the SRAMs early. Hold is
reported here and not repaired.

``flow/check_floorplan.tcl`` and ``flow/check_columns.tcl`` both pass on this
database (every register column on its site, no displacement).

The column script fixed 9,370 registers (``build/flow/register_columns.rpt``)::

    Group                        Placed Stages   Pitch    x min    x max    y min    y max
    TX pass 1 (u_leg_tx.u_horizontal)   1830     11    5.62   81.594  139.104  121.500  168.750
    TX pass 2 (u_leg_tx.u_vertical)   1326     11    5.62   81.594  139.104   79.920  114.750
    RX pass 2 (u_leg_rx.u_vertical)    952     11    5.62   81.594  139.104   49.410   75.060
    RX pass 1 (u_leg_rx.u_horizontal)   1456     11    5.62   81.594  139.104    5.940   44.010
    Range (u_range)                1239      7    5.56  168.318  203.040   88.290  172.800
    Gain (u_gain)                   958      5    5.89  203.256  228.150   88.290  172.800
    Rotation (u_rotation) 1         676      7    6.59  187.326  228.204   45.090   72.090
    Rotation (u_rotation) 2         645      7    6.59  187.164  227.934    2.160   36.180
    Tap accumulate (u_tap_accum)    288      3    5.89  230.202  243.324   72.630  102.330

No register was left unplaced or landed outside the core or on a macro, and
after repair and legalization the largest displacement is 0.000 um.
