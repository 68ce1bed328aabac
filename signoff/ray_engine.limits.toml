# Ray engine: limits from the block specification (Targets, SRAMs, Function)
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per SRAM macro for IR analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# core clock 1105.92 MHz, fabric clock 400 MHz, asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.027]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# input stream, west edge, fabric clock; the budget holds in every mode
[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# tap stream, east edge, core clock; the budget holds in every mode
[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# update tick, east edge, core clock; the budget holds in every mode
[[timing.port]]
name = "tick"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports, shift mode, tester timing at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every other port, clocks and resets included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: a tap set within each 1,152-cycle update
[[goal]]
figure = "bench_update_cycles"
max = 1152

# outline fixed at RTL freeze: 56% utilization at 1.5:1 gives a 260.496 x 177.120 um die
[[goal]]
figure = "die_area_um2"
max = 46140
