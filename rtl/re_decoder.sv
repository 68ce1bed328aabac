// Packet decoder
module re_decoder
  import re_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               packet_rst,
  input  logic               scan_en,

  // FIFO read side
  input  logic               fifo_valid,
  input  logic [127:0]       fifo_data,
  input  logic               fifo_last,
  output logic               fifo_read,

  // Sequencer
  input  logic               window,
  input  logic               tick_accept,

  // Endpoint records
  output logic               record_valid,
  output logic [1:0]         record_link,
  output logic [383:0]       record_data,

  // Cluster holding register
  output logic               hold_valid,
  output logic [5:0]         hold_index,
  output logic [255:0]       hold_word,
  input  logic               hold_taken,

  // Table write ports
  output logic               ray0_we,
  output logic [7:0]         ray0_addr,
  output logic [127:0]       ray0_wdata,
  output logic               ray1_we,
  output logic [7:0]         ray1_addr,
  output logic [127:0]       ray1_wdata,
  output logic               pattern_tx_we,
  output logic [7:0]         pattern_tx_addr,
  output logic [127:0]       pattern_tx_wdata,
  output logic               pattern_rx_we,
  output logic [7:0]         pattern_rx_addr,
  output logic [127:0]       pattern_rx_wdata,

  // Control and configuration
  output logic               run,
  output logic [31:0]        inverse_wavelength,
  output logic [31:0]        delay_scale,
  output logic [3:0][31:0]   link_reference,
  output logic               packet_error_event
);

  // Packet position
  logic [8:0]   position;
  logic [3:0]   kind;
  logic [7:0]   index;
  logic         discard;

  logic [8:0]   last_position;
  logic         at_last;
  logic         in_body;
  logic         kind_table;
  logic         kind_staged;
  logic [1:0]   table_select;
  logic         stall;
  logic         read;

  // Header fields
  logic [3:0]   header_type;
  logic [7:0]   header_index;
  logic         header_run;
  logic         header_known;
  logic         header_table;
  logic [1:0]   header_select;

  // Beat outcome
  logic         error;
  logic         accept_header;
  logic         apply_control;
  logic         take_beat;
  logic         discard_next;
  logic [8:0]   position_next;

  // Staging and tables
  logic [383:0] stage;
  logic         stage_shift;
  logic         hold_commit;
  logic         config_commit;
  logic         table_write;
  logic [3:0]   write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  logic [3:0][31:0] staged_reference;
  logic [31:0]  staged_inverse_wavelength;
  logic [31:0]  staged_delay_scale;

  // Incomplete marks
  logic [3:0]   table_incomplete;
  logic [63:0]  cluster_written;
  logic         packet_clean;
  logic         incomplete;

  // Decode the current packet
  always_comb begin
    case (kind)
      PKT_ENDPOINT: last_position = 9'd3;
      PKT_CLUSTER:  last_position = 9'd2;
      PKT_RAY:      last_position = 9'd256;
      PKT_PATTERN:  last_position = 9'd256;
      PKT_REGISTER: last_position = 9'd2;
      default:      last_position = 9'd0;
    endcase
  end

  assign at_last = position == last_position;
  assign in_body = !discard && position != 9'd0;
  assign kind_table = kind == PKT_RAY || kind == PKT_PATTERN;
  assign kind_staged = kind == PKT_ENDPOINT || kind == PKT_CLUSTER || kind == PKT_REGISTER;
  assign table_select = {kind == PKT_PATTERN, index[0]};

  // Stall on the window and the holding register
  // A control header that sets run waits while a cluster word is still in the
  // holding register and a mark is missing, so it is judged with that word's
  // mark.
  assign stall = (in_body && ((kind_table && !window)
                  || (kind == PKT_CLUSTER && at_last && hold_valid)))
                 || (!discard && position == 9'd0 && header_type == PKT_CONTROL && header_run
                     && hold_valid && incomplete);
  assign fifo_read = fifo_valid && !rst && !packet_rst && !stall;
  assign read = fifo_read;

  // Decode a header beat
  assign header_type = fifo_data[3:0];
  assign header_index = fifo_data[15:8];
  assign header_run = fifo_data[16];
  assign header_table = header_type == PKT_RAY || header_type == PKT_PATTERN;
  assign header_known = header_type == PKT_ENDPOINT || header_type == PKT_CLUSTER || header_table
                        || header_type == PKT_REGISTER || header_type == PKT_CONTROL;
  assign header_select = {header_type == PKT_PATTERN, header_index[0]};

  // Combine the marks for the run check
  assign incomplete = |table_incomplete || !(&cluster_written);

  // Classify the beat
  always_comb begin
    error = 1'b0;
    accept_header = 1'b0;
    apply_control = 1'b0;
    take_beat = 1'b0;
    discard_next = discard;
    position_next = position;

    if (discard) begin
      discard_next = !fifo_last;
    end else if (position == 9'd0) begin
      if (!header_known || (header_table && run)) begin
        error = 1'b1;
        discard_next = !fifo_last;
      end else if (header_type == PKT_CONTROL) begin
        if (!fifo_last) begin
          error = 1'b1;
          discard_next = 1'b1;
        end else if (header_run && incomplete) begin
          error = 1'b1;
        end else begin
          apply_control = 1'b1;
        end
      end else if (fifo_last) begin
        error = 1'b1;
      end else begin
        accept_header = 1'b1;
        position_next = 9'd1;
      end
    end else if (fifo_last != at_last) begin
      // Drop the beat on either tlast error. A missing tlast also drops the
      // beats up to the next tlast.
      error = 1'b1;
      discard_next = !fifo_last;
      position_next = 9'd0;
    end else begin
      take_beat = 1'b1;
      position_next = at_last ? 9'd0 : position + 9'd1;
    end
  end

  // Advance the packet state
  always_ff @(posedge clk) begin
    if (packet_rst) begin
      position <= '0;
      kind <= '0;
      discard <= 1'b0;
    end else if (read) begin
      position <= position_next;
      discard <= discard_next;
      if (accept_header) kind <= header_type;
    end
  end

  always_ff @(posedge clk) begin
    if (read && accept_header) index <= header_index;
  end

  // Report errors
  always_ff @(posedge clk) begin
    if (rst) packet_error_event <= 1'b0;
    else packet_error_event <= read && error;
  end

  // Set or clear run
  always_ff @(posedge clk) begin
    if (rst) run <= 1'b0;
    else if (read && apply_control) run <= header_run;
  end

  // Stage record, cluster and register beats
  // Beats shift in from the top, so a record ends up with beat 1 in bits 127:0
  // and the previous beat of a cluster or register packet sits in bits 383:256.
  assign stage_shift = read && take_beat && kind_staged;

  logic stage_clk;

  re_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_shift),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= {fifo_data, stage[383:128]};
    record_link <= index[1:0];
  end

  // Send the endpoint record
  always_ff @(posedge clk) begin
    if (rst) record_valid <= 1'b0;
    else record_valid <= stage_shift && kind == PKT_ENDPOINT && at_last;
  end

  assign record_data = stage;

  // Load the cluster holding register
  assign hold_commit = read && take_beat && kind == PKT_CLUSTER && at_last;

  logic hold_clk;

  re_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_commit),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= {fifo_data, stage[383:256]};
    hold_index <= index[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) hold_valid <= 1'b0;
    else if (hold_commit) hold_valid <= 1'b1;
    else if (hold_taken) hold_valid <= 1'b0;
  end

  // Stage the register packet
  assign config_commit = read && take_beat && kind == PKT_REGISTER && at_last;

  logic staged_clk;

  re_clock_gate u_staged_gate (
    .clk(clk),
    .enable(config_commit || rst),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (rst) begin
      staged_reference <= '0;
      staged_inverse_wavelength <= '0;
      staged_delay_scale <= '0;
    end else begin
      staged_reference <= stage[383:256];
      staged_inverse_wavelength <= fifo_data[31:0];
      staged_delay_scale <= fifo_data[63:32];
    end
  end

  // Activate the registers at the tick
  logic active_clk;

  re_clock_gate u_active_gate (
    .clk(clk),
    .enable(tick_accept || rst),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      link_reference <= '0;
      inverse_wavelength <= '0;
      delay_scale <= '0;
    end else begin
      link_reference <= staged_reference;
      inverse_wavelength <= staged_inverse_wavelength;
      delay_scale <= staged_delay_scale;
    end
  end

  // Register the table write
  // The macro pins are driven from flops. The write lands one cycle after the
  // read, which is safe because table packets run only with run clear, so the
  // window cannot close in between.
  assign table_write = read && take_beat && kind_table;

  always_ff @(posedge clk) begin
    if (rst) write_enable <= '0;
    else write_enable <= table_write ? 4'b0001 << table_select : 4'b0000;
  end

  logic write_clk;

  re_clock_gate u_write_gate (
    .clk(clk),
    .enable(table_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= 8'(position - 9'd1);
    write_data <= fifo_data;
  end

  assign ray0_we = write_enable[0];
  assign ray1_we = write_enable[1];
  assign pattern_tx_we = write_enable[2];
  assign pattern_rx_we = write_enable[3];
  assign ray0_addr = write_address;
  assign ray1_addr = write_address;
  assign pattern_tx_addr = write_address;
  assign pattern_rx_addr = write_address;
  assign ray0_wdata = write_data;
  assign ray1_wdata = write_data;
  assign pattern_tx_wdata = write_data;
  assign pattern_rx_wdata = write_data;

  // Track the incomplete marks
  always_ff @(posedge clk) begin
    if (rst) packet_clean <= 1'b0;
    else if (read && accept_header) packet_clean <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_incomplete <= '1;
    end else if (read && accept_header && header_table) begin
      table_incomplete[header_select] <= 1'b1;
    end else if (table_write && at_last && packet_clean) begin
      table_incomplete[table_select] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) cluster_written <= '0;
    else if (hold_valid && hold_taken) cluster_written[hold_index] <= 1'b1;
  end

endmodule
