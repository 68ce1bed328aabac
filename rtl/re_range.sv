// Ray phase and delay
module re_range
  import re_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic        [36:0]       in_range_tx,
  input  logic        [36:0]       in_range_rx,
  input  logic        [15:0]       in_initial_phase,
  input  logic        [1:0]        in_link,
  input  logic        [31:0]       inverse_wavelength,
  input  logic        [31:0]       delay_scale,
  input  logic        [3:0][31:0]  link_reference,
  input  logic        [SIDE_W-1:0] in_side,
  output logic                     out_valid,
  output logic        [15:0]       out_phase,
  output logic signed [37:0]       out_delay,
  output logic        [SIDE_W-1:0] out_side
);

  // Valid chain
  logic [6:0] valid;

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[5:0], in_valid};
  end

  // Leg sum
  logic                     sum_clk;
  logic [37:0]              sum_range;
  logic [15:0]              sum_initial;
  logic [1:0]               sum_link;
  logic [SIDE_W-1:0]        sum_side;

  re_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_range   <= 38'(in_range_tx) + 38'(in_range_rx);
    sum_initial <= in_initial_phase;
    sum_link    <= in_link;
    sum_side    <= in_side;
  end

  // Gain correction partial products
  //
  // The sum is split at bit 19. The low product keeps its rounding bit, which
  // is added with the high product in the next stage.
  logic                     scale_clk;
  logic [35:0]              low_product;
  logic [35:0]              scale_high;
  logic [18:0]              scale_low;
  logic [15:0]              scale_initial;
  logic [1:0]               scale_link;
  logic [SIDE_W-1:0]        scale_side;

  re_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (valid[0]),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  assign low_product = sum_range[18:0] * RK;

  always_ff @(posedge scale_clk) begin
    scale_high    <= sum_range[37:19] * RK;
    scale_low     <= low_product[35:17];
    scale_initial <= sum_initial;
    scale_link    <= sum_link;
    scale_side    <= sum_side;
  end

  // Range
  logic                     range_clk;
  logic [34:0]              range;
  logic [15:0]              range_initial;
  logic [1:0]               range_link;
  logic [SIDE_W-1:0]        range_side;

  re_clock_gate u_range_gate (
    .clk        (clk),
    .enable     (valid[1]),
    .test_enable(scan_en),
    .gated_clk  (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range         <= 35'({scale_high, 1'b0} + 37'(scale_low[18:1]) + 37'(scale_low[0]));
    range_initial <= scale_initial;
    range_link    <= scale_link;
    range_side    <= scale_side;
  end

  // Byte partial products
  //
  // The multipliers take one byte of the configuration value each. The phase
  // keeps only the low 32 bits of range x inverse_wavelength, so its cross
  // products are cut to 16 bits and the high x high product is left out.
  logic                     product_clk;
  logic [15:0]              range_low;
  logic [18:0]              range_high;
  logic [23:0]              delay_low_byte  [0:3];
  logic [26:0]              delay_high_byte [0:3];
  logic [23:0]              phase_low_byte  [0:1];
  logic [15:0]              phase_cross_low [0:1];
  logic [7:0]               phase_cross_high [0:1];
  logic [15:0]              product_initial;
  logic [1:0]               product_link;
  logic [SIDE_W-1:0]        product_side;

  re_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  assign range_low  = range[15:0];
  assign range_high = range[34:16];

  always_ff @(posedge product_clk) begin
    for (int b = 0; b < 4; b++) begin
      delay_low_byte[b]  <= delay_scale[8*b +: 8] * range_low;
      delay_high_byte[b] <= delay_scale[8*b +: 8] * range_high;
    end
    phase_low_byte[0]   <= inverse_wavelength[7:0] * range_low;
    phase_low_byte[1]   <= inverse_wavelength[15:8] * range_low;
    phase_cross_low[0]  <= 16'(inverse_wavelength[23:16] * range_low);
    phase_cross_low[1]  <= 16'(inverse_wavelength[7:0] * range_high[15:0]);
    phase_cross_high[0] <= 8'(inverse_wavelength[31:24] * range_low[7:0]);
    phase_cross_high[1] <= 8'(inverse_wavelength[15:8] * range_high[7:0]);
    product_initial     <= range_initial;
    product_link        <= range_link;
    product_side        <= range_side;
  end

  // Assemble products
  logic                     assemble_clk;
  logic [31:0]              phase_product;
  logic [16:0]              phase_low_low;
  logic [15:0]              phase_cross;
  logic [31:0]              delay_low_low;
  logic [31:0]              delay_low_high;
  logic [34:0]              delay_high_low;
  logic [34:0]              delay_high_high;
  logic [15:0]              assemble_initial;
  logic [1:0]               assemble_link;
  logic [SIDE_W-1:0]        assemble_side;

  re_clock_gate u_assemble_gate (
    .clk        (clk),
    .enable     (valid[3]),
    .test_enable(scan_en),
    .gated_clk  (assemble_clk)
  );

  assign phase_product = 32'(phase_low_byte[0]) + {phase_low_byte[1], 8'd0};

  always_ff @(posedge assemble_clk) begin
    phase_low_low    <= phase_product[31:15];
    phase_cross      <= phase_cross_low[0] + {phase_cross_high[0], 8'd0}
                      + phase_cross_low[1] + {phase_cross_high[1], 8'd0};
    delay_low_low    <= 32'(delay_low_byte[0]) + {delay_low_byte[1], 8'd0};
    delay_low_high   <= 32'(delay_low_byte[2]) + {delay_low_byte[3], 8'd0};
    delay_high_low   <= 35'(delay_high_byte[0]) + {delay_high_byte[1], 8'd0};
    delay_high_high  <= 35'(delay_high_byte[2]) + {delay_high_byte[3], 8'd0};
    assemble_initial <= product_initial;
    assemble_link    <= product_link;
    assemble_side    <= product_side;
  end

  // Phase and delay partial sums
  //
  // The delay product is summed as a low part (bits 33:0, with the rounding
  // constant) and a high part weighted 2^32, so only the top four bits of the
  // low part are kept.
  logic                     partial_clk;
  logic [33:0]              delay_low_sum;
  logic [34:0]              delay_high_sum;
  logic [15:0]              partial_phase;
  logic [3:0]               partial_low;
  logic [34:0]              partial_high;
  logic [1:0]               partial_link;
  logic [SIDE_W-1:0]        partial_side;

  re_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (valid[4]),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  assign delay_low_sum  = 34'(delay_low_low) + {2'd0, delay_low_high[15:0], 16'd0}
                        + {2'd0, delay_high_low[15:0], 16'd0} + 34'(1 << 29);
  assign delay_high_sum = 35'(delay_low_high[31:16]) + 35'(delay_high_low[34:16])
                        + delay_high_high;

  always_ff @(posedge partial_clk) begin
    partial_phase <= assemble_initial + phase_low_low[16:1] + 16'(phase_low_low[0]) + phase_cross;
    partial_low   <= delay_low_sum[33:30];
    partial_high  <= delay_high_sum;
    partial_link  <= assemble_link;
    partial_side  <= assemble_side;
  end

  // Offset from link reference
  //
  // The delay halves are added and the reference subtracted in one sum. The
  // delay stays below 2^37 for any 35-bit range and 32-bit scale, so it needs
  // no wrap before the subtraction.
  logic                     output_clk;
  logic signed [37:0]       output_delay;
  logic [15:0]              output_phase;
  logic [SIDE_W-1:0]        output_side;

  re_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (valid[5]),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_delay <= $signed({1'b0, partial_high, 2'd0}) + $signed(38'(partial_low))
                  - $signed({6'd0, link_reference[partial_link]});
    output_phase <= partial_phase;
    output_side  <= partial_side;
  end

  assign out_valid = valid[6];
  assign out_phase = output_phase;
  assign out_delay = output_delay;
  assign out_side  = output_side;

endmodule
