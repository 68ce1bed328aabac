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

The block is not signed off. Each figure names the commit and run that gave
it; the records are in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed, ideal clocks | 904.2 ps, WNS within about -45 ps | WNS +12.3 ps, TNS 0 | place-n10, 3a155e5 |
| Hold at FF, placed | reported | -22.2 ps at SRAM inputs, not repaired | place-n10, 3a155e5 |
| Throughput (`update_cycles`) | at most 1,152 | 1,093 (tick pin registered) | bench, tick-register |
| Cells | about 50,000 | 116,680 (synthesized, N = 10) | synth-bytes, 3a155e5 |
| `CORDIC_ITERATIONS` | 10 to 14 | 10 (106,289 cells at 12) | synth-first |
| SLVT share | at most 35% | 0.1% | place-n10, 3a155e5 |
| Utilization, outline | 56% at 1.5:1 | 56.0%, core 258.8 x 170.6 um | place-n10, 3a155e5 |
| Bench coverage | 90% | 99.7% lines, 99.5% branches | coverage, 3a155e5 |
| Mutants | 85% and 70% | bars passed, 4 survivors | mutants-first, 3cc6122 |
| After scan stitch and clock tree (first pass) | setup and hold met | setup -146.8 ps, hold -1.6 ps, 6,256 hold cells | cts-first, 299c609 |
| Routing, IR drop, DRC, LVS | sign-off | not run yet | |

## Status

Done: the interface specification, the reference model, the full RTL, the
testbench and its generated cases (all eleven runs pass), the four-state
Icarus run, coverage, the mutant bars, the constraints for both modes,
synthesis, the floorplan, the power grid, the register columns and placement
with timing met at the slow corner. A first scan stitch and clock tree exist
as make stages (`make cts`) but miss setup on the tick-to-clock-gate paths.
Open: closing the clock-tree stage, routing, GDS, the hand-off views and the
whole sign-off run. The open items with their
figures are listed in `signoff/pending`.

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
