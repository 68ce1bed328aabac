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

![Routed ray engine](runs/route.png)

The picture shows the final layout of release 1.4 (run hold-margin), drawn by
`make pictures`: each cell in the colour of its unit, the scripted register
columns dark, the SRAM macros outlined, the M8 and M9 straps light blue and the
worst setup path at SS in black.

## Targets and results

Each figure names the run that gave it. The records are in
[runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; the release run of commit dc742a3 (`signoff run --release`): SIGNOFF PASS, 30 passed, `lock`, `rebuilt` and `record` among them | hold-margin |
| Core clock at SS, routed and extracted | 904.2 ps | setup +31.2 ps at SS in the `func` mode; TT +174.0 ps, FF +246.9 ps | hold-margin |
| Hold, routed and extracted | met in every mode and corner | +22.0 ps at SS, +15.4 ps at TT, +9.3 ps at FF in both the `func` and `shift` modes (aim 5 ps met) | hold-margin |
| Throughput (`update_cycles`) | at most 1,152 | 1,093 | hold-margin (bench check) |
| Cells | about 50,000 | 115,543 synthesized (N = 10); 127,843 standard cells without taps in the final database, 1,620 of them spares | release-1.3 (synthesis), hold-margin (final) |
| `CORDIC_ITERATIONS` | 10 to 14 | 10 (106,289 cells at 12) | synth-first |
| SLVT share | at most 35% | 4.56% of cells, 5.22% of cell area; `make final-vt` fails above 35% | hold-margin |
| Utilization, outline | 56% at 1.5:1 | the outline of the RTL freeze, 256.176 x 172.800 um core in a 260.496 x 177.120 um die (46,139 um2), 55.62% for this netlist; 59.37% in the final database after the spares, the tree and repair (decap and fill not counted) | hold-margin |
| Bench coverage | 90% | 99.7% lines, 99.5% branches | hold-margin (coverage check) |
| Mutants | 85% and 70% | 93.3% and 90.0% | hold-margin (mutants check) |
| Scan | every flop in 8 chains | 17,319 flops (180 spare) in 8 chains of 2,164 or 2,165, ordered by clock group; chain view in `views/`; all 8 chains shifted on the final netlist | hold-margin |
| Gate-level function | bench passes | 24 of 24 items on the synthesized and final netlists | hold-margin |
| Routing, DRC, LVS | sign-off | routed on M2 to M7 with 0 router markers; routing, DRC and LVS checks pass | hold-margin |
| Clock | skew aim 90 ps, mean arrival aim 350 ps at SS (review H2, H3); pin slew at most 60 ps at TT | `core_clk` mean register arrival 351.0 ps at SS, 223.2 ps at FF; register skew 111.6 ps at SS (missed); port skew within the limits; clock pin slew 48.4 ps at TT | hold-margin |
| Power, IR drop | sign-off | 108.9 mW on the workload at TT; static IR drop 1.05% (VDD), 1.36% (VSS) | hold-margin |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | built by `make views gds` from the signed-off layout; LEF, Liberty, SDC, spare map and scan chain view committed in `views/`; hand-off SDC read in a bare `sta` with 1,648 port slacks within 0.5 ps; 1,108 port arcs within 2 ps or 2% of flat timing; 291 LEF pins on their GDS pins; four engines timed from the views with no miss | hold-margin |

## Status

The RTL changed last at commit 9a80751, which mends two defects of the input
path. The outline fixed at the RTL freeze (commit 0631d6d, record
[runs/rtl-known-bits.rst](runs/rtl-known-bits.rst)) holds.

Release 1.4 is the last signed-off release: the layout of run hold-margin
(record [runs/hold-margin.rst](runs/hold-margin.rst)), with its views in
commit 2b60e08 and its sign-off record in commit dc742a3. Its stages up to
the detailed route are those of run release-1.3 (record
[runs/release-1.3.rst](runs/release-1.3.rst)), which `make signoff THREADS=8`
built from an empty `build/` at commit 9a80751. The ECO stage onwards ran
again at commit c333dc1, whose hold buffer repair works to 10 ps; no input of
an earlier stage changed. The run ended with SIGNOFF PASS (29 checks passed,
hold +9.3 ps at FF), and the own checks passed on the same database, each bad
input failing as it must. The
release run, `signoff run --release` from a clean clone of dc742a3 beside the
locked files, ended with SIGNOFF PASS (30 passed).

## Release 1.4

Release 1.4 is the layout of release 1.3 with more hold margin at FF. Its
release notes, with the views' checksums and what differs for the integrator,
are in [doc/release_notes.rst](doc/release_notes.rst), which also holds every
earlier release with its changes and open items. Its record is
[runs/hold-margin.rst](runs/hold-margin.rst).

- **Hold repair margin:** the ECO's hold buffer repair works to 10 ps in
  place of 6 ps, because its own reading of a path that it has just buffered
  ran high: in run leaf-move it read 6.0 ps, a fresh session on the same
  database +1.1 ps, and sign-off +2.5 ps after the route. Sign-off now reads
  +9.3 ps at FF, for 314 delay cells in place of 76.
- **Interface:** `doc/interface.rst`, section "Ticks", states that a drained
  set is free from the second cycle after the one in which its last beat is
  taken. The RTL did not change.

Open in release 1.4:

* `core_clk` register skew is 111.6 ps at SS, over its 90 ps aim.
* The leaf buffer moves are an ECO after the route: the tree stage judges the
  leaves on estimated wires, which read up to 11 ps under the routed nets.
* The ECO's repair reads its own buffered paths high (+10.0 ps in its session,
  +7.3 ps in a fresh one). The 10 ps margin is set from one run's gap. The
  final stage reads hold after the route (+9.3 ps at FF), but no stage fails
  under the 5 ps aim.
