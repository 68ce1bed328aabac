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

The picture shows the placed block of run release-1.3 (the placement of release 1.3): the macros in dark grey, the vectoring
CORDIC register columns in red and pink, the range, gain, rotation and
accumulate columns east of the pattern macros, and every other register in the
colour of its unit.

## Targets and results

Each figure names the run that gave it. The records are in
[runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; the release run of commit ee2a8e9 (`signoff run --release`): SIGNOFF PASS, 30 passed, `lock`, `rebuilt` and `record` among them | leaf-move |
| Core clock at SS, routed and extracted | 904.2 ps | setup +31.2 ps at SS in the `func` mode; TT +174.4 ps, FF +246.4 ps | leaf-move |
| Hold, routed and extracted | met in every mode and corner | +21.9 ps at SS, +15.3 ps at TT, +2.5 ps at FF in both the `func` and `shift` modes (aim 5 ps missed at FF) | leaf-move |
| Throughput (`update_cycles`) | at most 1,152 | 1,093 | leaf-move (bench check) |
| Cells | about 50,000 | 115,543 synthesized (N = 10); 127,605 standard cells without taps in the final database, 1,620 of them spares | release-1.3 (synthesis), leaf-move (final) |
| `CORDIC_ITERATIONS` | 10 to 14 | 10 (106,289 cells at 12) | synth-first |
| SLVT share | at most 35% | 4.57% of cells, 5.23% of cell area; `make final-vt` fails above 35% | leaf-move |
| Utilization, outline | 56% at 1.5:1 | the outline of the RTL freeze, 256.176 x 172.800 um core in a 260.496 x 177.120 um die (46,139 um2), 55.62% for this netlist; 59.31% in the final database after the spares, the tree and repair (decap and fill not counted) | leaf-move |
| Bench coverage | 90% | 99.7% lines, 99.5% branches | leaf-move (coverage check) |
| Mutants | 85% and 70% | 93.3% and 90.0% | leaf-move (mutants check) |
| Scan | every flop in 8 chains | 17,319 flops (180 spare) in 8 chains of 2,164 or 2,165, ordered by clock group; chain view in `views/` | leaf-move |
| Gate-level function | bench passes | 24 of 24 items on the synthesized and final netlists | leaf-move |
| Routing, DRC, LVS | sign-off | routed on M2 to M7 with 0 router markers; routing, DRC and LVS checks pass | leaf-move |
| Clock | skew aim 90 ps, mean arrival aim 350 ps at SS (review H2, H3); pin slew at most 60 ps at TT | `core_clk` mean register arrival 350.1 ps at SS, 222.4 ps at FF; register skew 111.6 ps at SS (missed); port skew within the limits; clock pin slew 48.4 ps at TT (release-1.3, before the leaf move: 63.8 ps on 8 pins) | leaf-move |
| Power, IR drop | sign-off | 108.9 mW on the workload at TT; static IR drop 1.05% (VDD), 1.36% (VSS) | leaf-move |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | built by `make views gds` from the signed-off layout; LEF, Liberty, SDC, spare map and scan chain view committed in `views/`; hand-off SDC read in a bare `sta` with 1,648 port slacks within 0.5 ps; 1,108 port arcs within 2 ps or 2% of flat timing; 291 LEF pins on their GDS pins; four engines timed from the views with no miss | leaf-move |

## Status

The RTL changed last at commit 9a80751, which mends two defects of the input
path. The outline fixed at the RTL freeze (commit 0631d6d, record
[runs/rtl-known-bits.rst](runs/rtl-known-bits.rst)) holds.

Release 1.3 is the last signed-off release: the layout of run leaf-move
(record [runs/leaf-move.rst](runs/leaf-move.rst)), with its sign-off record
in commit ee2a8e9. `make signoff THREADS=8` built run release-1.3 (record
[runs/release-1.3.rst](runs/release-1.3.rst)) from an empty `build/` on a new
machine: from commit 9a80751 up to the detailed route, and from commit
cf5648f, which added the ECO's clock buffer move, for the ECO onwards. No
commit between them changed an input of a stage that had run. That layout
failed sign-off on the slew of 8 register clock pins (63.8 ps at TT against
60 ps), whose leaf buffer stood 25 to 33 um from them. Commit 36d3438 widens
the ECO's clock move to such leaf buffers. Run leaf-move ran the ECO onwards
again on release-1.3's routed database and ended with SIGNOFF PASS (29
checks passed, clock pin slew 48.4 ps). The own checks passed on the same
database, each bad input failing as it must, the SLVT check among them. The
release run, `signoff run --release` from a clean clone of ee2a8e9 beside the
locked files, ended with SIGNOFF PASS (30 passed).

