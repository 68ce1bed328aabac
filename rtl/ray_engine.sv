// Ray engine top
module ray_engine
  import re_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tick,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [4:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic fabric_rst;
  logic packet_rst;
  logic packet_seen;
  logic accept_hold;
  logic read_hold;

  re_resets u_resets (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .read_hold(read_hold),
    .core_rst(core_rst),
    .fabric_rst(fabric_rst),
    .packet_rst(packet_rst),
    .packet_seen(packet_seen),
    .accept_hold(accept_hold)
  );

  // Input FIFO
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic         fifo_read;

  re_axis_fifo u_fifo (
    .fabric_clk(fabric_clk),
    .write_reset(packet_seen),
    .accept_hold(accept_hold),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .core_clk(core_clk),
    .read_reset(packet_rst),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_last(fifo_last),
    .fifo_read(fifo_read),
    .read_hold(read_hold)
  );

  // Packet decoder
  logic               window;
  logic               tick_accept;
  logic               record_valid;
  logic [1:0]         record_link;
  logic [383:0]       record_data;
  logic               hold_valid;
  logic [5:0]         hold_index;
  logic [255:0]       hold_word;
  logic               hold_taken;
  logic               ray0_we;
  logic [7:0]         ray0_waddr;
  logic [127:0]       ray0_wdata;
  logic               ray1_we;
  logic [7:0]         ray1_waddr;
  logic [127:0]       ray1_wdata;
  logic               pattern_tx_we;
  logic [7:0]         pattern_tx_waddr;
  logic [127:0]       pattern_tx_wdata;
  logic               pattern_rx_we;
  logic [7:0]         pattern_rx_waddr;
  logic [127:0]       pattern_rx_wdata;
  logic               run;
  logic [31:0]        inverse_wavelength;
  logic [31:0]        delay_scale;
  logic [3:0][31:0]   link_reference;
  logic               packet_error_event;

  re_decoder u_decoder (
    .clk(core_clk),
    .rst(core_rst),
    .packet_rst(packet_rst),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_last(fifo_last),
    .fifo_read(fifo_read),
    .window(window),
    .tick_accept(tick_accept),
    .record_valid(record_valid),
    .record_link(record_link),
    .record_data(record_data),
    .hold_valid(hold_valid),
    .hold_index(hold_index),
    .hold_word(hold_word),
    .hold_taken(hold_taken),
    .ray0_we(ray0_we),
    .ray0_addr(ray0_waddr),
    .ray0_wdata(ray0_wdata),
    .ray1_we(ray1_we),
    .ray1_addr(ray1_waddr),
    .ray1_wdata(ray1_wdata),
    .pattern_tx_we(pattern_tx_we),
    .pattern_tx_addr(pattern_tx_waddr),
    .pattern_tx_wdata(pattern_tx_wdata),
    .pattern_rx_we(pattern_rx_we),
    .pattern_rx_addr(pattern_rx_waddr),
    .pattern_rx_wdata(pattern_rx_wdata),
    .run(run),
    .inverse_wavelength(inverse_wavelength),
    .delay_scale(delay_scale),
    .link_reference(link_reference),
    .packet_error_event(packet_error_event)
  );

  // Endpoints
  logic [3:0]         loaded;
  logic [3:0]         holdover;
  logic [1:0]         select_link;
  logic signed [31:0] tx_x;
  logic signed [31:0] tx_y;
  logic signed [31:0] tx_z;
  logic signed [31:0] rx_x;
  logic signed [31:0] rx_y;
  logic signed [31:0] rx_z;

  re_endpoints u_endpoints (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_link(record_link),
    .record_data(record_data),
    .tick_accept(tick_accept),
    .loaded(loaded),
    .holdover(holdover),
    .select_link(select_link),
    .tx_x(tx_x),
    .tx_y(tx_y),
    .tx_z(tx_z),
    .rx_x(rx_x),
    .rx_y(rx_y),
    .rx_z(rx_z)
  );

  // Sequencer
  logic       issue_valid;
  logic [9:0] issue_ray;
  logic       in_flight;
  logic       fill_set;
  logic       sweep_active;
  logic [6:0] sweep_address;
  logic       sweep_done;
  logic       drain_start;
  logic [5:0] drain_flags;
  logic       drain_set;
  logic       drain_done;
  logic       drain_busy;

  re_sequencer u_sequencer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .tick(tick),
    .run(run),
    .holdover(holdover),
    .packet_error_event(packet_error_event),
    .tick_accept(tick_accept),
    .issue_valid(issue_valid),
    .issue_ray(issue_ray),
    .in_flight(in_flight),
    .fill_set(fill_set),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .sweep_done(sweep_done),
    .drain_start(drain_start),
    .drain_flags(drain_flags),
    .drain_set(drain_set),
    .drain_done(drain_done)
  );

  assign window = !in_flight;

  // Geometry
  logic               cs_ce;
  logic               cs_we;
  logic [5:0]         cs_addr;
  logic [255:0]       cs_wdata;
  logic [255:0]       cs_rdata;
  logic               ray0_ce;
  logic [7:0]         ray0_raddr;
  logic [127:0]       ray0_rdata;
  logic               ray1_ce;
  logic [7:0]         ray1_raddr;
  logic [127:0]       ray1_rdata;
  logic               geometry_valid;
  logic signed [33:0] leg_tx_x;
  logic signed [33:0] leg_tx_y;
  logic signed [33:0] leg_tx_z;
  logic signed [33:0] leg_rx_x;
  logic signed [33:0] leg_rx_y;
  logic signed [33:0] leg_rx_z;
  logic [15:0]        initial_phase;
  logic [15:0]        power;
  logic [1:0]         link;

  re_geometry u_geometry (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .tick_accept(tick_accept),
    .issue_valid(issue_valid),
    .issue_ray(issue_ray),
    .loaded(loaded),
    .select_link(select_link),
    .tx_x(tx_x),
    .tx_y(tx_y),
    .tx_z(tx_z),
    .rx_x(rx_x),
    .rx_y(rx_y),
    .rx_z(rx_z),
    .cs_ce(cs_ce),
    .cs_we(cs_we),
    .cs_addr(cs_addr),
    .cs_wdata(cs_wdata),
    .cs_rdata(cs_rdata),
    .hold_valid(hold_valid),
    .hold_index(hold_index),
    .hold_word(hold_word),
    .hold_taken(hold_taken),
    .ray0_ce(ray0_ce),
    .ray0_addr(ray0_raddr),
    .ray0_rdata(ray0_rdata),
    .ray1_ce(ray1_ce),
    .ray1_addr(ray1_raddr),
    .ray1_rdata(ray1_rdata),
    .out_valid(geometry_valid),
    .out_tx_x(leg_tx_x),
    .out_tx_y(leg_tx_y),
    .out_tx_z(leg_tx_z),
    .out_rx_x(leg_rx_x),
    .out_rx_y(leg_rx_y),
    .out_rx_z(leg_rx_z),
    .out_initial_phase(initial_phase),
    .out_power(power),
    .out_link(link)
  );

  // Leg vectoring
  localparam int LEG_SIDE_W = 34;

  logic                  leg_valid;
  logic [15:0]           tx_azimuth;
  logic [15:0]           tx_elevation;
  logic [36:0]           tx_range;
  logic [LEG_SIDE_W-1:0] leg_side;
  logic                  leg_rx_valid;
  logic [15:0]           rx_azimuth;
  logic [15:0]           rx_elevation;
  logic [36:0]           rx_range;
  logic                  leg_rx_side;

  re_leg #(.SIDE_W(LEG_SIDE_W)) u_leg_tx (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(geometry_valid),
    .in_x(leg_tx_x),
    .in_y(leg_tx_y),
    .in_z(leg_tx_z),
    .in_side({initial_phase, power, link}),
    .out_valid(leg_valid),
    .out_azimuth(tx_azimuth),
    .out_elevation(tx_elevation),
    .out_range(tx_range),
    .out_side(leg_side)
  );

  re_leg #(.SIDE_W(1)) u_leg_rx (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(geometry_valid),
    .in_x(leg_rx_x),
    .in_y(leg_rx_y),
    .in_z(leg_rx_z),
    .in_side(1'b0),
    .out_valid(leg_rx_valid),
    .out_azimuth(rx_azimuth),
    .out_elevation(rx_elevation),
    .out_range(rx_range),
    .out_side(leg_rx_side)
  );

  // Phase and delay
  localparam int RANGE_SIDE_W = 82;

  logic                    range_valid;
  logic [15:0]             phase;
  logic signed [37:0]      delay;
  logic [RANGE_SIDE_W-1:0] range_side;

  re_range #(.SIDE_W(RANGE_SIDE_W)) u_range (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(leg_valid),
    .in_range_tx(tx_range),
    .in_range_rx(rx_range),
    .in_initial_phase(leg_side[33:18]),
    .in_link(leg_side[1:0]),
    .inverse_wavelength(inverse_wavelength),
    .delay_scale(delay_scale),
    .link_reference(link_reference),
    .in_side({tx_azimuth, tx_elevation, rx_azimuth, rx_elevation, leg_side[17:0]}),
    .out_valid(range_valid),
    .out_phase(phase),
    .out_delay(delay),
    .out_side(range_side)
  );

  // Pattern lookup
  localparam int PATTERN_SIDE_W = 72;

  logic                      pattern_tx_ce;
  logic [7:0]                pattern_tx_raddr;
  logic [127:0]              pattern_tx_rdata;
  logic                      pattern_rx_ce;
  logic [7:0]                pattern_rx_raddr;
  logic [127:0]              pattern_rx_rdata;
  logic                      pattern_valid;
  logic signed [15:0]        tx_gain_i;
  logic signed [15:0]        tx_gain_q;
  logic signed [15:0]        rx_gain_i;
  logic signed [15:0]        rx_gain_q;
  logic [PATTERN_SIDE_W-1:0] pattern_side;

  re_pattern #(.SIDE_W(PATTERN_SIDE_W)) u_pattern (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(range_valid),
    .in_tx_azimuth(range_side[81:66]),
    .in_tx_elevation(range_side[65:50]),
    .in_rx_azimuth(range_side[49:34]),
    .in_rx_elevation(range_side[33:18]),
    .in_side({phase, delay, range_side[17:0]}),
    .tx_ce(pattern_tx_ce),
    .tx_addr(pattern_tx_raddr),
    .tx_rdata(pattern_tx_rdata),
    .rx_ce(pattern_rx_ce),
    .rx_addr(pattern_rx_raddr),
    .rx_rdata(pattern_rx_rdata),
    .out_valid(pattern_valid),
    .out_tx_i(tx_gain_i),
    .out_tx_q(tx_gain_q),
    .out_rx_i(rx_gain_i),
    .out_rx_q(rx_gain_q),
    .out_side(pattern_side)
  );

  // Gain
  localparam int GAIN_SIDE_W = 56;

  logic                   gain_valid;
  logic signed [15:0]     gain_i;
  logic signed [15:0]     gain_q;
  logic [GAIN_SIDE_W-1:0] gain_side;

  re_gain #(.SIDE_W(GAIN_SIDE_W)) u_gain (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(pattern_valid),
    .in_tx_i(tx_gain_i),
    .in_tx_q(tx_gain_q),
    .in_rx_i(rx_gain_i),
    .in_rx_q(rx_gain_q),
    .in_power(pattern_side[17:2]),
    .in_side({pattern_side[71:18], pattern_side[1:0]}),
    .out_valid(gain_valid),
    .out_i(gain_i),
    .out_q(gain_q),
    .out_side(gain_side)
  );

  // Rotation
  localparam int ROTATION_SIDE_W = 40;

  logic                       rotation_valid;
  logic signed [15:0]         rotated_i;
  logic signed [15:0]         rotated_q;
  logic [ROTATION_SIDE_W-1:0] rotation_side;

  re_cordic_rot #(.SIDE_W(ROTATION_SIDE_W)) u_rotation (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(gain_valid),
    .in_i(gain_i),
    .in_q(gain_q),
    .in_phase(gain_side[55:40]),
    .in_side(gain_side[39:0]),
    .out_valid(rotation_valid),
    .out_i(rotated_i),
    .out_q(rotated_q),
    .out_side(rotation_side)
  );

  // Tap weights
  logic               even_valid;
  logic [6:0]         even_address;
  logic signed [15:0] even_i;
  logic signed [15:0] even_q;
  logic               odd_valid;
  logic [6:0]         odd_address;
  logic signed [15:0] odd_i;
  logic signed [15:0] odd_q;

  re_tap_map u_tap_map (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(rotation_valid),
    .in_i(rotated_i),
    .in_q(rotated_q),
    .in_delay(rotation_side[39:2]),
    .in_link(rotation_side[1:0]),
    .out_even_valid(even_valid),
    .out_even_address(even_address),
    .out_even_i(even_i),
    .out_even_q(even_q),
    .out_odd_valid(odd_valid),
    .out_odd_address(odd_address),
    .out_odd_i(odd_i),
    .out_odd_q(odd_q)
  );

  // Tap accumulate
  logic        accum_even_read_enable;
  logic [6:0]  accum_even_read_address;
  logic [63:0] accum_even_read_data;
  logic        accum_even_write_enable;
  logic [6:0]  accum_even_write_address;
  logic [63:0] accum_even_write_data;
  logic        accum_odd_read_enable;
  logic [6:0]  accum_odd_read_address;
  logic [63:0] accum_odd_read_data;
  logic        accum_odd_write_enable;
  logic [6:0]  accum_odd_write_address;
  logic [63:0] accum_odd_write_data;

  re_tap_accum u_tap_accum (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_even_valid(even_valid),
    .in_even_address(even_address),
    .in_even_i(even_i),
    .in_even_q(even_q),
    .in_odd_valid(odd_valid),
    .in_odd_address(odd_address),
    .in_odd_i(odd_i),
    .in_odd_q(odd_q),
    .even_read_enable(accum_even_read_enable),
    .even_read_address(accum_even_read_address),
    .even_read_data(accum_even_read_data),
    .even_write_enable(accum_even_write_enable),
    .even_write_address(accum_even_write_address),
    .even_write_data(accum_even_write_data),
    .odd_read_enable(accum_odd_read_enable),
    .odd_read_address(accum_odd_read_address),
    .odd_read_data(accum_odd_read_data),
    .odd_write_enable(accum_odd_write_enable),
    .odd_write_address(accum_odd_write_address),
    .odd_write_data(accum_odd_write_data)
  );

  // Output stream
  logic        out_read_enable;
  logic [6:0]  out_read_address;
  logic [63:0] out_even_read_data;
  logic [63:0] out_odd_read_data;
  logic        out_clear_enable;
  logic [6:0]  out_clear_address;

  re_axis_out u_output (
    .clk(core_clk),
    .rst(core_rst),
    .start(drain_start),
    .start_flags(drain_flags),
    .read_enable(out_read_enable),
    .read_address(out_read_address),
    .even_read_data(out_even_read_data),
    .odd_read_data(out_odd_read_data),
    .clear_enable(out_clear_enable),
    .clear_address(out_clear_address),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .busy(drain_busy),
    .done(drain_done)
  );

  // Cluster state
  re_sram_cluster u_cs (
    .clk(core_clk),
    .ce(cs_ce),
    .we(cs_we),
    .addr(cs_addr),
    .wdata(cs_wdata),
    .rdata(cs_rdata)
  );

  // Ray tables: the decoder writes only while no ray is in flight, so it never meets a read
  re_sram_table u_ray0 (
    .clk(core_clk),
    .ce(ray0_ce | ray0_we),
    .we(ray0_we),
    .addr(ray0_we ? ray0_waddr : ray0_raddr),
    .wdata(ray0_wdata),
    .rdata(ray0_rdata)
  );

  re_sram_table u_ray1 (
    .clk(core_clk),
    .ce(ray1_ce | ray1_we),
    .we(ray1_we),
    .addr(ray1_we ? ray1_waddr : ray1_raddr),
    .wdata(ray1_wdata),
    .rdata(ray1_rdata)
  );

  // Pattern tables
  re_sram_table u_pat_tx (
    .clk(core_clk),
    .ce(pattern_tx_ce | pattern_tx_we),
    .we(pattern_tx_we),
    .addr(pattern_tx_we ? pattern_tx_waddr : pattern_tx_raddr),
    .wdata(pattern_tx_wdata),
    .rdata(pattern_tx_rdata)
  );

  re_sram_table u_pat_rx (
    .clk(core_clk),
    .ce(pattern_rx_ce | pattern_rx_we),
    .we(pattern_rx_we),
    .addr(pattern_rx_we ? pattern_rx_waddr : pattern_rx_raddr),
    .wdata(pattern_rx_wdata),
    .rdata(pattern_rx_rdata)
  );

  // Tap bank sets: the sweep clears all four, the drained set serves the output, the other the accumulator
  logic        drain_a;
  logic        drain_b;
  logic        fill_a;
  logic        fill_b;
  logic [63:0] even_a_read_data;
  logic [63:0] odd_a_read_data;
  logic [63:0] even_b_read_data;
  logic [63:0] odd_b_read_data;

  assign drain_a = drain_busy && !drain_set;
  assign drain_b = drain_busy && drain_set;
  assign fill_a = !fill_set;
  assign fill_b = fill_set;

  assign accum_even_read_data = fill_set ? even_b_read_data : even_a_read_data;
  assign accum_odd_read_data = fill_set ? odd_b_read_data : odd_a_read_data;
  assign out_even_read_data = drain_set ? even_b_read_data : even_a_read_data;
  assign out_odd_read_data = drain_set ? odd_b_read_data : odd_a_read_data;

  re_sram_tap u_tap_even_a (
    .clk(core_clk),
    .read_enable(drain_a ? out_read_enable : fill_a && accum_even_read_enable),
    .read_address(drain_a ? out_read_address : accum_even_read_address),
    .read_data(even_a_read_data),
    .write_enable(sweep_active || (drain_a ? out_clear_enable : fill_a && accum_even_write_enable)),
    .write_address(sweep_active ? sweep_address : drain_a ? out_clear_address : accum_even_write_address),
    .write_data((sweep_active || drain_a) ? 64'd0 : accum_even_write_data)
  );

  re_sram_tap u_tap_odd_a (
    .clk(core_clk),
    .read_enable(drain_a ? out_read_enable : fill_a && accum_odd_read_enable),
    .read_address(drain_a ? out_read_address : accum_odd_read_address),
    .read_data(odd_a_read_data),
    .write_enable(sweep_active || (drain_a ? out_clear_enable : fill_a && accum_odd_write_enable)),
    .write_address(sweep_active ? sweep_address : drain_a ? out_clear_address : accum_odd_write_address),
    .write_data((sweep_active || drain_a) ? 64'd0 : accum_odd_write_data)
  );

  re_sram_tap u_tap_even_b (
    .clk(core_clk),
    .read_enable(drain_b ? out_read_enable : fill_b && accum_even_read_enable),
    .read_address(drain_b ? out_read_address : accum_even_read_address),
    .read_data(even_b_read_data),
    .write_enable(sweep_active || (drain_b ? out_clear_enable : fill_b && accum_even_write_enable)),
    .write_address(sweep_active ? sweep_address : drain_b ? out_clear_address : accum_even_write_address),
    .write_data((sweep_active || drain_b) ? 64'd0 : accum_even_write_data)
  );

  re_sram_tap u_tap_odd_b (
    .clk(core_clk),
    .read_enable(drain_b ? out_read_enable : fill_b && accum_odd_read_enable),
    .read_address(drain_b ? out_read_address : accum_odd_read_address),
    .read_data(odd_b_read_data),
    .write_enable(sweep_active || (drain_b ? out_clear_enable : fill_b && accum_odd_write_enable)),
    .write_address(sweep_active ? sweep_address : drain_b ? out_clear_address : accum_odd_write_address),
    .write_data((sweep_active || drain_b) ? 64'd0 : accum_odd_write_data)
  );

endmodule
