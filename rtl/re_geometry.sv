// Ray geometry
module re_geometry (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               tick_accept,
  input  logic               issue_valid,
  input  logic [9:0]         issue_ray,
  input  logic [3:0]         loaded,

  output logic [1:0]         select_link,
  input  logic signed [31:0] tx_x,
  input  logic signed [31:0] tx_y,
  input  logic signed [31:0] tx_z,
  input  logic signed [31:0] rx_x,
  input  logic signed [31:0] rx_y,
  input  logic signed [31:0] rx_z,

  output logic               cs_ce,
  output logic               cs_we,
  output logic [5:0]         cs_addr,
  output logic [255:0]       cs_wdata,
  input  logic [255:0]       cs_rdata,

  input  logic               hold_valid,
  input  logic [5:0]         hold_index,
  input  logic [255:0]       hold_word,
  output logic               hold_taken,

  output logic               ray0_ce,
  output logic [7:0]         ray0_addr,
  input  logic [127:0]       ray0_rdata,
  output logic               ray1_ce,
  output logic [7:0]         ray1_addr,
  input  logic [127:0]       ray1_rdata,

  output logic               out_valid,
  output logic signed [33:0] out_tx_x,
  output logic signed [33:0] out_tx_y,
  output logic signed [33:0] out_tx_z,
  output logic signed [33:0] out_rx_x,
  output logic signed [33:0] out_rx_y,
  output logic signed [33:0] out_rx_z,
  output logic [15:0]        out_initial_phase,
  output logic [15:0]        out_power,
  output logic [1:0]         out_link
);

  // Walk the clusters
  // Cluster c is read 16c + 1 cycles after the tick, captured at + 2,
  // advanced at + 3 and written back at + 4. Its rays take the center from a
  // copy made at + 6, which is held until the last of its 16 rays has used it.
  logic         walk_active;
  logic [9:0]   walk_step;
  logic [3:0]   walk_phase;
  logic [5:0]   walk_cluster;
  logic         walk_loaded;
  logic         walk_read;
  logic         walk_write;
  logic         walk_capture;
  logic         walk_center;
  logic         hold_blocked;
  logic         hold_write;

  logic [255:0] cluster_raw;
  logic [255:0] cluster_advanced;
  logic [255:0] cluster_word;
  logic [31:0]  center_x;
  logic [31:0]  center_y;
  logic [31:0]  center_z;
  logic [15:0]  center_power;

  logic         raw_clk;
  logic         cluster_clk;
  logic         center_clk;

  assign walk_phase   = walk_step[3:0];
  assign walk_cluster = walk_step[9:4];
  assign walk_loaded  = walk_active && loaded[walk_step[9:8]];
  assign walk_read    = walk_loaded && walk_phase == 4'd0;
  assign walk_capture = walk_loaded && walk_phase == 4'd2;
  assign walk_write   = walk_loaded && walk_phase == 4'd3;
  assign walk_center  = walk_loaded && walk_phase == 4'd6;

  // Step through the clusters
  // Cluster 0 is read whatever the loaded bits, because they change only at
  // the tick edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_step   <= 10'd0;
    end else if (tick_accept) begin
      walk_active <= 1'b1;
      walk_step   <= 10'd1;
    end else if (walk_active) begin
      walk_step <= walk_step + 10'd1;
      if (walk_step == 10'd1023)
        walk_active <= 1'b0;
    end
  end

  // Find a free cycle for the holding register
  // A staged word for the cluster being processed must not land between its
  // read and its write-back, or the write-back would overwrite it.
  assign hold_blocked = walk_loaded && walk_phase <= 4'd3 && hold_index == walk_cluster;
  assign hold_write = hold_valid && !hold_taken && !tick_accept && !walk_read && !walk_write
                   && !hold_blocked;

  // Drive the cluster macro from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      cs_ce      <= 1'b0;
      cs_we      <= 1'b0;
      hold_taken <= 1'b0;
    end else begin
      cs_ce      <= tick_accept || walk_read || walk_write || hold_write;
      cs_we      <= walk_write || hold_write;
      hold_taken <= hold_write;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_write)
      cs_addr <= hold_index;
    else if (tick_accept)
      cs_addr <= 6'd0;
    else
      cs_addr <= walk_cluster;
  end

  // Take the staged word straight from the holding register, which keeps it until hold_taken
  assign cs_wdata = hold_taken ? hold_word : cluster_word;

  // Capture the cluster word
  re_clock_gate u_raw_gate (
    .clk        (clk),
    .enable     (walk_capture),
    .test_enable(scan_en),
    .gated_clk  (raw_clk)
  );

  always_ff @(posedge raw_clk)
    cluster_raw <= cs_rdata;

  // Advance the centers
  assign cluster_advanced[47:0]    = cluster_raw[47:0]   + {{16{cluster_raw[175]}}, cluster_raw[175:144]};
  assign cluster_advanced[95:48]   = cluster_raw[95:48]  + {{16{cluster_raw[207]}}, cluster_raw[207:176]};
  assign cluster_advanced[143:96]  = cluster_raw[143:96] + {{16{cluster_raw[239]}}, cluster_raw[239:208]};
  assign cluster_advanced[255:144] = cluster_raw[255:144];

  re_clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     (walk_write),
    .test_enable(scan_en),
    .gated_clk  (cluster_clk)
  );

  always_ff @(posedge cluster_clk)
    cluster_word <= cluster_advanced;

  // Copy the center for the rays
  re_clock_gate u_center_gate (
    .clk        (clk),
    .enable     (walk_center),
    .test_enable(scan_en),
    .gated_clk  (center_clk)
  );

  always_ff @(posedge center_clk) begin
    center_x     <= cluster_word[47:16];
    center_y     <= cluster_word[95:64];
    center_z     <= cluster_word[143:112];
    center_power <= cluster_word[255:240];
  end

  // Track the rays of loaded links
  logic               issue_loaded;
  logic [7:0]         ray_address;
  logic [5:1]         stage_valid;
  logic [1:0]         link_1;
  logic               lane_1;
  logic [1:0]         link_2;
  logic               lane_2;
  logic [63:0]        ray_word;
  logic [1:0]         link_3;
  logic signed [15:0] offset_x;
  logic signed [15:0] offset_y;
  logic signed [15:0] offset_z;
  logic [15:0]        phase_3;
  logic [1:0]         link_4;
  logic [15:0]        phase_4;
  logic [15:0]        power_4;
  logic signed [33:0] point_x;
  logic signed [33:0] point_y;
  logic signed [33:0] point_z;
  logic [5:1]         stage_enable;
  logic [5:1]         stage_clk;

  assign issue_loaded = issue_valid && loaded[issue_ray[9:8]];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      ray0_ce     <= 1'b0;
      ray1_ce     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue_loaded};
      ray0_ce     <= issue_loaded && !issue_ray[0] && !issue_ray[9];
      ray1_ce     <= issue_loaded && !issue_ray[0] && issue_ray[9];
    end
  end

  // Gate each stage by the valid entering it
  assign stage_enable = {stage_valid[4:1], issue_loaded};

  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage_gate
    re_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Read the ray word
  // The odd ray of a pair reads nothing and takes its lane from the word
  // still held on the macro output.
  always_ff @(posedge clk)
    ray_address <= issue_ray[8:1];

  assign ray0_addr = ray_address;
  assign ray1_addr = ray_address;

  always_ff @(posedge stage_clk[1]) begin
    link_1 <= issue_ray[9:8];
    lane_1 <= issue_ray[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    link_2 <= link_1;
    lane_2 <= lane_1;
  end

  // Select the lane
  assign ray_word = link_2[1] ? (lane_2 ? ray1_rdata[127:64] : ray1_rdata[63:0])
                              : (lane_2 ? ray0_rdata[127:64] : ray0_rdata[63:0]);

  always_ff @(posedge stage_clk[3]) begin
    link_3   <= link_2;
    offset_x <= ray_word[15:0];
    offset_y <= ray_word[31:16];
    offset_z <= ray_word[47:32];
    phase_3  <= ray_word[63:48];
  end

  // Form the ray point
  always_ff @(posedge stage_clk[4]) begin
    link_4  <= link_3;
    phase_4 <= phase_3;
    power_4 <= center_power;
    point_x <= {{2{center_x[31]}}, center_x} + {{14{offset_x[15]}}, offset_x, 4'd0};
    point_y <= {{2{center_y[31]}}, center_y} + {{14{offset_y[15]}}, offset_y, 4'd0};
    point_z <= {{2{center_z[31]}}, center_z} + {{14{offset_z[15]}}, offset_z, 4'd0};
  end

  // Form the legs
  assign select_link = link_4;

  always_ff @(posedge stage_clk[5]) begin
    out_link          <= link_4;
    out_initial_phase <= phase_4;
    out_power         <= power_4;
    out_tx_x          <= point_x - {{2{tx_x[31]}}, tx_x};
    out_tx_y          <= point_y - {{2{tx_y[31]}}, tx_y};
    out_tx_z          <= point_z - {{2{tx_z[31]}}, tx_z};
    out_rx_x          <= point_x - {{2{rx_x[31]}}, rx_x};
    out_rx_y          <= point_y - {{2{rx_y[31]}}, rx_y};
    out_rx_z          <= point_z - {{2{rx_z[31]}}, rx_z};
  end

  assign out_valid = stage_valid[5];

endmodule
