// Tap set output stream
module re_axis_out (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [5:0]   start_flags,

  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [63:0]  even_read_data,
  input  logic [63:0]  odd_read_data,
  output logic         clear_enable,
  output logic [6:0]   clear_address,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [4:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  output logic         busy,
  output logic         done
);

  logic         reading;
  logic [5:0]   flags;
  logic         beat_taken;
  logic         output_open;
  logic [127:0] return_data;
  logic         return_last;
  logic [4:0]   return_user;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [4:0]   skid_user;
  logic         skid_load;
  logic         output_load;

  function automatic logic [63:0] tap_pair(input logic [63:0] word);
    return {{8{word[47]}}, word[47:24], {8{word[23]}}, word[23:0]};
  endfunction

  assign beat_taken  = m_axis_tvalid && m_axis_tready;
  assign output_open = !m_axis_tvalid || m_axis_tready;

  // Latch the set flags at the start
  always_ff @(posedge clk)
    if (start)
      flags <= start_flags;

  // Read one word pair a cycle
  // A read is issued only when its beat is sure to find room, counting the
  // beat already on its way back, so the output and skid registers never
  // overflow.
  assign read_enable = reading
                    && (2'(m_axis_tvalid) + 2'(skid_valid) + 2'(clear_enable) < 2'd2 || beat_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      reading      <= 1'b0;
      read_address <= 7'd0;
      clear_enable <= 1'b0;
    end else begin
      done         <= 1'b0;
      clear_enable <= read_enable;
      if (start) begin
        busy         <= 1'b1;
        reading      <= 1'b1;
        read_address <= 7'd0;
      end else if (read_enable) begin
        read_address <= read_address + 7'd1;
        if (read_address == 7'd127)
          reading <= 1'b0;
      end
      if (beat_taken && m_axis_tlast && m_axis_tuser[1:0] == 2'd3) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Clear each word behind its read
  always_ff @(posedge clk)
    clear_address <= read_address;

  // Format the returning beat
  assign return_data = {tap_pair(odd_read_data), tap_pair(even_read_data)};
  assign return_last = clear_address[4:0] == 5'd31;
  assign return_user = {flags[5:4], flags[{1'b0, clear_address[6:5]}], clear_address[6:5]};

  // Steer the beat to the output or skid register
  assign output_load = output_open && (skid_valid || clear_enable);
  assign skid_load   = clear_enable && (!output_open || skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (output_open)
        m_axis_tvalid <= skid_valid || clear_enable;
      if (skid_load)
        skid_valid <= 1'b1;
      else if (output_open)
        skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= return_data;
      skid_last <= return_last;
      skid_user <= return_user;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= skid_valid ? skid_data : return_data;
      m_axis_tlast <= skid_valid ? skid_last : return_last;
      m_axis_tuser <= skid_valid ? skid_user : return_user;
    end
  end

endmodule
