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

  // Angle bits that every path leaves the same
  // The entry angle is 0 or 0x8000, so its low 15 bits (all 16 without the
  // pre-rotation) are known. A stage adds or subtracts its step, and the low bits
  // of the two results that agree, counted up from bit 0, are known for the next
  // stage: bits 0 to 13 after stage 0, bits 0 to 2 after stage 1 and bit 0 after
  // each later one. Only the other bits are registered, so that no register of the
  // RTL holds a constant.
  function automatic int known_width(input int entry);
    int        width;
    logic [15:0] value;
    logic [15:0] plus;
    logic [15:0] minus;
    width = PRE_ROTATE ? 15 : 16;
    value = '0;
    for (int i = 0; i < entry; i++) begin
      plus  = value + atan_step(i);
      minus = value - atan_step(i);
      for (int b = 0; b < width; b++) begin
        if (plus[b] != minus[b]) begin
          width = b;
          break;
        end
      end
      value = plus;
    end
    return width;
  endfunction

  function automatic logic [15:0] known_value(input int entry);
    logic [15:0] mask;
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < entry; i++) begin
      value = value + atan_step(i);
    end
    mask = 16'((17'd1 << known_width(entry)) - 17'd1);
    return value & mask;
  endfunction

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
  logic                     entry_turned;
  logic        [SIDE_W-1:0] entry_side;

  re_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (PRE_ROTATE && in_x[36]) begin
      entry_x <= -in_x;
      entry_y <= -in_y;
    end else begin
      entry_x <= in_x;
      entry_y <= in_y;
    end
    entry_side <= in_side;
  end

  // The turn by half a circle, registered only where it can happen
  if (PRE_ROTATE) begin : g_turn
    always_ff @(posedge entry_clk) begin
      entry_turned <= in_x[36];
    end
  end else begin : g_no_turn
    assign entry_turned = 1'b0;
  end

  assign x[0]     = entry_x;
  assign y[0]     = entry_y;
  assign angle[0] = {entry_turned, 15'd0};
  assign side[0]  = entry_side;

  // Iterations
  for (genvar i = 0; i < N; i++) begin : g_iteration
    localparam int          KNOWN_WIDTH = known_width(i + 1);
    localparam logic [15:0] KNOWN_VALUE = known_value(i + 1);

    logic                     stage_clk;
    logic signed [36:0]       x_shifted;
    logic signed [36:0]       y_shifted;
    logic signed [36:0]       stage_x;
    logic signed [36:0]       stage_y;
    logic        [15:0]       angle_plus;
    logic        [15:0]       angle_minus;
    logic [15:KNOWN_WIDTH]    stage_angle;
    logic        [SIDE_W-1:0] stage_side;

    re_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[i]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    assign x_shifted = x[i] >>> i;
    assign y_shifted = y[i] >>> i;
    assign angle_plus  = angle[i] + atan_step(i);
    assign angle_minus = angle[i] - atan_step(i);

    // Drive y toward zero
    always_ff @(posedge stage_clk) begin
      if (!y[i][36]) begin
        stage_x     <= x[i] + y_shifted;
        stage_y     <= y[i] - x_shifted;
        stage_angle <= angle_plus[15:KNOWN_WIDTH];
      end else begin
        stage_x     <= x[i] - y_shifted;
        stage_y     <= y[i] + x_shifted;
        stage_angle <= angle_minus[15:KNOWN_WIDTH];
      end
      stage_side <= side[i];
    end

    assign x[i+1]     = stage_x;
    assign y[i+1]     = stage_y;
    assign angle[i+1] = (16'(stage_angle) << KNOWN_WIDTH) | KNOWN_VALUE;
    assign side[i+1]  = stage_side;
  end

  assign out_valid = valid[N];
  assign out_x     = x[N];
  assign out_angle = angle[N];
  assign out_side  = side[N];

endmodule
