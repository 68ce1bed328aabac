Constant angle bits of the vectoring CORDICs
============================================

In the whole sign-off run of route-second, the ``rtl`` check found 294 of
17,461 registers whose next state differs from the RTL, all ``stage_angle``
bits of the four vectoring CORDICs::

    fail registers: 294 of 17461 registers' next states differ from the RTL:
    u_leg_rx.u_horizontal.g_iteration[1].stage_angle[13], ...
    note: every difference comes through those registers: rebuild if the RTL
    changed; if synthesis moved or recoded them, keep their names or list them
    in [[retimed]]

Cause
-----

The entry angle of a vectoring pass is 0 or 0x8000, and each stage adds or
subtracts a fixed step. Some angle bits are therefore the same on every path:
bits 0 to 13 after stage 0, bits 0 to 2 after stage 1 and bit 0 after each
later stage. The RTL registered them, synthesis replaced those registers with
their constant values, and the check, which starts the RTL's unmatched
registers free, then saw the next stage differ. Listing the removed bits under
``[[retimed]]`` does not serve here: the check's random runs start no ray, and
it stops with "nothing behind [[retimed]] changed in the random cycles".

Fix
---

``re_cordic_vec`` now computes, by two constant functions, how many low angle
bits each stage leaves known and their values, and registers only the bits
above them (``stage_angle`` is declared ``[15:KNOWN_WIDTH]``). The entry stage
registers the turn by half a circle as one bit, and only where the pass
pre-rotates. The outputs are unchanged.

Checks
------

=============================================  ======================================
Check                                          Result
=============================================  ======================================
Old and new module in Icarus, random inputs,   299,612 outputs compared, 0 differ
both pre-rotation settings, 200,000 cycles
Same comparison with the known bits left out   2,986 of 2,986 outputs differ
``signoff run --only rtl`` on the synthesized  PASS, 7 of 7 items (665 of 53,387
netlist of the new RTL                         points rest on random cycles)
``signoff run --only lock,design,bench``       PASS
``signoff run --only coverage,mutants``        PASS (5 survivors, below)
``signoff run --only gatesim`` on the          PASS, 24 of 24 items
synthesized netlist of the new RTL
=============================================  ======================================

The three ``signoff run --only`` checks on a netlist ran on a database read
straight from the synthesized netlist (no placement, no scan), since no layout
of the new RTL exists yet. The whole flow has not been run on it.

Synthesis of the new RTL gives 117,799 cells and 17,138 registers, against
117,614 and 17,132. Some angle bits that synthesis had merged before now stay
apart. ``make floorplan`` on it gives the outline in ``doc/plan.rst``: cells
16,325.6 um2, taps 175.9 um2 and macros 8,297.6 um2 on a core of 256.176 x
172.800 um (56.02%), in a die of 260.496 x 177.120 um.

The mutant draw changes with the RTL. Its five survivors are the four listed
in ``runs/mutants-first.rst`` and ``loaded[issue_ray[9:8]]`` stuck at 1 in
``u_geometry.issue_loaded``, which the new bench case ``unloaded_link`` kills
(``BENCH FAIL beat 105 of set 1`` on that mutant). The mutation run above was
made before that case existed.

RTL freeze
----------

With this change (commit 0631d6d) the RTL is frozen. The first layout of the frozen RTL is the
next run, and its ``rtl`` and ``gatesim`` checks on the final netlist are
still to be seen.