## Release 1.3

Release 1.3 mends two defects of the input path and lays the block out again
from the mended RTL. Its release notes are in
[doc/release_notes.rst](doc/release_notes.rst), and its records in
[runs/release-1.3.rst](runs/release-1.3.rst) (the build) and
[runs/leaf-move.rst](runs/leaf-move.rst) (the ECO, sign-off and release run).

- **`run` right behind the last cluster packet:** a control packet that set
  `run` on the beat after cluster 63 was refused in some clock phases,
  because it was judged while the last cluster word still sat in the holding
  register. The decoder now holds it until that word is written. Bench case
  `run_after_clusters` (36 trials at stepped phases) fails on the old RTL and
  passes now.
- **Fabric reset alone:** the FIFO's write pointer and read side were reset
  through two unordered synchronizers, so the decoder could read a stale
  entry. The write pointer is now reset only while the read side is in reset,
  and the read side leaves its reset only once it has seen the pointer at
  zero (`u_fifo.read_hold`). `make fabric-reset-order` forces each
  synchronizer in turn to resolve late: 55 failures on the old RTL, none now.
- **SLVT check:** `make final-vt` fails above 35% SLVT on the final database
  and runs in `make signoff`; a copy with every cell swapped to SLVT fails.
- **Clock slew in the ECO:** the ECO moves a tree buffer to the middle of its
  loads before the timing repair when a load reads over 300 ps, or a register
  clock pin over 56 ps at SS, on sign-off's parasitics. On this layout it
  moved four buffers: one of `u_endpoints.g_link[1].record_clk`, which drove
  13 leaf buffers at up to 358.3 ps (limit 320 ps), and three leaf buffers,
  the decoder's write-register leaf among them (65.7 ps at SS).
- **Interface:** eleven gaps closed and the late-drain rule mended; the
  `fabric_rst_n` minimum derived again (17.7 ns within 8 fabric cycles).

Open in release 1.3:

* Hold at FF is +2.5 ps, under its 5 ps aim, on link 1's `staged_record` to
  `velocity` paths below the moved record clock buffer.
* `core_clk` register skew is 111.6 ps at SS, over its 90 ps aim.
* The leaf moves are an ECO after the route. The tree and global-route
  stages read at most 54.6 ps at the clock pins on estimated wires, where the
  routed database read 65.7 ps, so the tree stage does not catch them.
* `u_fifo.read_hold` is reached only by `make fabric-reset-order`, which
  forces the synchronizers. The bench's twelve runs do not reach it.
* The SRAM models are typical only; the views model nominal arcs.
* `make check-route-repeat` was not run on this build.

## Release 1.2

Release 1.2 adds to the base layout what it needs before its base layers go
to mask, and is the first release built in one command from an empty
`build/` at its own commit. Its release notes, with the views' checksums and
what differs for the integrator, are in
[doc/release_notes.rst](doc/release_notes.rst); review cases E0 to E6 and S1
to S10 are in [doc/design_review.rst](doc/design_review.rst).

- **Repeatable route:** two detailed routes of one database parted because
  the router orders some of its queues by the addresses of its objects, and
  jemalloc's default page purge follows a clock. The route now runs with
  jemalloc's decay times at 0 and stops when the library is not loaded;
  `make check-route-repeat` routes the database again and compares step by
  step (record [runs/route-repeat.rst](runs/route-repeat.rst)). The release
  build, on a new machine, gave the same tree, routed slack, ECO swaps and
  final slack as runs route-tenth and eco-setup.
- **Spare cells:** 90 groups of 14 gates, 2 scan flops and 2 tie cells
  (1,620 cells, 200.8 um2, 0.45 mW at TT) after global placement; every cell
  lies within 16.7 um of a full group, the spare flops
  sit on the chains and the clock tree, and `views/ray_engine_spares.csv`
  maps them ([runs/spares.png](runs/spares.png)).
- **Decap:** 160 pF in 62,550 cells on 10,319.5 um2, inserted before the
  detailed route where the grid analysis reads the most drop, sized in the
  plan from an estimate of the charge above the mean current.
