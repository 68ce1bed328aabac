// Rotation CORDIC
module re_cordic_rot
  import re_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic signed [15:0]       in_i,
  input  logic signed [15:0]       in_q,
  input  logic        [15:0]       in_phase,
  input  logic        [SIDE_W-1:0] in_side,
  output logic                     out_valid,
  output logic signed [15:0]       out_i,
  output logic signed [15:0]       out_q,
  output logic        [SIDE_W-1:0] out_side
);

  localparam int N = CORDIC_ITERATIONS;

  // Stage outputs
  logic [N+3:0]             valid;
  logic signed [21:0]       x     [0:N];
  logic signed [21:0]       y     [0:N];
  logic        [15:0]       angle [0:N];
  logic        [SIDE_W-1:0] side  [0:N+3];

  // Valid chain
  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[N+2:0], in_valid};
  end

  // Quadrant pre-rotation
  logic                     entry_clk;
  logic signed [21:0]       scaled_i;
  logic signed [21:0]       scaled_q;
  logic                     flip;
  logic signed [21:0]       entry_x;
  logic signed [21:0]       entry_y;
  logic        [15:0]       entry_angle;
  logic        [SIDE_W-1:0] entry_side;

  re_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  assign scaled_i = {{2{in_i[15]}}, in_i, 4'd0};
  assign scaled_q = {{2{in_q[15]}}, in_q, 4'd0};
  assign flip     = in_phase[15] ^ in_phase[14];

  always_ff @(posedge entry_clk) begin
    if (flip) begin
      entry_x     <= -scaled_i;
      entry_y     <= -scaled_q;
      entry_angle <= {~in_phase[15], in_phase[14:0]};
    end else begin
      entry_x     <= scaled_i;
      entry_y     <= scaled_q;
      entry_angle <= in_phase;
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
    logic signed [21:0]       x_shifted;
    logic signed [21:0]       y_shifted;
    logic signed [21:0]       stage_x;
    logic signed [21:0]       stage_y;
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

    // Drive the angle toward zero
    always_ff @(posedge stage_clk) begin
      if (!angle[i][15]) begin
        stage_x     <= x[i] - y_shifted;
        stage_y     <= y[i] + x_shifted;
        stage_angle <= angle[i] - atan_step(i);
      end else begin
        stage_x     <= x[i] + y_shifted;
        stage_y     <= y[i] - x_shifted;
        stage_angle <= angle[i] + atan_step(i);
      end
      stage_side <= side[i];
    end

    assign x[i+1]     = stage_x;
    assign y[i+1]     = stage_y;
    assign angle[i+1] = stage_angle;
    assign side[i+1]  = stage_side;
  end

  // Gain removal partial products
  //
  // Each of X and Y is split at bit 11. The low product drops its bottom 11
  // bits, which is exact because the rounding constant and the high product
  // have none there.
  logic               product_clk;
  logic signed [10:0] x_high;
  logic signed [10:0] y_high;
  logic        [26:0] x_low_product;
  logic        [26:0] y_low_product;
  logic signed [26:0] x_high_partial;
  logic signed [26:0] y_high_partial;
  logic        [15:0] x_low_partial;
  logic        [15:0] y_low_partial;
  logic [SIDE_W-1:0]  product_side;

  re_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (valid[N]),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  assign x_high        = x[N][21:11];
  assign y_high        = y[N][21:11];
  assign x_low_product = x[N][10:0] * INVK;
  assign y_low_product = y[N][10:0] * INVK;

  always_ff @(posedge product_clk) begin
    x_high_partial <= x_high * $signed({1'b0, INVK});
    y_high_partial <= y_high * $signed({1'b0, INVK});
    x_low_partial  <= x_low_product[26:11];
    y_low_partial  <= y_low_product[26:11];
    product_side   <= side[N];
  end

  assign side[N+1] = product_side;

  // Sum and scale
  logic               sum_clk;
  logic signed [27:0] x_sum;
  logic signed [27:0] y_sum;
  logic signed [18:0] x_scaled;
  logic signed [18:0] y_scaled;
  logic [SIDE_W-1:0]  sum_side;

  re_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid[N+1]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  assign x_sum = 28'(x_high_partial) + $signed({12'd0, x_low_partial}) + 28'sd256;
  assign y_sum = 28'(y_high_partial) + $signed({12'd0, y_low_partial}) + 28'sd256;

  always_ff @(posedge sum_clk) begin
    x_scaled <= x_sum[27:9];
    y_scaled <= y_sum[27:9];
    sum_side <= side[N+1];
  end

  assign side[N+2] = sum_side;

  // Saturate
  logic              output_clk;
  logic signed [15:0] output_i;
  logic signed [15:0] output_q;
  logic [SIDE_W-1:0] output_side;

  re_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (valid[N+2]),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)       return 16'sd32767;
    else if (value < -19'sd32767) return -16'sd32767;
    else                          return value[15:0];
  endfunction

  always_ff @(posedge output_clk) begin
    output_i    <= saturate(x_scaled);
    output_q    <= saturate(y_scaled);
    output_side <= side[N+2];
  end

  assign side[N+3]  = output_side;
  assign out_valid  = valid[N+3];
  assign out_i      = output_i;
  assign out_q      = output_q;
  assign out_side   = side[N+3];

endmodule
