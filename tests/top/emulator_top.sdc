# Constraints of the four-engine test top, func mode
#
# The clocks start at the engines' clock pins, as a top tree balanced to them
# delivers them: its insertion is the same at all four engines and at the top's
# own registers, so it drops out of every port path. They are propagated, since
# the views give each engine's own insertion delay as clock-tree arcs, which
# only a propagated clock takes. The block's port budgets count from the mean
# clock arrival at its registers, which views/ray_engine_CORNER_arrival.sdc
# gives in ps after the edge at its clock pin: an input budget B becomes an
# input delay of B plus that arrival, and an output budget B an output delay of
# B minus it.
# Driver, load, uncertainty and OCV derates are the block's.

create_clock -name core_clk -period 904.2 [get_pins u_engine*/core_clk]
create_clock -name fabric_clk -period 2500 [get_pins u_engine*/fabric_clk]
set_clock_groups -asynchronous -group core_clk -group fabric_clk
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan is off in the func mode, and the views model that mode only
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {e*_scan_in[*]}]

set fabric $ray_engine_mean_arrival_ps(fabric_clk)
set core $ray_engine_mean_arrival_ps(core_clk)

# Input stream and its ready, fabric clock, 1.1 ns on each side
set stream_inputs [get_ports {e*_s_axis_tdata[*] e*_s_axis_tvalid e*_s_axis_tlast}]
set_input_delay -clock fabric_clk -max [expr {1100 + $fabric}] $stream_inputs
set_input_delay -clock fabric_clk -min [expr {0 + $fabric}] $stream_inputs
set_output_delay -clock fabric_clk -max [expr {1100 - $fabric}] [get_ports {e*_s_axis_tready}]
set_output_delay -clock fabric_clk -min [expr {0 - $fabric}] [get_ports {e*_s_axis_tready}]

# Tap stream and tick, core clock, 360 ps on each side
set core_inputs [get_ports {e*_m_axis_tready e*_tick}]
set core_outputs [get_ports {e*_m_axis_tdata[*] e*_m_axis_tvalid e*_m_axis_tlast e*_m_axis_tuser[*]}]
set_input_delay -clock core_clk -max [expr {360 + $core}] $core_inputs
set_input_delay -clock core_clk -min [expr {0 + $core}] $core_inputs
set_output_delay -clock core_clk -max [expr {360 - $core}] $core_outputs
set_output_delay -clock core_clk -min [expr {0 - $core}] $core_outputs

# Scan outputs: constrained, and false in the func mode
set_output_delay -clock core_clk 0 [get_ports {e*_scan_out[*]}]
set_false_path -to [get_ports {e*_scan_out[*]}]

# Resets: asynchronous at the top, synchronized in each engine; the view times
# them as setup to the engine's clock
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
