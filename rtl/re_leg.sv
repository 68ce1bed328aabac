// Leg direction and length
module re_leg
  import re_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic signed [33:0]       in_x,
  input  logic signed [33:0]       in_y,
  input  logic signed [33:0]       in_z,
  input  logic        [SIDE_W-1:0] in_side,
  output logic                     out_valid,
  output logic        [15:0]       out_azimuth,
  output logic        [15:0]       out_elevation,
  output logic        [36:0]       out_range,
  output logic        [SIDE_W-1:0] out_side
);

  // Height scaling partial products
  //
  // z x KZ is split at bit 17 of z. The rounding bit of the low product is kept
  // and added at the hop, so no adder follows the multipliers here.
  localparam int HIGH_W = 34;
  localparam int LOW_W  = 19;

  logic signed [16:0]       z_high;
  logic        [16:0]       z_low;
  logic signed [HIGH_W-1:0] product_high;
  logic        [33:0]       product_low;

  assign z_high       = in_z[33:17];
  assign z_low        = in_z[16:0];
  assign product_high = z_high * $signed({1'b0, KZ});
  assign product_low  = z_low * KZ;

  // Horizontal pass
  localparam int FIRST_W = HIGH_W + LOW_W + SIDE_W;

  logic                      first_valid;
  logic signed [36:0]        horizontal;
  logic        [15:0]        azimuth;
  logic        [FIRST_W-1:0] first_side;

  re_cordic_vec #(
    .PRE_ROTATE(1'b1),
    .SIDE_W    (FIRST_W)
  ) u_horizontal (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_x     (37'(in_x)),
    .in_y     (37'(in_y)),
    .in_side  ({product_high, product_low[33:15], in_side}),
    .out_valid(first_valid),
    .out_x    (horizontal),
    .out_angle(azimuth),
    .out_side (first_side)
  );

  // Finish zk at the hop
  logic signed [HIGH_W-1:0] carried_high;
  logic        [LOW_W-1:0]  carried_low;
  logic        [SIDE_W-1:0] carried_side;
  logic signed [36:0]       zk;

  assign {carried_high, carried_low, carried_side} = first_side;
  assign zk = (37'(carried_high) <<< 1) + $signed({19'd0, carried_low[18:1]})
            + $signed(37'(carried_low[0]));

  // Vertical pass
  logic [15:0] carried_azimuth;

  re_cordic_vec #(
    .PRE_ROTATE(1'b0),
    .SIDE_W    (16 + SIDE_W)
  ) u_vertical (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (first_valid),
    .in_x     (horizontal),
    .in_y     (zk),
    .in_side  ({azimuth, carried_side}),
    .out_valid(out_valid),
    .out_x    (out_range),
    .out_angle(out_elevation),
    .out_side ({carried_azimuth, out_side})
  );

  assign out_azimuth = carried_azimuth;

endmodule
