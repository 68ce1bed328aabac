Synthesis defect and register names
===================================

Run route-first's whole sign-off run failed ``gatesim`` on the synthesized
netlist (all eleven cases but ``extremes``, from the first tap set: workload
beat 13 of set 0 differs) while the final netlist passed it, and failed
``rtl`` with 315 of 17,434 registers whose next state differed from the RTL or
had no partner, all in the angle path of the vectoring CORDICs. This record
gives the two causes that were found and the synthesis changes that followed.
The RTL did not change.

Hierarchical optimization
-------------------------

``build/exp/eq.tcl`` (scratch, not committed) read ``re_leg`` alone with
``read_slang``, took ``prep`` of it as the golden model and ran the first
steps of ``flow/synth.tcl`` on a copy (both ``synth -run`` calls, the
register renaming, flattening), then proved the two equal with
``equiv_make``, ``equiv_simple -seq 3`` and ``equiv_induct -seq 3``:

======================================  ========================================
Variant                                 equiv_status
======================================  ========================================
as in route-first, with ``-hieropt``    3,239 proven, 6 unproven
without ``-hieropt``                    3,245 proven, 0 unproven
======================================  ========================================

The six unproven points are bits 34 to 36 of ``u_horizontal.in_x`` and
``in_y``: the sign extension of ``re_leg``'s 34-bit inputs into the horizontal
CORDIC's 37-bit ports (``37'(in_x)``) came out wrong with ``-hieropt``. The
same bits are the six ``entry_x[34..36]`` D pins that the ``electrical`` check
found at 644 ps of slew: in the route-first netlist those flops had become
synchronous-reset flops on a high-fanout net. ``flow/synth.tcl`` no longer
passes ``-hieropt``. Synthesis then gave 117,514 cells and 17,138 registers
(116,632 and 17,104 with it), and ``signoff run --only gatesim`` passed all
eleven cases on the new synthesized netlist.

Register names
--------------

The ``rtl`` check matches registers by name. A scratch synthesis of
``re_leg`` that listed every flop showed names that are not RTL bits:
``u_horizontal.angle[175]`` (the RTL's ``entry_angle[15]``),
``u_vertical.angle[157]``, and ``u_vertical.g_iteration[0].stage_angle[0]``
and ``[1]``, which hold the sign of ``y`` and the carry of bit 13. Both come
from naming registers at the end of synthesis: optimization had narrowed the
angle registers, whose low bits are constant in the first iterations, so the
remaining bits took the indices of the narrowed cell, and a bit that also
drives the ``angle`` array took the array's name.

``flow/synth.tcl`` now runs ``proc``, maps every register to single-bit flops
with ``simplemap`` and names them with ``rename -wire`` before any
optimization, and the late ``rename -wire`` leaves them alone. The same scratch
synthesis then named every flop after its RTL bit (``entry_angle[15]``,
``g_iteration[0].stage_angle[14]``), kept three fewer flops (2,589 against
2,592, constant bits removed), and proved equal to the RTL except for nine
bits of ``g_iteration[8].stage_y`` in each pass, which only feed the last
iteration's unused ``y`` and are removed from the netlist.

The full synthesis gave 117,614 cells, 17,132 registers and 116 clock gates,
with no register named after an array. Whether the ``rtl`` check passes is
read from the whole sign-off run on the routed block.
