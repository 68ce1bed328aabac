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
