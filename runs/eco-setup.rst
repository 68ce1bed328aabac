Run eco-setup: setup swaps on logic cells
=========================================

Route-tenth's routed database (tree D) read +6.1 ps of setup at SS on
sign-off's parasitics. Its five worst endpoints, ``u_geometry.out_rx_x[33]``,
``[32]``, ``[31]``, ``[30]`` and ``[23]``, all start at
``u_geometry.link_4[0]``, whose clock arrives 90 ps after theirs. The ECO's
setup pass then swapped only hold delay cells (HB), and these paths carry
none, so it found 5 endpoints under 22 ps and made no swap.

The pass now tries the path's logic cells when no HB cell can swap. Each
candidate is swapped to the next faster flavour in turn, the endpoint's slack
is read, and the swap is undone. The cell of the largest gain is kept, if its
own hold slack stays at 6 ps or more. Registers are left out, since their paths
to the next scan input are timed only in the ``shift`` mode.

Run
---

Route-tenth's build was copied, and ``make signoff THREADS=6 -o scan`` ran in
a worktree of commit b8087be with the two changed files (``flow/eco.tcl``,
``flow/hold_vt_swap.tcl``, as landed in commit 9182503). The stages up to
the route's sign-off timing were current and did not run again. The ECO,
final, views, own checks and sign-off stages ran.

::

    Vt swap round 1 (slow): 5 endpoints under 6.0 ps, 5 swaps
    Setup swap round 1: 5 endpoints under 22.0 ps, 2 swaps
    Setup swap round 2: 1 endpoints under 22.0 ps, 1 swaps
    Setup swap round 3: 0 endpoints under 22.0 ps, 0 swaps
    Swapped the Vt of 30 cells: worst setup path 24.3 ps (slow), worst hold path 6.0 ps (fast), 6.0 ps (slow)

The three setup swaps were ``_111487_`` (AO21x1), ``_111514_`` (OA211x2) and
``_111560_`` (XOR2x2), each LVT to SLVT. No cell moved and no wire changed.

Sign-off ended with SIGNOFF FAIL, 28 passed, and only ``rebuilt`` failed,
since ``views/`` still holds release 1.1's views. Every own check passed,
with its bad input failing as it must.

==========================================  ==============  ==============
Figure (sign-off)                           route-tenth     eco-setup
==========================================  ==============  ==============
Setup at SS (``func``)                      +6.1 ps         +24.3 ps
Setup at TT, FF                             +186.8, +242.1  +186.8, +242.1
Hold at SS, TT, FF (both modes)             +6.0/+5.2/      +6.0/+5.2/
                                            +6.0 ps         +6.0 ps
SLVT cells                                  6,200 (4.58%)   6,203 (4.58%)
Leakage                                     1.457 mW        1.457 mW
Power at TT                                 108.75 mW       108.75 mW
==========================================  ==============  ==============

The clock figures do not change: the ``core_clk`` mean is 358.8 ps and the
skew 104.0 ps at SS, against aims of 350 and 90 ps. The swaps mend the setup
loss that the tree's skew causes on this path, not the skew itself.
