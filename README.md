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
| Core clock at SS, placed | 904.2 ps, WNS >= -45 ps | see runs/runs.rst | place-n10 |
| Hold at FF | >= 0 | see runs/runs.rst (reported, not repaired) | place-n10 |
| Throughput (`update_cycles`) | <= 1,152 | 1,092 | bench, N = 10 |
| Cells | about 50,000 | 131,725 at N = 10 | synth-units |
| `CORDIC_ITERATIONS` | 10 to 14 | 10 | synth-first |
| SLVT share | <= 35% | 0% (LVT only) | synth-units |
| Utilization, outline | 56% at 1.5:1 | see runs/runs.rst | place-n10 |
| Mutants | 85% and 70% | bars passed, 4 survivors | mutants-first |
| Static IR drop | 2% per rail | not run | |

## Status

Closed: the interface specification, the reference model, the full RTL, the
testbench and its generated cases (all eleven runs pass), the mutant bars, the
constraints for both modes, synthesis, the floorplan, the power grid, the
register columns and placement. Open: clock trees, routing, GDS and the whole
sign-off run, coverage, and the four-state Icarus run (see `tb/pending`). The
open items with their figures are listed in `signoff/pending` and
`tb/pending`.

## Using the repository

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's `signoff`
command, configured in `signoff/ray_engine.toml`. Only its SIGNOFF PASS
signs the block off.

The test command, which CI runs, is:

    make check

It tests the model and the macro models, checks that the committed cases equal
their generator's output, lints the RTL, runs `signoff run --only
lock,design,bench` and the mutants, runs the flow through placement, and then
`signoff run --early` on the placed database, the floorplan check and the
register-column check. Other targets:

| Target | Does |
|---|---|
| `make bench` | all bench cases with the project's own Verilator build |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, rerun only when its inputs' content changes |
| `make signoff` | the whole sign-off run |

`build/` holds every result and is never committed.
