// Pattern lookup
module re_pattern #(
  parameter int SIDE_W = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [15:0]        in_tx_azimuth,
  input  logic [15:0]        in_tx_elevation,
  input  logic [15:0]        in_rx_azimuth,
  input  logic [15:0]        in_rx_elevation,
  input  logic [SIDE_W-1:0]  in_side,
  output logic               tx_ce,
  output logic [7:0]         tx_addr,
  input  logic [127:0]       tx_rdata,
  output logic               rx_ce,
  output logic [7:0]         rx_addr,
  input  logic [127:0]       rx_rdata,
  output logic               out_valid,
  output logic signed [15:0] out_tx_i,
  output logic signed [15:0] out_tx_q,
  output logic signed [15:0] out_rx_i,
  output logic signed [15:0] out_rx_q,
  output logic [SIDE_W-1:0]  out_side
);

  // Nearest grid entry, column wrapped and row clamped
  function automatic logic [9:0] grid_entry(input logic [15:0] azimuth, input logic [15:0] elevation);
    logic [16:0]        azimuth_rounded;
    logic signed [17:0] lifted;
    logic signed [17:0] row_rounded;
    logic [4:0]         row;

    azimuth_rounded = {1'b0, azimuth} + 17'd1024;
    lifted = 18'(signed'(elevation)) + 18'sd16384;
    row_rounded = (lifted + 18'sd512) >>> 10;
    if (lifted < 0) begin
      row = 5'd0;
    end else if (row_rounded > 18'sd31) begin
      row = 5'd31;
    end else begin
      row = row_rounded[4:0];
    end
    return {row, azimuth_rounded[15:11]};
  endfunction

  logic [9:0] tx_entry;
  logic [9:0] rx_entry;

  assign tx_entry = grid_entry(in_tx_azimuth, in_tx_elevation);
  assign rx_entry = grid_entry(in_rx_azimuth, in_rx_elevation);

  // Valids
  logic address_valid;
  logic read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      tx_ce <= 1'b0;
      rx_ce <= 1'b0;
    end else begin
      address_valid <= in_valid;
      read_valid <= address_valid;
      out_valid <= read_valid;
      tx_ce <= in_valid;
      rx_ce <= in_valid;
    end
  end

  // Stage 1: word address and lane
  logic              address_clk;
  logic [1:0]        tx_lane_address;
  logic [1:0]        rx_lane_address;
  logic [SIDE_W-1:0] address_side;

  re_clock_gate u_address_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    tx_addr <= tx_entry[9:2];
    rx_addr <= rx_entry[9:2];
    tx_lane_address <= tx_entry[1:0];
    rx_lane_address <= rx_entry[1:0];
    address_side <= in_side;
  end

  // Stage 2: macro read
  logic              read_clk;
  logic [1:0]        tx_lane;
  logic [1:0]        rx_lane;
  logic [SIDE_W-1:0] read_side;

  re_clock_gate u_read_gate (
    .clk(clk),
    .enable(address_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    tx_lane <= tx_lane_address;
    rx_lane <= rx_lane_address;
    read_side <= address_side;
  end

  // Stage 3: lane select
  logic output_clk;

  re_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_tx_q, out_tx_i} <= tx_rdata[32 * tx_lane +: 32];
    {out_rx_q, out_rx_i} <= rx_rdata[32 * rx_lane +: 32];
    out_side <= read_side;
  end

endmodule
