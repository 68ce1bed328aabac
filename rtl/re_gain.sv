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
  // The RX parts are split into bytes to keep the multipliers small.
  logic                     product_clk;
  logic signed [23:0]       ii_low;
  logic signed [23:0]       ii_high;
  logic signed [23:0]       qq_low;
  logic signed [23:0]       qq_high;
  logic signed [23:0]       iq_low;
  logic signed [23:0]       iq_high;
  logic signed [23:0]       qi_low;
  logic signed [23:0]       qi_high;
  logic        [15:0]       product_power;
  logic        [SIDE_W-1:0] product_side;

  re_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    ii_low        <= $signed({1'b0, in_rx_i[7:0]}) * in_tx_i;
    ii_high       <= $signed(in_rx_i[15:8]) * in_tx_i;
    qq_low        <= $signed({1'b0, in_rx_q[7:0]}) * in_tx_q;
    qq_high       <= $signed(in_rx_q[15:8]) * in_tx_q;
    iq_low        <= $signed({1'b0, in_rx_q[7:0]}) * in_tx_i;
    iq_high       <= $signed(in_rx_q[15:8]) * in_tx_i;
    qi_low        <= $signed({1'b0, in_rx_i[7:0]}) * in_tx_q;
    qi_high       <= $signed(in_rx_i[15:8]) * in_tx_q;
    product_power <= in_power;
    product_side  <= in_side;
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
    combined_i     <= (33'(ii_high) <<< 8) + 33'(ii_low) - (33'(qq_high) <<< 8) - 33'(qq_low);
    combined_q     <= (33'(iq_high) <<< 8) + 33'(iq_low) + (33'(qi_high) <<< 8) + 33'(qi_low);
    combined_power <= product_power;
    combined_side  <= product_side;
  end

  // Power partial products
  //
  // The complex product is split at bit 16 and the power into bytes. The
  // lowest partial drops its bottom 8 bits, which is exact because the other
  // partials and the rounding constant have none there.
  logic                     power_clk;
  logic signed [16:0]       i_high;
  logic signed [16:0]       q_high;
  logic        [15:0]       i_low;
  logic        [15:0]       q_low;
  logic signed [8:0]        power_low;
  logic signed [8:0]        power_high;
  logic        [23:0]       i_low_low_product;
  logic        [23:0]       q_low_low_product;
  logic signed [25:0]       i_high_high;
  logic signed [25:0]       q_high_high;
  logic signed [25:0]       i_high_low;
  logic signed [25:0]       q_high_low;
  logic        [23:0]       i_low_high;
  logic        [23:0]       q_low_high;
  logic        [15:0]       i_low_low;
  logic        [15:0]       q_low_low;
  logic        [SIDE_W-1:0] power_side;

  re_clock_gate u_power_gate (
    .clk        (clk),
    .enable     (valid[1]),
    .test_enable(scan_en),
    .gated_clk  (power_clk)
  );

  assign i_high            = combined_i[32:16];
  assign q_high            = combined_q[32:16];
  assign i_low             = combined_i[15:0];
  assign q_low             = combined_q[15:0];
  assign power_low         = {1'b0, combined_power[7:0]};
  assign power_high        = {1'b0, combined_power[15:8]};
  assign i_low_low_product = combined_power[7:0] * i_low;
  assign q_low_low_product = combined_power[7:0] * q_low;

  always_ff @(posedge power_clk) begin
    i_high_high <= power_high * i_high;
    q_high_high <= power_high * q_high;
    i_high_low  <= power_low * i_high;
    q_high_low  <= power_low * q_high;
    i_low_high  <= combined_power[15:8] * i_low;
    q_low_high  <= combined_power[15:8] * q_low;
    i_low_low   <= i_low_low_product[23:8];
    q_low_low   <= q_low_low_product[23:8];
    power_side  <= combined_side;
  end

  // Sum and scale
  logic                     sum_clk;
  logic signed [41:0]       i_sum;
  logic signed [41:0]       q_sum;
  logic signed [19:0]       i_scaled;
  logic signed [19:0]       q_scaled;
  logic        [SIDE_W-1:0] sum_side;

  re_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  assign i_sum = (42'(i_high_high) <<< 16) + (42'(i_high_low) <<< 8) + $signed({18'd0, i_low_high})
               + $signed({26'd0, i_low_low}) + 42'sd2097152;
  assign q_sum = (42'(q_high_high) <<< 16) + (42'(q_high_low) <<< 8) + $signed({18'd0, q_low_high})
               + $signed({26'd0, q_low_low}) + 42'sd2097152;

  always_ff @(posedge sum_clk) begin
    i_scaled <= i_sum[41:22];
    q_scaled <= q_sum[41:22];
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
    output_i    <= saturate(i_scaled);
    output_q    <= saturate(q_scaled);
    output_side <= sum_side;
  end

  assign out_valid = valid[4];
  assign out_i     = output_i;
  assign out_q     = output_q;
  assign out_side  = output_side;

endmodule
