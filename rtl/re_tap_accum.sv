// Tap accumulator
module re_tap_accum (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_even_valid,
  input  logic [6:0]         in_even_address,
  input  logic signed [15:0] in_even_i,
  input  logic signed [15:0] in_even_q,
  input  logic               in_odd_valid,
  input  logic [6:0]         in_odd_address,
  input  logic signed [15:0] in_odd_i,
  input  logic signed [15:0] in_odd_q,

  output logic               even_read_enable,
  output logic [6:0]         even_read_address,
  input  logic [63:0]        even_read_data,
  output logic               even_write_enable,
  output logic [6:0]         even_write_address,
  output logic [63:0]        even_write_data,

  output logic               odd_read_enable,
  output logic [6:0]         odd_read_address,
  input  logic [63:0]        odd_read_data,
  output logic               odd_write_enable,
  output logic [6:0]         odd_write_address,
  output logic [63:0]        odd_write_data
);

  // Bank index 0 is even, 1 is odd
  logic [1:0]              bank_in_valid;
  logic [1:0][6:0]         bank_in_address;
  logic [1:0][15:0]        bank_in_i;
  logic [1:0][15:0]        bank_in_q;
  logic [1:0][63:0]        bank_read_data;
  logic [1:0]              bank_write_enable;
  logic [1:0][6:0]         bank_write_address;
  logic [1:0][63:0]        bank_write_data;

  assign bank_in_valid   = {in_odd_valid, in_even_valid};
  assign bank_in_address = {in_odd_address, in_even_address};
  assign bank_in_i       = {in_odd_i, in_even_i};
  assign bank_in_q       = {in_odd_q, in_even_q};
  assign bank_read_data  = {odd_read_data, even_read_data};

  assign even_read_enable   = in_even_valid;
  assign even_read_address  = in_even_address;
  assign odd_read_enable    = in_odd_valid;
  assign odd_read_address   = in_odd_address;

  assign even_write_enable  = bank_write_enable[0];
  assign even_write_address = bank_write_address[0];
  assign even_write_data    = bank_write_data[0];
  assign odd_write_enable   = bank_write_enable[1];
  assign odd_write_address  = bank_write_address[1];
  assign odd_write_data     = bank_write_data[1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic               add_valid;
    logic [6:0]         add_address;
    logic signed [15:0] add_i;
    logic signed [15:0] add_q;
    logic               forward_last;
    logic               forward_previous;
    logic [23:0]        base_i;
    logic [23:0]        base_q;
    logic [23:0]        sum_i;
    logic [23:0]        sum_q;

    logic               write_valid;
    logic [6:0]         write_address;
    logic [23:0]        write_i;
    logic [23:0]        write_q;

    logic [23:0]        previous_i;
    logic [23:0]        previous_q;

    logic               add_clk;
    logic               write_clk;
    logic               previous_clk;

    // Track valids
    always_ff @(posedge clk) begin
      if (rst) begin
        add_valid   <= 1'b0;
        write_valid <= 1'b0;
      end else begin
        add_valid   <= bank_in_valid[bank];
        write_valid <= add_valid;
      end
    end

    // Register the contribution and the forward selects
    // The address compare is done a cycle ahead, so the add cycle only sees
    // registered selects in front of the operand mux.
    re_clock_gate u_add_gate (
      .clk        (clk),
      .enable     (bank_in_valid[bank]),
      .test_enable(scan_en),
      .gated_clk  (add_clk)
    );

    always_ff @(posedge add_clk) begin
      add_address      <= bank_in_address[bank];
      add_i            <= bank_in_i[bank];
      add_q            <= bank_in_q[bank];
      forward_last     <= add_valid && add_address == bank_in_address[bank];
      forward_previous <= write_valid && write_address == bank_in_address[bank];
    end

    // Pick the newest copy of the word
    // The read of a word written at the same edge returns the old word, so a
    // ray two cycles behind takes the sum that is being written.
    always_comb begin
      if (forward_last) begin
        base_i = write_i;
        base_q = write_q;
      end else if (forward_previous) begin
        base_i = previous_i;
        base_q = previous_q;
      end else begin
        base_i = bank_read_data[bank][23:0];
        base_q = bank_read_data[bank][47:24];
      end
    end

    // Add with 24-bit wrap
    assign sum_i = base_i + {{8{add_i[15]}}, add_i};
    assign sum_q = base_q + {{8{add_q[15]}}, add_q};

    // Register the sum for the write
    re_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (add_valid),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address <= add_address;
      write_i       <= sum_i;
      write_q       <= sum_q;
    end

    // Keep the sum written one cycle earlier
    re_clock_gate u_previous_gate (
      .clk        (clk),
      .enable     (write_valid),
      .test_enable(scan_en),
      .gated_clk  (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous_i <= write_i;
      previous_q <= write_q;
    end

    assign bank_write_enable[bank]  = write_valid;
    assign bank_write_address[bank] = write_address;
    assign bank_write_data[bank]    = {16'd0, write_q, write_i};

  end

endmodule
