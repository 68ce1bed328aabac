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
| Core clock at SS, routed and extracted | 904.2 ps | WNS -40.2 ps, TNS -1,439.4 ps (miss; the ECO repair to +8.0 ps could not be rerouted) | route-second |
| Hold at FF, routed and extracted | met | -0.4 ps (TNS -0.4 ps) | route-second |
| Throughput (`update_cycles`) | at most 1,152 | 1,093 (tick pin registered) | bench, 1dea981 |
| Cells | about 50,000 | 117,614 synthesized, not yet counted in the final report placed with taps (N = 10) | route-second |
| `CORDIC_ITERATIONS` | 10 to 14 | 10 (106,289 cells at 12) | synth-first |
| SLVT share | at most 35% | 0.1% after the tree (not yet counted on the final database) of cells | route-second |
| Utilization, outline | 56% at 1.5:1 | 55.99% at the floorplan, not yet counted on the final database after the tree and repair; core 256.392 x 172.800 um, die 260.712 x 177.120 um | route-second |
| Bench coverage | 90% | 99.7% lines, 99.5% branches | coverage, 1dea981 |
| Mutants | 85% and 70% | bars passed, 4 survivors | mutants, 1dea981 |
| Scan | every flop in 8 chains | 17,132 flops in 8 chains of 2,141 or 2,142; scan_in hold repaired in the shift mode (-330.1 to +94.9 ps on the estimate); the shift simulation was not yet run on this netlist | route-second |
| Gate-level function | bench passes | passes on the synthesized netlist (signoff run --only gatesim, all eleven cases); not yet run on the final netlist | route-second |
| Routing, DRC, LVS | sign-off | routed on M2 to M7 with 0 router markers; DRC and LVS not yet run on this GDS | route-second |
| Clock pin slew | 60 ps at TT | not met: 55 clock pins over 60 ps at the slow corner on the extracted wires, worst 146.7 ps | route-second |

## Status

Run route-second rebuilt the block from synthesis to GDS and the hand-off
views with the fixes that run route-first called for (record in
[runs/route-second.rst](runs/route-second.rst)). No whole `signoff run` has
been made on it yet, so the last sign-off verdict is still that of run
route-first (SIGNOFF FAIL, [runs/route-first.rst](runs/route-first.rst)), and
the block is not signed off. The synthesis defect that broke the gate-level
bench is found and fixed in the flow (record in
[runs/synth-names.rst](runs/synth-names.rst)); the RTL did not change. The RTL
is not declared frozen until the `rtl` and `gatesim` checks pass on a final
netlist. Known misses of route-second, from the flow's own reports: setup at
the slow corner (-40.2 ps on FIFO-word-to-decoder crossing paths, whose ECO
repair could not be rerouted) and clock pin slew. Every failing check of the
last whole run is listed in `signoff/pending`.

![Routed ray engine](runs/route.png)

The routed picture, of run route-first, is drawn from `build/flow/6_final.gds` by
`flow/route_image.py` with the platform's layer colours.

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
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one flow stage each, rerun only when its inputs' content changes |
| `make views` | the abstract LEF, netlists, SPEF and one Liberty view per corner, from the final database |
| `make scan-shift` | shifts a pattern through every scan chain of `build/flow/6_final.v` (or `NETLIST=...`) in Verilator |
| `make report-signoff` | utilization, SLVT share and clock arrival by domain of the final database |
| `make signoff` | builds to GDS and the views, runs the column check, the figure report, the scan shift and four-state simulations, and then the whole sign-off run with `--record` |

`build/` holds every result and is never committed.
