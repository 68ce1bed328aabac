Run tree-spares: the clock tree with spare flops
================================================

The 180 spare flops of the spare groups (plan, Spare cells) are registers like
any other, so they join the clock tree and the balancing of release 1.1. This
run built the tree stage four times on the placed database with spare cells
(90 groups, ``build/flow/4_1_scan.odb`` of run route-ninth), changing only how
the spare flops hang and how the balancing passes work. Figures are the tree
stage's own, at SS with placement parasitics.

==========================================  =========  =========  =========  =========  =============
Variant                                     Spread     Mean       Hold       Clock pins Worst clock
                                            after      register   buffers    over 60 ps pin slew
                                            balancing  arrival
==========================================  =========  =========  =========  =========  =============
route-eighth (no spares)                    145.3 ps   not kept   1,908      not kept   not kept
A: spares on the port nets                  219.7 ps   402.6 ps   1,843      0          54.8 ps
B: spares on the nearest free leaf, a       173.1 ps   386.5 ps   2,373      34         106.3 ps
   widening pass retried with half
C: spares on buffers of their own, a        147.2 ps   376.3 ps   2,053      7          70.7 ps
   widening single move skipped
D: as C, moves over 55 ps of slew undone    166.6 ps   390.5 ps   2,225      0          54.8 ps
E: as A, with D's balancing                 194.3 ps   392.9 ps   1,881      0          54.8 ps
F: as D, a tap's driver upsized up to       174.4 ps   391.1 ps   1,973      0          54.8 ps
   BUFx24 before a move is undone for slew
==========================================  =========  =========  =========  =========  =============

In A the tree builder made leaves of their own for the spare flops across the
die, and the balancing's second pass widened the spread, after which the old
loop stopped. Release 1.1's tree-stage mean and slew were not kept in its
record. In B the west groups all joined one FIFO leaf, whose pins then read up
to 106 ps of slew. C gives each group's flops a BUFx2
fed from the free tap that lands them nearest the mean, and skips a single move
that widens the spread; it came closest to route-eighth's spread, but moves
of clock gates onto one trunk net left seven gate clock pins over 60 ps. D
undoes such moves, which costs 19 ps of spread and 14 ps of mean.

The flow now builds D. Run route-ninth was routed on tree B, so its sign-off
reads the slew of that FIFO leaf. Against the aims of 350 ps mean and 90 ps of
skew at sign-off, D's tree-stage mean of 390.5 ps points to about 360 ps
routed (routed release 1.1 read 8% below its tree stage), so the balancing
needs another step before release 1.2: a gate whose best tap is crowded could
get a buffer of its own on that tap rather than stay where it is. E gives A D's
balancing (``SPARE_CLOCKS=tree`` in the tree stage): its spread stays wider
than D's, but it needs the fewest hold cells, 27 fewer than route-eighth, so
the choice between D and E waits for a routed sign-off of each.

F tried the step that D's result pointed to, in a form that needs no new cell:
before a move is undone for slew, the driver of its tap is upsized (BUFx8 to
BUFx12f, BUFx16f and BUFx24) until the tap's pins read 55 ps or less. Seven
drivers were upsized in the first six passes, but the first pass of 27 moves
widened the spread and was undone, and the passes after the sixth narrowed
nothing. The spread stayed at 174.4 ps, 7.8 ps wider than D's, with 1,973 hold
cells and +8.2 ps of setup after the stage's repair (E: +17.6 ps). Each
upsize retimes the block, so the balancing and delay stages took 76 min against E's 25. The
flow keeps D. The late end of the spread is set by the ``u_endpoints`` clock
gates of 288 and 384 registers, whose own subtrees are deeper than the free
tree below any tap that reaches them, and no move of a gate's input shortens
that.
