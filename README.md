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
| Core clock at SS, routed and extracted | 904.2 ps | WNS +1.8 ps, TNS 0 | route-first, f9d5b8b |
| Hold at FF, routed and extracted | met | -2.4 ps on 12 scan hops (TNS -9.9 ps) | route-first, f9d5b8b |
| Throughput (`update_cycles`) | at most 1,152 | 1,093 (tick pin registered) | bench, 1dea981 |
| Cells | about 50,000 | 116,632 synthesized, 135,680 placed with taps (N = 10) | cts-tick, route-first |
| `CORDIC_ITERATIONS` | 10 to 14 | 10 (106,289 cells at 12) | synth-first |
| SLVT share | at most 35% | 0.76% of cells | route-first |
| Utilization, outline | 56% at 1.5:1 | 56.02% at the floorplan, 60.0% after the tree and repair; core 258.552 x 170.640 um, die 262.872 x 174.960 um | cts-tick, route-first |
| Bench coverage | 90% | 99.7% lines, 99.5% branches | coverage, 1dea981 |
| Mutants | 85% and 70% | bars passed, 4 survivors | mutants, 1dea981 |
| Scan | every flop in 8 chains | 17,104 flops in 8 chains of 2,138; shift simulation passes | route-first |
| Gate-level function | bench passes | fails: the synthesized netlist differs from the RTL in the CORDIC angle path | route-first |
| Routing, LVS | sign-off | routed on M2 to M7 with 8 router markers left; LVS passes | route-first |

## Status

The block went through every stage to GDS in run route-first, and one whole
`signoff run` was made on it (record in [runs/route-first.rst](runs/route-first.rst)).
Its verdict is not SIGNOFF PASS, and the block is not signed off. Every failing
check is listed with its figure in `signoff/pending`. The most serious is a
synthesis defect: the synthesized netlist differs from the RTL in the angle
path of the vectoring CORDICs, so the bench fails on the gate-level netlists.
The RTL is not frozen until that is resolved.

![Routed ray engine](runs/route.png)

The routed picture is drawn from `build/flow/6_final.gds` by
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
