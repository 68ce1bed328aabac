// Tap weight split
module re_tap_map (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [37:0] in_delay,
  input  logic        [1:0]  in_link,
  output logic               out_even_valid,
  output logic        [6:0]  out_even_address,
  output logic signed [15:0] out_even_i,
  output logic signed [15:0] out_even_q,
  output logic               out_odd_valid,
  output logic        [6:0]  out_odd_address,
  output logic signed [15:0] out_odd_i,
  output logic signed [15:0] out_odd_q
);

  // Tap position
  logic [9:0] fraction;
  logic [5:0] tap;
  logic       tap_in_range;
  logic       tap_is_minus_one;
  logic       even_used;
  logic       odd_used;

  assign fraction         = in_delay[9:0];
  assign tap              = in_delay[15:10];
  assign tap_in_range     = in_delay[37:16] == '0;
  assign tap_is_minus_one = &in_delay[37:10];

  // Check both taps of the pair
  always_comb begin
    if (!tap[0]) begin
      even_used = tap_in_range;
      odd_used  = tap_in_range;
    end else begin
      even_used = (tap_in_range && tap != 6'd63) || tap_is_minus_one;
      odd_used  = tap_in_range;
    end
  end

  // Weight products
  //
  // The products keep their rounding bit (bit 9), which is added in the next
  // stage to keep the adder out of the multiplier stage.
  logic               split_valid;
  logic               split_clk;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;
  logic signed [16:0] split_product_i;
  logic signed [16:0] split_product_q;
  logic signed [15:0] split_i;
  logic signed [15:0] split_q;
  logic               split_tap_odd;
  logic               split_even_used;
  logic               split_odd_used;
  logic        [6:0]  split_even_address;
  logic        [6:0]  split_odd_address;

  re_clock_gate u_split_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (split_clk)
  );

  assign product_i = $signed({1'b0, fraction}) * in_i;
  assign product_q = $signed({1'b0, fraction}) * in_q;

  always_ff @(posedge split_clk) begin
    split_product_i    <= product_i[25:9];
    split_product_q    <= product_q[25:9];
    split_i            <= in_i;
    split_q            <= in_q;
    split_tap_odd      <= tap[0];
    split_even_used    <= even_used;
    split_odd_used     <= odd_used;
    split_even_address <= {in_link, tap[5:1] + 5'(tap[0])};
    split_odd_address  <= {in_link, tap[5:1]};
  end

  // Valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid    <= 1'b0;
      out_even_valid <= 1'b0;
      out_odd_valid  <= 1'b0;
    end else begin
      split_valid    <= in_valid;
      out_even_valid <= split_valid && split_even_used;
      out_odd_valid  <= split_valid && split_odd_used;
    end
  end

  // Weights and routing
  logic               route_clk;
  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;

  re_clock_gate u_route_gate (
    .clk        (clk),
    .enable     (split_valid),
    .test_enable(scan_en),
    .gated_clk  (route_clk)
  );

  assign upper_i = split_product_i[16:1] + 16'(split_product_i[0]);
  assign upper_q = split_product_q[16:1] + 16'(split_product_q[0]);
  assign lower_i = split_i - upper_i;
  assign lower_q = split_q - upper_q;

  always_ff @(posedge route_clk) begin
    out_even_address <= split_even_address;
    out_odd_address  <= split_odd_address;
    if (split_tap_odd) begin
      out_even_i <= upper_i;
      out_even_q <= upper_q;
      out_odd_i  <= lower_i;
      out_odd_q  <= lower_q;
    end else begin
      out_even_i <= lower_i;
      out_even_q <= lower_q;
      out_odd_i  <= upper_i;
      out_odd_q  <= upper_q;
    end
  end

endmodule
