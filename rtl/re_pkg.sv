// Ray engine constants
package re_pkg;

  // Sizing
  localparam int CORDIC_ITERATIONS = 10;

  // CORDIC constants
  localparam logic [223:0] ATAN_TABLE = {
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Angle of one iteration, in turns
  function automatic logic [15:0] atan_step(input int step);
    return ATAN_TABLE[16 * (13 - step) +: 16];
  endfunction

  localparam logic [16:0] KZ = 17'd107922;
  localparam logic [16:0] RK = 17'd96667;
  localparam logic [15:0] INVK = 16'd39797;

  // Unit latencies in core cycles
  localparam int GEO_LATENCY = 5;
  localparam int VEC_PASS_LATENCY = CORDIC_ITERATIONS + 1;
  localparam int LEG_LATENCY = 2 * VEC_PASS_LATENCY;
  localparam int RANGE_LATENCY = 7;
  localparam int PATTERN_LATENCY = 3;
  localparam int GAIN_LATENCY = 5;
  localparam int ROT_LATENCY = CORDIC_ITERATIONS + 4;
  localparam int TAPMAP_LATENCY = 2;
  localparam int ACCUM_LATENCY = 3;
  localparam int ISSUE_DELAY = 4;
  localparam int PIPE_LATENCY = GEO_LATENCY + LEG_LATENCY + RANGE_LATENCY + PATTERN_LATENCY
                              + GAIN_LATENCY + ROT_LATENCY + TAPMAP_LATENCY + ACCUM_LATENCY;

  // Packet types
  localparam logic [3:0] PKT_ENDPOINT = 4'd1;
  localparam logic [3:0] PKT_CLUSTER = 4'd2;
  localparam logic [3:0] PKT_RAY = 4'd3;
  localparam logic [3:0] PKT_PATTERN = 4'd4;
  localparam logic [3:0] PKT_REGISTER = 4'd5;
  localparam logic [3:0] PKT_CONTROL = 4'd6;

endpackage