* `u_fifo.read_hold` is reached only by `make fabric-reset-order`, which
  forces the synchronizers. The bench's twelve runs do not reach it.
* The SRAM models are typical only; the views model nominal arcs.
* No uninterrupted `make signoff` from an empty `build/` ran at the release
  commit. `make check-route-repeat` routed this build's global-route database
  again and gave the same DEF (record
  [runs/hold-margin.rst](runs/hold-margin.rst)).

## Using the repository

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The detailed route runs under jemalloc
(Debian's `libjemalloc2`), which returns the router's freed memory between
batches, with its page purge set to run at once so that a route repeats
(`flow/route_env.mk`, run route-repeat). Sign-off is the machine's `signoff`
command, configured in `signoff/ray_engine.toml`. Only its SIGNOFF PASS
signs the block off.

The test command, which CI runs, is:

    make check

It tests the model and the macro models, runs the four-state Icarus check,
checks that the committed cases equal their generator's output, lints the RTL,
runs `signoff run --only lock,design,bench`, the mutants and coverage, runs the
flow through placement and scan stitching, `signoff run --early` on the
stitched database, the floorplan check and the register-column check, and
times four engines port to port from the committed views (`make check-top`),
and checks the sorting of the ECO route's markers on good and bad inputs
(`make check-eco-markers`). Other targets:

| Target | Does |
|---|---|
| `make bench` | all bench cases with the project's own Verilator build |
| `make four-state` | the partial-links case in Icarus, failing on any unknown output |
| `make fabric-reset-order` | pulses `fabric_rst_n` alone in mid-traffic with each reset synchronizer in turn resolving late, in Icarus; fails on a stale FIFO read, a packet error or a changed table |
| `make final-vt` | the SLVT share of the final database against 35%, then with every cell but the spares swapped to SLVT, which must fail |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `route-timing`, `eco`, `final`, `gds` | one flow stage each, rerun only when its inputs' content changes; `route-timing` runs sign-off's parasitics and slack checks on the routed database, whose SPEF the ECO repairs on |
| `make views` | the abstract LEF, netlists, SPEF, the late and early Liberty views, the clock arrival and the hand-off SDC of both modes for each corner, from the final database |
| `make copy-views`, `make view-tables` | copy the LEF, Liberty and SDC views into `views/`; write `doc/view_tables.rst` from them |
| `make check-views` | the five view checks on the built views (hand-off SDC in a bare `sta`, scan chain view against the netlist, Liberty against flat timing, LEF against netlist and GDS, four-engine top), each also on a bad input that must fail |
| `make scan-shift` | shifts a pattern through every scan chain of `build/flow/6_final.v` (or `NETLIST=...`) in Verilator |
| `make check-spares`, `make final-spares` | the distance from every cell and register to the nearest full spare group, on the placed or the final database; `final-spares` also runs it without the south row of groups, which must fail |
| `make spare-map`, `make scan-view` | the spare map and the scan chain view (DEF scan chains and a table of elements) of the final database, into `build/flow/views` |
| `make check-route-repeat` | routes the global-route database a second time and compares the router's violation counts step by step and the routed DEF with the route stage's; `ROUTE_ITERATIONS=N` compares two partial routes instead |
| `make check-eco-markers` | sorts a sample of router markers into the ECO's own and the rest (`flow/eco_markers.py`); a marker on an ECO net, one beside an ECO cell and an unreadable report must each fail |
| `make allocator-order` | hashes the address order that glibc, jemalloc and the route's jemalloc setting give after pauses of 0 to 12 s |
| `make decap-capacitance` | the decap cells' capacitance and leakage in ngspice, from the kit's cell netlists and models |
| `make report-signoff` | utilization, SLVT share and clock arrival by domain of the final database |
| `make clock-levels` | the `core_clk` tree of the final database broken down by level for its earliest, mean and latest register |
| `make signoff` | builds to GDS and the views, then runs the own checks (`own-checks`: view checks, column check, spare check, SLVT check, figure report, clock levels, scan shift and four-state simulations) and the whole sign-off run with `--record` (`signoff-record`), side by side under `make -j` |
| `make release` | the own checks, then `signoff run --release`, which records nothing and compares its figures with `runs/signoff.csv` |

`build/` holds every result and is never committed.

The detailed route of the whole block peaks at 37.3 GB of memory at 8
threads under jemalloc (run release-1.2; 48.7 GB without it in run
release-1.0), and the ECO's fallback detailed route loads the same database.
On a machine with 48 GiB, run nothing large beside these two stages.