- **Buffered ECO:** delay cells on the paths that Vt swaps leave short, an
  incremental global route, and a detailed route that lifts the clock nets'
  non-default rules while it runs and fails only on markers of its own nets
  and cells (record [runs/eco-route.rst](runs/eco-route.rst)). The release
  needed none: its `scan_in` paths had 29.6 ps.
- **Setup swaps on logic cells:** where no hold cell can swap, the ECO takes
  the path's logic cell of the largest gain to a faster Vt. Three swaps took
  setup at SS from +6.1 to +24.3 ps (record
  [runs/eco-setup.rst](runs/eco-setup.rst)).
- **Scan chain view:** `views/ray_engine_scan.def` (DEF SCANCHAINS) and a table
  of every element with its clock and edge, checked against the final netlist
  in `make check-views`.

Open in release 1.2:

* The `core_clk` mean register arrival (358.8 ps) and register skew
  (104.0 ps) at SS are over their aims of 350 and 90 ps (H2). Tree variants
  B, D, E and F were tried (record [runs/tree-spares.rst](runs/tree-spares.rst));
  D, the flow's, is the closest. The tree stage adds 2,225 hold cells against
  release 1.1's 1,908.
* The 219 port registers sit 11.5 to 27.8 ps before the register mean at SS,
  against the 10 ps aimed at in H3; sign-off's port skew limit holds.
* Hold at TT is +5.2 ps, 0.2 ps over its 5 ps aim.
* The SRAM models are typical only, so timing and power through them are
  estimates; the views model nominal arcs.
* The detailed route takes 103.9 min at 37.3 GB (release 1.1: 77.1 min at
  35.9 GB), and `make check-route-repeat` doubles that; the release build ran
  no second route.

## Release 1.1

Release 1.1 (commit 4085584) reworks the clock tree and the scan order on the frozen netlist,
cuts the hold cells that they caused, and gives hand-off constraints that an
integrator's STA reads without anything else. Its release notes, with the
views' checksums and what differs for the integrator, are in
[doc/release_notes.rst](doc/release_notes.rst), and the clock and scan plan in
[doc/plan.rst](doc/plan.rst).

- **Clock tree:** the clock gates are ICGx4 in SLVT and the tree is SLVT,
  built without the tree builder's latency balancing, which had padded every
  branch with delay buffers. The flow balances the tree itself (runs
  tree-options and cts-fifth, record [runs/tree-rework.rst](runs/tree-rework.rst)).
- **Scan order:** after the tree, each chain is ordered by clock group in
  falling arrival. The tree stage added 1,908 hold cells, 145 of them on scan
  paths alone (release 1.0: 7,706, and 3,775 of 7,772 on scan paths alone).
- **Hand-off SDC:** `views/ray_engine_{func,shift}_{ss,ff}.sdc` give the port
  budgets against the clock pins as numbers; `make check-view-sdc` reads each
  in a bare `sta` and holds its port slacks within 0.5 ps of the block's own
  constraints.
- **Route memory:** the detailed route runs under jemalloc and peaked at
  35.9 GB at 8 threads (release 1.0: 48.7 GB; record
  [runs/route-memory.rst](runs/route-memory.rst)).
- **Release run:** `signoff run --release` from a clean checkout of commit
  4085584, beside the locked files, ended with SIGNOFF PASS (30 passed, lock,
  rebuilt and record among them; frozen, antenna, levels and faults not
  applicable). Commit 4085584 is release 1.1 (record
  [runs/release-1.1.rst](runs/release-1.1.rst)).
- **Does not rebuild from its commit:** run rebuild-1.1 (record
  [runs/rebuild-1.1.rst](runs/rebuild-1.1.rst)) ran `make signoff THREADS=8`
  from an empty `build/` at commit b9832bc, beside the locked files, and ended
  with SIGNOFF FAIL (28 passed, `rebuilt` failed). The tree stage and the
  global route repeated route-eighth's figures, but the detailed route parted:
  setup +22.6 ps against +26.2 ps on the routed database, 28 ECO swaps against
  31, hold +2.1 ps, 107.612 mW and 783,417 um of wire at sign-off. The GDS
  (SHA-256 8a2c8ca8...), both netlists and the SPEF differ from the release
  notes' checksums, and every committed view but the LEF differs from the
  rebuilt one (311 to 397 Liberty entries outside 1%, SDC clock arrivals up
  to 0.9 ps apart). The run took 6 h 19 min, 2 h 49 min of it in the detailed
  route, with a 35.8 GB peak. The layout whose views were handed off cannot be
  recreated by any command of the repository.

