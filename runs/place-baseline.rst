Placement without register columns
==================================

The N = 12 netlist was floorplanned at 56% utilization (die 259.6 x 172.8 um,
core 255.3 x 168.5 um, aspect 1.515), given the power grid (``check_power_grid``
clean on VDD and VSS) and placed timing-driven at density 0.62.

::

    worst slack max -257.3
    tns max -33881.50
    worst slack min -21.4

The worst path is a 35-level NAND/NOR ripple carry inside ``u_range``
(``partial_low[3]`` to ``delay[36]``, 1,107 ps of logic). ABC had been run
with a delay target of the period plus 500 ps, so it recovered area on every
path below 1.4 ns and collapsed the carry tree of that adder into a ripple
chain. The fix is a delay target for each unit (run synth-units).

Hold at the fast corner misses by 21.4 ps at the SRAM inputs, whose 50 ps
hold requirement is meant to be met by clock skew once the trees exist.
