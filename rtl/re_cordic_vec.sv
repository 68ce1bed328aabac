// Vectoring CORDIC pass
module re_cordic_vec
  import re_pkg::*;
#(
  parameter bit PRE_ROTATE = 1'b1,
  parameter int SIDE_W     = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic signed [36:0]       in_x,
  input  logic signed [36:0]       in_y,
  input  logic        [SIDE_W-1:0] in_side,
  output logic                     out_valid,
  output logic signed [36:0]       out_x,
  output logic        [15:0]       out_angle,
  output logic        [SIDE_W-1:0] out_side
);

  localparam int N = CORDIC_ITERATIONS;

  // Stage outputs
  logic [N:0]               valid;
  logic signed [36:0]       x     [0:N];
  logic signed [36:0]       y     [0:N];
  logic        [15:0]       angle [0:N];
  logic        [SIDE_W-1:0] side  [0:N];

  // Valid chain
  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[N-1:0], in_valid};
  end

  // Pre-rotation stage
  logic                     entry_clk;
  logic signed [36:0]       entry_x;
  logic signed [36:0]       entry_y;
  logic        [15:0]       entry_angle;
  logic        [SIDE_W-1:0] entry_side;

  re_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (PRE_ROTATE && in_x[36]) begin
      entry_x     <= -in_x;
      entry_y     <= -in_y;
      entry_angle <= 16'h8000;
    end else begin
      entry_x     <= in_x;
      entry_y     <= in_y;
      entry_angle <= 16'h0000;
    end
    entry_side <= in_side;
  end

  assign x[0]     = entry_x;
  assign y[0]     = entry_y;
  assign angle[0] = entry_angle;
  assign side[0]  = entry_side;

  // Iterations
  for (genvar i = 0; i < N; i++) begin : g_iteration
    logic                     stage_clk;
    logic signed [36:0]       x_shifted;
    logic signed [36:0]       y_shifted;
    logic signed [36:0]       stage_x;
    logic signed [36:0]       stage_y;
    logic        [15:0]       stage_angle;
    logic        [SIDE_W-1:0] stage_side;

    re_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[i]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    assign x_shifted = x[i] >>> i;
    assign y_shifted = y[i] >>> i;

    // Drive y toward zero
    always_ff @(posedge stage_clk) begin
      if (!y[i][36]) begin
        stage_x     <= x[i] + y_shifted;
        stage_y     <= y[i] - x_shifted;
        stage_angle <= angle[i] + atan_step(i);
      end else begin
        stage_x     <= x[i] - y_shifted;
        stage_y     <= y[i] + x_shifted;
        stage_angle <= angle[i] - atan_step(i);
      end
      stage_side <= side[i];
    end

    assign x[i+1]     = stage_x;
    assign y[i+1]     = stage_y;
    assign angle[i+1] = stage_angle;
    assign side[i+1]  = stage_side;
  end

  assign out_valid = valid[N];
  assign out_x     = x[N];
  assign out_angle = angle[N];
  assign out_side  = side[N];

endmodule
