# Cattolica-CRE ray engine

The ray engine is the block of the Cattolica-CRE radio channel emulator that
turns moving endpoint and cluster geometry into tap coefficients. Each update
of 1,152 core cycles it traces 1,024 rays through two vectoring CORDICs a ray,
looks up the TX and RX antenna patterns, applies the path phase with a rotation
CORDIC and adds every ray into two adjacent taps of its link's 64-tap delay
line, for four links. It is hardened as a flat ASAP7 block at 1105.92 MHz with
nine SRAM macros. The ports, packets and arithmetic are specified in
[doc/interface.rst](doc/interface.rst), and the plan, floorplan and clocking in
[doc/plan.rst](doc/plan.rst).

![Placed ray engine](runs/place.png)

The picture shows the placed block: the macros in dark grey, the vectoring
CORDIC register columns in red and pink, the range, gain, rotation and
accumulate columns east of the pattern macros, and every other register in the
colour of its unit.

## Targets and results

Each figure names the commit and run that gave it. The records are in
[runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed and extracted | 904.2 ps | WNS -31.2 ps on 56 endpoints, TNS -0.90 ns (miss; the ECO repair to +6.3 ps was not routed) | route-third |
| Hold at FF, routed and extracted | met | -0.4 ps on 2 endpoints | route-third |
| Throughput (`update_cycles`) | at most 1,152 | 1,093 | bench, 0631d6d |
| Cells | about 50,000 | 117,799 synthesized from the frozen RTL (N = 10); 137,957 standard cells with taps in the final database of route-third | rtl-known-bits, route-third |
| `CORDIC_ITERATIONS` | 10 to 14 | 10 (106,289 cells at 12) | synth-first |
| SLVT share | at most 35% | 0.31% of cells, 0.25% of cell area | route-third |
| Utilization, outline | 56% at 1.5:1 | frozen netlist: 56.02% of a 256.176 x 172.800 um core in a 260.496 x 177.120 um die; 60.20% in route-third's final database after the tree and repair | rtl-known-bits, route-third |
| Bench coverage | 90% | 99.7% lines, 99.5% branches (coverage check passes in route-third) | coverage, 1dea981 |
| Mutants | 85% and 70% | bars passed | route-third, 0631d6d |
| Scan | every flop in 8 chains | 17,132 flops in 8 chains of 2,141 or 2,142; `make scan-shift` passes all 8 chains on the final netlist | route-third |
| Gate-level function | bench passes | 24 of 24 items on the synthesized and final netlists; 24 of 24 on the frozen RTL's synthesized netlist | route-third, rtl-known-bits |
| Routing, DRC, LVS | sign-off | routed on M2 to M7; DRC and LVS pass; the routing check finds 4 M3 spacing markers between a `VSS` via-stack pad and signal wires among `u_rotation` registers | route-third |
| Clock pin slew | 60 ps at TT | met (clocks check passes) | route-third |

## Status

The RTL is frozen at commit 0631d6d (record
[runs/rtl-known-bits.rst](runs/rtl-known-bits.rst)). Its last change
registers only the vectoring CORDICs' angle bits that can change, which the
`rtl` check called for. On the synthesized netlist of that commit the `rtl`
and `gatesim` checks pass, and no layout of it has been made yet.

Run route-third is the last layout with a whole sign-off run, built from the
RTL before the freeze (record [runs/route-third.rst](runs/route-third.rst)).
Its `signoff run` gives SIGNOFF FAIL, and the block is not signed off. What
fails is listed in `signoff/pending`: setup and hold at the corners (the ECO's
detailed route was stopped before it ended, so its repair is not in the
layout), the `rtl` check on the pre-freeze netlist and four routing markers.
The shift-mode port budgets now pass under the locked limits.

Run route-fourth is the first layout of the frozen RTL, at the fixed outline
(record [runs/route-fourth.rst](runs/route-fourth.rst)). It reached detailed
route with no router markers (setup +8.3 ps, hold -1.8 ps and no overflow at global route), and the clock tree's
register spread at SS fell from 221.2 to 146.3 ps (both estimated at global
route). Its detailed route and sign-off run are recorded there as far as they
went.

Run route-fifth is the second layout of the frozen RTL (record
[runs/route-fifth.rst](runs/route-fifth.rst)). The flow repeated
route-fourth exactly up to the detailed route, which ended with 0 markers.
On the routed database, sign-off's own timing read setup +27.4 ps in every
mode and corner, and hold -4.9 ps at FF on 53 endpoints. The flow's
extraction reads the same figures. The shift mode also missed hold on the
FIFO crossing, whose shift-mode bound was missing; that bound is now in
`constraints/ray_engine_shift.sdc`. The ECO repaired hold to +8.0 ps, but
its detailed route stopped with DRT-1231, so the block is not signed off.
The open items are in `signoff/pending`.

![Routed ray engine](runs/route.png)

The routed picture is drawn from the final database of run route-fifth (unrepaired routed database) by
`flow/route_picture.tcl` and `flow/route_picture.py` (`make pictures`): units in
colour, the scripted register columns dark, the M8 and M9 straps light blue and
the worst setup path in black. The global-route usage of run route-fifth is in
[runs/congestion.png](runs/congestion.png).

## Using the repository

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's `signoff`
command, configured in `signoff/ray_engine.toml`. Only its SIGNOFF PASS
signs the block off.

The test command, which CI runs, is:

    make check

It tests the model and the macro models, runs the four-state Icarus check,
checks that the committed cases equal their generator's output, lints the RTL,
runs `signoff run --only lock,design,bench`, the mutants and coverage, runs the flow through placement, and then
`signoff run --early` on the placed database, the floorplan check and the
register-column check. Other targets:

| Target | Does |
|---|---|
| `make bench` | all bench cases with the project's own Verilator build |
| `make four-state` | the partial-links case in Icarus, failing on any unknown output |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `route-timing`, `eco`, `final`, `gds` | one flow stage each, rerun only when its inputs' content changes; `route-timing` runs sign-off's parasitics and slack checks on the routed database, whose SPEF the ECO repairs on |
| `make views` | the abstract LEF, netlists, SPEF and one Liberty view per corner, from the final database |
| `make scan-shift` | shifts a pattern through every scan chain of `build/flow/6_final.v` (or `NETLIST=...`) in Verilator |
| `make report-signoff` | utilization, SLVT share and clock arrival by domain of the final database |
| `make signoff` | builds to GDS and the views, runs the column check, the figure report, the scan shift and four-state simulations, and then the whole sign-off run with `--record` |

`build/` holds every result and is never committed.

The detailed route of the whole block peaks at about 49 GB of memory at 8
threads (run route-fifth), and the ECO's detailed route loads the same
database. On a machine with 48 GiB, give it swap, and run nothing else beside
these two stages: without swap the kernel stopped the route of run
route-fifth after 83 minutes.