Open at release 1.1, and reworked in release 1.2:

* Hold in the `shift` mode at FF is +0.7 ps on the path from `scan_in[7]`
  to chain 7's first flop, below the 5 ps aimed at in H5. Every cell of that
  path is RVT already; more margin needs a delay cell, that is a buffered ECO
  with its detailed route. In the `func` mode hold is +6.1 ps or more at every
  corner.
* The port registers' own mean lies 9.5 ps after the register mean at SS, but
  single port registers sit up to 26.4 ps (SS) and 29.1 ps (FF) from it,
  against the 10 ps aimed at in H3. The limit, 45.2 ps, holds.
* Power rose from 106.7 to 107.6 mW: the clock network takes 10.9 mW against
  9.7 mW, for its SLVT buffers, the ICGx4 gates and the 168 balancing cells,
  while the logic's switching fell with 6,759 fewer cells. Wire length rose
  1.1% (783,384 um), mostly for the longer scan hops.
* Clock branches of different cell types track differently across corners,
  so hold repair pads a few setup-critical paths (review P9).
* The ECO's buffered fallback has no remedy yet for DRT-1231 (C7).

## Release 1.0

Release 1.0 hands the block and its views to chip integration. Release notes,
with the views' checksums and the changes since the RTL freeze, are in
[doc/release_notes.rst](doc/release_notes.rst); what the top needs is in
[doc/integration.rst](doc/integration.rst).

- **Signed off:** the layout of run route-seventh (commit 5a128b0), with the
  figures of the table above.
- **Rebuilt from empty:** run release-1.0 (record
  [runs/release-1.0.rst](runs/release-1.0.rst)) ran `make` from an empty
  `build/` at commit 990b9aa, 4 threads to global routing and 8 after. Its final
  DEF, netlists and GDS equal route-seventh's byte for byte.
- **Views:** `views/` holds the abstract LEF, the Liberty views at SS and FF
  (late, and early for hold), the mean clock arrival at each corner and the SDC
  of both modes. They are generated by `flow/views.tcl` (`make views`, then
  `make copy-views`), and sign-off's `rebuilt` check holds them equal to the
  rebuilt ones. The netlists, the SPEF and the GDS are rebuilt by `make views`
  and `make gds` and are not committed; their checksums are in the release notes.
- **View checks:** `make check-views` checks the Liberty views against flat
  timing, the LEF against the netlist and the GDS, and times four engines
  from the views alone; each check is also run on a bad input that must fail.
  `make check` times the four-engine top on the committed views.
- **Release run:** `signoff run --release` from a clean checkout of commit
  9dfab29 ended with SIGNOFF PASS (30 passed, lock, rebuilt and record among
  them; frozen, antenna, levels and faults not applicable), with every figure
  equal to route-seventh's. `make release` runs it after the view checks. A
  release run may not write `runs/signoff.csv`, which stays as route-seventh
  wrote it; the release run's record check holds its figures to it.

Open at release 1.0, and reworked in release 1.1 (review cases in
[doc/design_review.rst](doc/design_review.rst)):

* Hold at FF has +3.2 ps, on a scan path with no cell between its registers.
  A top level that times the block flat may read hold a few picoseconds
  worse; more margin there needs a delay cell and an ECO detailed route.
* The `core_clk` register skew is 120.5 ps at SS, above the 90 ps aimed at
  in C5; the tree stage adds 7,706 hold cells. The 219 port registers still
  hang 25 ps after the mean (C1).
* The ECO's fallback (buffering and an incremental detailed route) has no
  remedy yet for DRT-1231 (C7); neither route-sixth nor route-seventh needed it.

![Routed ray engine](runs/route.png)

The routed picture is drawn from the final database of run release-1.2 by
`flow/route_picture.tcl` and `flow/route_picture.py` (`make pictures`): units in
colour, the scripted register columns dark, the M8 and M9 straps light blue and
the worst setup path in black. The global-route usage of run release-1.2 is in
[runs/congestion.png](runs/congestion.png).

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
