// Link endpoints
module re_endpoints (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               record_valid,
  input  logic [1:0]         record_link,
  input  logic [383:0]       record_data,
  input  logic               tick_accept,

  output logic [3:0]         loaded,
  output logic [3:0]         holdover,

  input  logic [1:0]         select_link,
  output logic signed [31:0] tx_x,
  output logic signed [31:0] tx_y,
  output logic signed [31:0] tx_z,
  output logic signed [31:0] rx_x,
  output logic signed [31:0] rx_y,
  output logic signed [31:0] rx_z
);

  // Axes 0 to 5 are TX x, y, z and RX x, y, z, as in the record
  logic [3:0]            staged_valid;
  logic [4*288-1:0]      position;
  logic [287:0]          selected;

  for (genvar link = 0; link < 4; link++) begin : g_link

    logic             record_clk;
    logic             position_clk;
    logic             velocity_clk;
    logic [383:0]     staged_record;
    logic [5:0][47:0] active_position;
    logic [5:0][31:0] velocity;

    // Stage the record
    // A record in the cycle of an accepted tick stays staged for the next one.
    always_ff @(posedge clk) begin
      if (rst)
        staged_valid[link] <= 1'b0;
      else if (record_valid && record_link == 2'(link))
        staged_valid[link] <= 1'b1;
      else if (tick_accept)
        staged_valid[link] <= 1'b0;
    end

    re_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (record_valid && record_link == 2'(link)),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    always_ff @(posedge record_clk)
      staged_record <= record_data;

    // Take the record or advance by the velocity
    re_clock_gate u_position_gate (
      .clk        (clk),
      .enable     (tick_accept && (staged_valid[link] || loaded[link])),
      .test_enable(scan_en),
      .gated_clk  (position_clk)
    );

    always_ff @(posedge position_clk) begin
      for (int axis = 0; axis < 6; axis++)
        active_position[axis] <= staged_valid[link]
                               ? {staged_record[32*axis +: 32], 16'd0}
                               : active_position[axis] + 48'($signed(velocity[axis]));
    end

    assign position[288*link +: 288] = active_position;

    re_clock_gate u_velocity_gate (
      .clk        (clk),
      .enable     (tick_accept && staged_valid[link]),
      .test_enable(scan_en),
      .gated_clk  (velocity_clk)
    );

    always_ff @(posedge velocity_clk) begin
      for (int axis = 0; axis < 6; axis++)
        velocity[axis] <= staged_record[192 + 32*axis +: 32];
    end

    // Mark loaded links and hold-overs
    always_ff @(posedge clk) begin
      if (rst) begin
        loaded[link]   <= 1'b0;
        holdover[link] <= 1'b0;
      end else if (tick_accept) begin
        loaded[link]   <= loaded[link] || staged_valid[link];
        holdover[link] <= !staged_valid[link];
      end
    end

  end

  // Select the link of the ray in flight
  assign selected = position[288*select_link +: 288];
  assign tx_x = selected[0*48+16 +: 32];
  assign tx_y = selected[1*48+16 +: 32];
  assign tx_z = selected[2*48+16 +: 32];
  assign rx_x = selected[3*48+16 +: 32];
  assign rx_y = selected[4*48+16 +: 32];
  assign rx_z = selected[5*48+16 +: 32];

endmodule
