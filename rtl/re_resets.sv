// Reset synchronizers
module re_resets (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic read_hold,
  output logic core_rst,
  output logic fabric_rst,
  output logic packet_rst,
  output logic packet_seen,
  output logic accept_hold
);

  logic core_seen;
  logic packet_request;

  // Synchronize the pins
  re_sync u_core_pin (
    .clk(core_clk),
    .async_in(~core_rst_n),
    .sync_out(core_rst)
  );

  re_sync u_fabric_pin (
    .clk(fabric_clk),
    .async_in(~fabric_rst_n),
    .sync_out(fabric_rst)
  );

  // Hand the fabric reset to the core side
  // Keep the request up until packet_rst has been seen back in the fabric
  // domain. A fabric reset of a single cycle then still gives a packet_rst that
  // the fabric side cannot miss.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) packet_request <= 1'b1;
    else if (packet_seen) packet_request <= 1'b0;
  end

  re_sync u_packet (
    .clk(core_clk),
    .async_in(packet_request),
    .sync_out(packet_rst)
  );

  // Bring both core-side resets back
  // packet_seen follows the FIFO read side's reset, which lasts until the read
  // side has seen the write pointer at zero. It resets the write pointer and
  // holds the input stream until then.
  re_sync u_packet_seen (
    .clk(fabric_clk),
    .async_in(read_hold),
    .sync_out(packet_seen)
  );

  re_sync u_core_seen (
    .clk(fabric_clk),
    .async_in(core_rst),
    .sync_out(core_seen)
  );

  // Hold the input stream
  // Leave this an OR of flops without a further register. A register here
  // would push the fall of tready past three cycles after fabric_rst_n.
  assign accept_hold = fabric_rst | core_seen | packet_request | packet_seen;

endmodule
