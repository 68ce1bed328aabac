include = "signoff/ray_engine.limits.toml"
design = "design.json"
patience = 4

# The database that the layout checks read: the final one for sign-off; the
# ECO stage times the routed one (stage = "5_2_route") for its parasitics.
[vars]
stage = "6_final"

[files]
synth = "build/synth/ray_engine.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ray_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ray_engine_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and enter each domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_binary[3]", "u_fifo.read_gray", "u_fifo.read_binary[3]"]
modes = ["func"]
reason = "Gray-coded FIFO pointers through two-flop synchronizers; the top bit of each binary pointer equals its Gray top bit, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.packet_request", "u_fifo.read_hold"]
modes = ["func"]
reason = "the fabric reset's request to reset the FIFO read side and the decoder's packet position, held until the read side's hold is seen back in the fabric domain, where the hold resets the write pointer and keeps s_axis_tready low until the read side has seen that pointer at zero"

[[crossing]]
scheme = "reset"
from = ["u_resets.u_core_pin.stage2"]
modes = ["func"]
reason = "the synchronized core reset enters the fabric domain through a two-flop synchronizer to hold s_axis_tready low"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
modes = ["func"]
reason = "FIFO words are read in the core domain only after the synchronized write pointer shows them written, and are not written again until the synchronized read pointer has passed them. Across a fabric reset the write pointer is reset only while the read side is held in reset, and the read side stays in reset until the synchronized write pointer reads zero"

# The thirteenth case runs beside the bench, which takes twelve runs at most
[[extra_bench]]
top = "ray_engine_tb"
files = ["tb/ray_engine_tb.sv"]
plusargs = ["+test=run_after_clusters"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from fabric_clk to core_clk hold the shifted bit for half a cycle"

# Hand-off views: the committed copies in views/ must equal the ones that
# `make views` writes from the final database
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/flow/views/*.sdc"

# Spare map and scan chain view, from make spare-map and make scan-view
[[rebuilt]]
committed = "views/*_spares.csv"
built = "build/flow/views/*_spares.csv"

[[rebuilt]]
committed = "views/*_scan.def"
built = "build/flow/views/*_scan.def"

[[rebuilt]]
committed = "views/*_scan_chains.csv"
built = "build/flow/views/*_scan_chains.csv"
