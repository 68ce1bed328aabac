# Ray engine, functional mode

# Clocks (ps)
create_clock -name core_clk -period 904.2 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test enable of every clock gate low, so that each gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_in low outside shift, and the pins feed only the scan multiplexers.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Port drive and load (fF)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros have a typical view only
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# fabric_clk: input stream
set fabric [at_mean_arrival fabric_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric -max 1100 $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs
set_output_delay {*}$fabric -max 1100 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0 [get_ports s_axis_tready]

# core_clk: tap stream and tick
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {m_axis_tready tick}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core -max 360 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 360 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan outputs
# Only the tester samples scan_out, in the shift mode, whose constraints give
# the pins their budget. Each chain ends on a core_clk flop (the scan stitch
# stops otherwise), so the pins get a zero output delay on core_clk, which keeps
# them constrained for check_setup.
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]
# Nothing receives scan_out in this mode, and the limits give it no budget
# here: its paths are false, so the chain ends are no port registers.
set_false_path -to [get_ports {scan_out[*]}]

# Reset pins
# The pins get a zero arrival on their own clock only so that their bounded paths count as constrained.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
# core_rst_n is asynchronous and reaches only the first stage of its synchronizer. Bound the wire to one core period.
set_max_delay 904.2 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_resets.u_core_pin.stage1*/D]
# The synchronizer takes core_rst_n at any phase, so the pin has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_resets.u_core_pin.stage1*/D]
# fabric_rst_n is asynchronous and reaches only the first stage of its synchronizer. Bound the wire to one fabric period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_pins u_resets.u_fabric_pin.stage1*/D]
# The synchronizer takes fabric_rst_n at any phase, so the pin has no hold requirement.
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_pins u_resets.u_fabric_pin.stage1*/D]

# Crossings into core_clk
# Gray write pointer. One core period of skew keeps a single pointer step in each core cycle at the synchronizer.
# Its reset to zero is no Gray step. It comes only while the fabric side sees the read side's hold, and the read
# side stays in reset until the synchronized pointer reads zero.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_fifo.u_write_sync.stage1*/D]
# The write pointer synchronizer has no hold requirement.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_fifo.u_write_sync.stage1*/D]
# FIFO word select. An entry holds still from its write until its pointer has passed the synchronizer, two core cycles at least, so one core period is a safe bound.
# Across a fabric reset no entry is read, since the read side stays in reset until the synchronized write pointer reads zero.
set_max_delay 904.2 -ignore_clock_latency -from [get_cells u_fifo.g_entry*.word*] -to [get_clocks core_clk]
# The selected entry is stable when the read side samples it, so it has no hold requirement.
set_false_path -hold -from [get_cells u_fifo.g_entry*.word*] -to [get_clocks core_clk]
# Fabric reset request, carried to packet_rst. It is a level held until seen back, so one core period is ample.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_resets.u_packet.stage1*/D]
# The request synchronizer has no hold requirement.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_resets.u_packet.stage1*/D]

# Crossings into fabric_clk
# Gray read pointer. One core period, the source period, keeps a single pointer step between fabric samples.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_fifo.u_read_sync.stage1*/D]
# The read pointer synchronizer has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_fifo.u_read_sync.stage1*/D]
# The FIFO read side's hold seen back by the fabric side, where it resets the write pointer. It is a level, so one core period is ample.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_resets.u_packet_seen.stage1*/D]
# The acknowledge synchronizer has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_resets.u_packet_seen.stage1*/D]
# core_rst seen by the fabric side to hold the input stream. It is a level, so one core period is ample.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_resets.u_core_seen.stage1*/D]
# The core reset synchronizer has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_resets.u_core_seen.stage1*/D]

# Scan lockup latches
# The chains are stitched after placement, so the latches exist only from then on.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # A lockup latch hands a chain from a fabric_clk flop to a core_clk flop's SI and is used only in shift. Bound it like the other crossings.
    set_max_delay 904.2 -ignore_clock_latency -from [get_cells scan_lockup_*] -to [get_clocks core_clk]
    # The latch output reaches only SI pins, which capture nothing while scan_en is low, so it has no hold requirement.
    set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks core_clk]
}
