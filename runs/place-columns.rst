Placement with register columns
===============================

``flow/register_columns.tcl`` placed and fixed 9,957 registers of the same
N = 12 netlist before global placement: the four vectoring passes in four
bands between the cluster and ray macros and the pattern macros, then range,
gain, rotation and tap accumulate east of the pattern macros. No register
failed to place, and none lies outside the core or on a macro.

====================  ==============  ============
Item                  No columns      Columns
====================  ==============  ============
WNS at SS (ps)        -257.3          -166.2
TNS at SS (ns)        -33.9           -47.9
Hold at FF (ps)       -21.4           -22.1
HPWL (um)             464k            618k
====================  ==============  ============

The range ripple path is no longer among the worst, but the total wire length
rose by a third and the new worst path runs from ``u_rotation`` to
``u_tap_map``, whose registers are not in a column and are stretched between
the rotation lanes and the accumulate. ``flow/check_columns.tcl`` finds every
scripted register on its site (largest displacement 0.000 um). It was seen to
fail on a copy of the database with one register moved by 2 um::

    Largest displacement  2.000 um (u_leg_tx.u_horizontal.entry_side\[25\]$_DFF_P_)
    Error: check_columns.tcl, 53 register columns: 1 moved over 1.0 um, 0 missing
