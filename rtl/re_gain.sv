// Pattern gain product
module re_gain #(
  parameter int SIDE_W = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic signed [15:0]       in_tx_i,
  input  logic signed [15:0]       in_tx_q,
  input  logic signed [15:0]       in_rx_i,
  input  logic signed [15:0]       in_rx_q,
  input  logic        [15:0]       in_power,
  input  logic        [SIDE_W-1:0] in_side,
  output logic                     out_valid,
  output logic signed [15:0]       out_i,
  output logic signed [15:0]       out_q,
  output logic        [SIDE_W-1:0] out_side
);

  // Valid chain
  logic [4:0] valid;

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[3:0], in_valid};
  end

  // Pattern partial products
  //
  // Both parts are split into a signed high byte and an unsigned low byte. The
  // high x high and low x low products of a pair do not overlap, so they are
  // held as one word.
  logic                     product_clk;
  logic signed [31:0]       product_ii_outer;
  logic signed [31:0]       product_qq_outer;
  logic signed [31:0]       product_iq_outer;
  logic signed [31:0]       product_qi_outer;
  logic signed [16:0]       product_ii_cross [0:1];
  logic signed [16:0]       product_qq_cross [0:1];
  logic signed [16:0]       product_iq_cross [0:1];
  logic signed [16:0]       product_qi_cross [0:1];
  logic        [15:0]       product_power;
  logic        [SIDE_W-1:0] product_side;

  re_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  function automatic logic signed [31:0] outer_product(input logic signed [15:0] a, input logic signed [15:0] b);
    return {16'($signed(a[15:8]) * $signed(b[15:8])), 16'(a[7:0] * b[7:0])};
  endfunction

  function automatic logic signed [16:0] cross_product(input logic signed [15:0] a, input logic [7:0] b);
    return $signed(a[15:8]) * $signed({1'b0, b});
  endfunction

  always_ff @(posedge product_clk) begin
    product_ii_outer    <= outer_product(in_tx_i, in_rx_i);
    product_qq_outer    <= outer_product(in_tx_q, in_rx_q);
    product_iq_outer    <= outer_product(in_tx_i, in_rx_q);
    product_qi_outer    <= outer_product(in_tx_q, in_rx_i);
    product_ii_cross[0] <= cross_product(in_tx_i, in_rx_i[7:0]);
    product_ii_cross[1] <= cross_product(in_rx_i, in_tx_i[7:0]);
    product_qq_cross[0] <= cross_product(in_tx_q, in_rx_q[7:0]);
    product_qq_cross[1] <= cross_product(in_rx_q, in_tx_q[7:0]);
    product_iq_cross[0] <= cross_product(in_tx_i, in_rx_q[7:0]);
    product_iq_cross[1] <= cross_product(in_rx_q, in_tx_i[7:0]);
    product_qi_cross[0] <= cross_product(in_tx_q, in_rx_i[7:0]);
    product_qi_cross[1] <= cross_product(in_rx_i, in_tx_q[7:0]);
    product_power       <= in_power;
    product_side        <= in_side;
  end

  // Complex sum
  logic                     combine_clk;
  logic signed [32:0]       combined_i;
  logic signed [32:0]       combined_q;
  logic        [15:0]       combined_power;
  logic        [SIDE_W-1:0] combined_side;

  re_clock_gate u_combine_gate (
    .clk        (clk),
    .enable     (valid[0]),
    .test_enable(scan_en),
    .gated_clk  (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    combined_i     <= 33'(product_ii_outer) - 33'(product_qq_outer)
                    + (33'(product_ii_cross[0]) <<< 8) + (33'(product_ii_cross[1]) <<< 8)
                    - (33'(product_qq_cross[0]) <<< 8) - (33'(product_qq_cross[1]) <<< 8);
    combined_q     <= 33'(product_iq_outer) + 33'(product_qi_outer)
                    + (33'(product_iq_cross[0]) <<< 8) + (33'(product_iq_cross[1]) <<< 8)
                    + (33'(product_qi_cross[0]) <<< 8) + (33'(product_qi_cross[1]) <<< 8);
    combined_power <= product_power;
    combined_side  <= product_side;
  end

  // Power partial products
  //
  // The complex product is split into three unsigned bytes and a signed top
  // part of 9 bits, the power into bytes. Products of a power byte with
  // alternate parts do not overlap and are held as one word.
  logic                     power_clk;
  logic        [31:0]       power_i_even [0:1];
  logic        [31:0]       power_q_even [0:1];
  logic signed [32:0]       power_i_odd  [0:1];
  logic signed [32:0]       power_q_odd  [0:1];
  logic        [SIDE_W-1:0] power_side;

  re_clock_gate u_power_gate (
    .clk        (clk),
    .enable     (valid[1]),
    .test_enable(scan_en),
    .gated_clk  (power_clk)
  );

  function automatic logic [31:0] even_parts(input logic signed [32:0] value, input logic [7:0] power);
    return {16'(value[23:16] * power), 16'(value[7:0] * power)};
  endfunction

  function automatic logic signed [32:0] odd_parts(input logic signed [32:0] value, input logic [7:0] power);
    return {17'($signed(value[32:24]) * $signed({1'b0, power})), 16'(value[15:8] * power)};
  endfunction

  always_ff @(posedge power_clk) begin
    for (int b = 0; b < 2; b++) begin
      power_i_even[b] <= even_parts(combined_i, combined_power[8*b +: 8]);
      power_q_even[b] <= even_parts(combined_q, combined_power[8*b +: 8]);
      power_i_odd[b]  <= odd_parts(combined_i, combined_power[8*b +: 8]);
      power_q_odd[b]  <= odd_parts(combined_q, combined_power[8*b +: 8]);
    end
    power_side <= combined_side;
  end

  // Sum and scale
  logic                     sum_clk;
  logic signed [49:0]       i_sum;
  logic signed [49:0]       q_sum;
  logic signed [19:0]       sum_i;
  logic signed [19:0]       sum_q;
  logic        [SIDE_W-1:0] sum_side;

  re_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  assign i_sum = $signed(50'(power_i_even[0])) + (50'(power_i_odd[0]) <<< 8)
               + $signed({10'd0, power_i_even[1], 8'd0}) + (50'(power_i_odd[1]) <<< 16)
               + 50'sd536870912;
  assign q_sum = $signed(50'(power_q_even[0])) + (50'(power_q_odd[0]) <<< 8)
               + $signed({10'd0, power_q_even[1], 8'd0}) + (50'(power_q_odd[1]) <<< 16)
               + 50'sd536870912;

  always_ff @(posedge sum_clk) begin
    sum_i    <= i_sum[49:30];
    sum_q    <= q_sum[49:30];
    sum_side <= power_side;
  end

  // Saturate
  logic                     output_clk;
  logic signed [15:0]       output_i;
  logic signed [15:0]       output_q;
  logic        [SIDE_W-1:0] output_side;

  re_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (valid[3]),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)       return 16'sd32767;
    else if (value < -20'sd32767) return -16'sd32767;
    else                          return value[15:0];
  endfunction

  always_ff @(posedge output_clk) begin
    output_i    <= saturate(sum_i);
    output_q    <= saturate(sum_q);
    output_side <= sum_side;
  end

  assign out_valid = valid[4];
  assign out_i     = output_i;
  assign out_q     = output_q;
  assign out_side  = output_side;

endmodule
