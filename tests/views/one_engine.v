// One ray engine behind top-level ports of the same names
// The view timing check links this netlist to a Liberty view of the block, so
// that the view and the flat block are timed under the same constraints.
module one_engine (core_clk,
    core_rst_n,
    fabric_clk,
    fabric_rst_n,
    m_axis_tlast,
    m_axis_tready,
    m_axis_tvalid,
    s_axis_tlast,
    s_axis_tready,
    s_axis_tvalid,
    scan_en,
    tick,
    m_axis_tdata,
    m_axis_tuser,
    s_axis_tdata,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input fabric_clk;
 input fabric_rst_n;
 output m_axis_tlast;
 input m_axis_tready;
 output m_axis_tvalid;
 input s_axis_tlast;
 output s_axis_tready;
 input s_axis_tvalid;
 input scan_en;
 input tick;
 output [127:0] m_axis_tdata;
 output [4:0] m_axis_tuser;
 input [127:0] s_axis_tdata;
 input [7:0] scan_in;
 output [7:0] scan_out;

 ray_engine u_engine (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .s_axis_tvalid(s_axis_tvalid),
    .scan_en(scan_en),
    .tick(tick),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .s_axis_tdata(s_axis_tdata),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
