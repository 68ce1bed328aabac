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
  // Every multiplier takes one byte of the range and one byte of the
  // configuration value. Products of a range byte with bytes 0 and 2, and with
  // bytes 1 and 3, do not overlap, so each pair is held as one word. The phase
  // keeps only the low 32 bits of range x inverse_wavelength, so its products
  // are cut where they pass bit 31.
  logic                     product_clk;
  logic [7:0]               range_byte [0:4];
  logic [31:0]              product_delay_even [0:4];
  logic [31:0]              product_delay_odd  [0:4];
  logic [31:0]              product_phase_even_low;
  logic [23:0]              product_phase_odd_low;
  logic [23:0]              product_phase_even_middle;
  logic [15:0]              product_phase_odd_middle;
  logic [15:0]              product_phase_even_high;
  logic [7:0]               product_phase_odd_high;
  logic [7:0]               product_phase_top;
  logic [15:0]              product_initial;
  logic [1:0]               product_link;
  logic [SIDE_W-1:0]        product_side;

  re_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  assign range_byte[0] = range[7:0];
  assign range_byte[1] = range[15:8];
  assign range_byte[2] = range[23:16];
  assign range_byte[3] = range[31:24];
  assign range_byte[4] = {5'd0, range[34:32]};

  always_ff @(posedge product_clk) begin
    for (int b = 0; b < 5; b++) begin
      product_delay_even[b] <= {16'(range_byte[b] * delay_scale[23:16]), 16'(range_byte[b] * delay_scale[7:0])};
      product_delay_odd[b]  <= {16'(range_byte[b] * delay_scale[31:24]), 16'(range_byte[b] * delay_scale[15:8])};
    end
    product_phase_even_low    <= {16'(range_byte[0] * inverse_wavelength[23:16]),
                                  16'(range_byte[0] * inverse_wavelength[7:0])};
    product_phase_odd_low     <= {8'(range_byte[0] * inverse_wavelength[31:24]),
                                  16'(range_byte[0] * inverse_wavelength[15:8])};
    product_phase_even_middle <= {8'(range_byte[1] * inverse_wavelength[23:16]),
                                  16'(range_byte[1] * inverse_wavelength[7:0])};
    product_phase_odd_middle  <= 16'(range_byte[1] * inverse_wavelength[15:8]);
    product_phase_even_high   <= 16'(range_byte[2] * inverse_wavelength[7:0]);
    product_phase_odd_high    <= 8'(range_byte[2] * inverse_wavelength[15:8]);
    product_phase_top         <= 8'(range_byte[3] * inverse_wavelength[7:0]);
    product_initial           <= range_initial;
    product_link              <= range_link;
    product_side              <= range_side;
  end

  // Row sums
  //
  // The initial phase and the phase rounding constant ride in the low phase
  // sum, since only bits 31:16 of the total are kept.
  logic                     row_clk;
  logic [39:0]              row_delay [0:4];
  logic [31:0]              row_phase_low;
  logic [31:0]              row_phase_high;
  logic [1:0]               row_link;
  logic [SIDE_W-1:0]        row_side;

  re_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (valid[3]),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int b = 0; b < 5; b++) begin
      row_delay[b] <= 40'(product_delay_even[b]) + {product_delay_odd[b], 8'd0};
    end
    row_phase_low  <= product_phase_even_low + {product_phase_odd_low, 8'd0}
                    + {product_phase_even_middle, 8'd0} + {product_initial, 16'h8000};
    row_phase_high <= {product_phase_odd_middle, 16'd0} + {product_phase_even_high, 16'd0}
                    + {product_phase_odd_high, 24'd0} + {product_phase_top, 24'd0};
    row_link       <= product_link;
    row_side       <= product_side;
  end

  // Delay partial sums
  //
  // The delay product is summed as a low part (bits 31:0, with the rounding
  // constant) and a high part weighted 2^32. Only bits 34:30 of the low part
  // are kept.
  logic                     partial_clk;
  logic [34:0]              delay_low_sum;
  logic [15:0]              partial_phase;
  logic [4:0]               partial_low;
  logic [34:0]              partial_high;
  logic [1:0]               partial_link;
  logic [SIDE_W-1:0]        partial_side;

  re_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (valid[4]),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  assign delay_low_sum = 35'(row_delay[0][31:0]) + 35'({row_delay[1][23:0], 8'd0})
                       + 35'({row_delay[2][15:0], 16'd0}) + 35'({row_delay[3][7:0], 24'd0})
                       + 35'(1 << 29);

  always_ff @(posedge partial_clk) begin
    partial_phase <= 16'((row_phase_low + row_phase_high) >> 16);
    partial_low   <= delay_low_sum[34:30];
    partial_high  <= 35'(row_delay[0][39:32]) + 35'(row_delay[1][39:24]) + 35'(row_delay[2][39:16])
                   + 35'(row_delay[3][39:8]) + 35'(row_delay[4]);
    partial_link  <= row_link;
    partial_side  <= row_side;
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
