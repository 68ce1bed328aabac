// Fabric reset order test
`timescale 1ns / 1fs

module fabric_reset_order_tb;

  // Connect the block
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         tick = 1'b0;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [4:0]   m_axis_tuser;
  wire  [7:0]   scan_out;

  ray_engine dut (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tick(tick),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b1),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Run the clocks
  localparam real CORE_PERIOD = 0.9042;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  TICK_CYCLES = 1152;

  longint core_cycle = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) core_cycle++;

  initial begin
    #0.33;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Count the results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Choose the late synchronizer
  // A delayed synchronizer keeps its first stage for one more edge of its own
  // clock each time its input changes while the mode is armed, as a flop that
  // resolves late would.
  localparam int LATE_NONE = 0;
  localparam int LATE_WRITE_SYNC = 1;
  localparam int LATE_WRITE_SPLIT = 2;
  localparam int LATE_PACKET = 3;
  localparam int LATE_PACKET_SEEN = 4;
  localparam int LATE_MODES = 5;

  int late_mode = LATE_NONE;
  bit late_armed = 1'b0;
  int late_holds [LATE_MODES];

  function automatic string late_name(input int mode);
    case (mode)
      LATE_NONE:        return "no synchronizer late";
      LATE_WRITE_SYNC:  return "u_fifo.u_write_sync late";
      LATE_WRITE_SPLIT: return "u_fifo.u_write_sync bits 3 and 1 late";
      LATE_PACKET:      return "u_resets.u_packet late";
      default:          return "u_resets.u_packet_seen late";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      0:       return "between packets";
      1:       return "inside a register packet";
      default: return "streaming";
    endcase
  endfunction

  // Hold the write pointer synchronizer
  logic [3:0] write_sync_mask;
  logic [3:0] write_sync_held;
  bit         write_sync_skip = 1'b0;

  assign write_sync_mask = late_mode == LATE_WRITE_SYNC ? 4'b1111 : late_mode == LATE_WRITE_SPLIT ? 4'b1010 : 4'b0000;

  always @(posedge core_clk) begin
    if (write_sync_skip) begin
      write_sync_skip = 1'b0;
    end else if (late_armed
                 && ((dut.u_fifo.u_write_sync.async_in ^ dut.u_fifo.u_write_sync.stage1) & write_sync_mask) != 4'd0) begin
      write_sync_held = dut.u_fifo.u_write_sync.stage1;
      force dut.u_fifo.u_write_sync.stage1 = write_sync_held;
      write_sync_skip = 1'b1;
      late_holds[late_mode]++;

      // Let the bits outside the mask through once stage2 has sampled
      #0.01;
      write_sync_held = (dut.u_fifo.u_write_sync.async_in & ~write_sync_mask) | (write_sync_held & write_sync_mask);
      @(negedge core_clk);
      release dut.u_fifo.u_write_sync.stage1;
    end
  end

  // Hold the packet reset synchronizer
  logic packet_held;
  bit   packet_skip = 1'b0;

  always @(posedge core_clk) begin
    if (packet_skip) begin
      packet_skip = 1'b0;
    end else if (late_armed && late_mode == LATE_PACKET
                 && dut.u_resets.u_packet.async_in !== dut.u_resets.u_packet.stage1) begin
      packet_held = dut.u_resets.u_packet.stage1;
      force dut.u_resets.u_packet.stage1 = packet_held;
      packet_skip = 1'b1;
      late_holds[late_mode]++;
      @(negedge core_clk);
      release dut.u_resets.u_packet.stage1;
    end
  end

  // Hold the packet reset's return synchronizer
  logic packet_seen_held;
  bit   packet_seen_skip = 1'b0;

  always @(posedge fabric_clk) begin
    if (packet_seen_skip) begin
      packet_seen_skip = 1'b0;
    end else if (late_armed && late_mode == LATE_PACKET_SEEN
                 && dut.u_resets.u_packet_seen.async_in !== dut.u_resets.u_packet_seen.stage1) begin
      packet_seen_held = dut.u_resets.u_packet_seen.stage1;
      force dut.u_resets.u_packet_seen.stage1 = packet_seen_held;
      packet_seen_skip = 1'b1;
      late_holds[late_mode]++;
      @(negedge fabric_clk);
      release dut.u_resets.u_packet_seen.stage1;
    end
  end

  // Drive the input stream
  // Beats change on the falling edge. A beat still queued when tready has
  // fallen under a fabric reset is dropped, as the fabric would drop the rest
  // of a packet that the reset cut. A pulse shorter than three fabric cycles
  // lowers tready only after the pin has risen, so the cut lasts from the pin
  // falling until tready is back.
  logic [128:0] send_queue [$];
  bit           presenting = 1'b0;
  bit           cutting = 1'b0;
  int           cut_beats = 0;

  always @(negedge fabric_clk) begin
    if (cutting && s_axis_tready !== 1'b1) begin
      cut_beats += send_queue.size() + presenting;
      send_queue.delete();
      presenting = 1'b0;
    end
    if (!presenting && send_queue.size() != 0) begin
      {s_axis_tlast, s_axis_tdata} = send_queue.pop_front();
      presenting = 1'b1;
    end
    s_axis_tvalid = presenting;
  end

  // Record every accepted beat
  logic [128:0] accepted [$];
  int           epoch_beats = 0;

  always @(posedge fabric_clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      accepted.push_back({s_axis_tlast, s_axis_tdata});
      epoch_beats++;
      presenting = 1'b0;
    end
  end

  // Check every beat that the decoder reads
  // The decoder may read beats accepted before the reset until packet_rst
  // reaches it. From then on it may read only beats accepted after the reset,
  // and a read with no accepted beat left is a stale entry. A packet_rst that
  // falls while the synchronized write pointer is still off zero is counted,
  // as only then does the read side depend on its own hold to stay in reset.
  bit           started = 1'b0;
  bit           packet_rst_last = 1'b0;
  int           pointer_at_reset = 0;
  int           dropped_beats = 0;
  int           reads = 0;
  int           stale_reads = 0;
  int           wrong_reads = 0;
  int           early_ends = 0;
  logic [3:0]   early_pointer;
  logic [128:0] expected_beat;

  always @(posedge core_clk) begin
    if (dut.packet_rst === 1'b1 && !packet_rst_last) begin
      pointer_at_reset = epoch_beats % 16;
      dropped_beats += accepted.size();
      accepted.delete();
      epoch_beats = 0;
    end
    if (dut.packet_rst !== 1'b1 && packet_rst_last && dut.u_fifo.write_gray_synced !== 4'd0) begin
      early_ends++;
      early_pointer = dut.u_fifo.write_gray_synced;
    end
    packet_rst_last = dut.packet_rst === 1'b1;

    if (started && dut.u_fifo.fifo_read === 1'b1 && dut.u_fifo.fifo_valid === 1'b1) begin
      reads++;
      if (accepted.size() == 0) begin
        stale_reads++;
        $display("  %0.3f ns: decoder read a FIFO entry with no accepted beat left (tlast %b, data %h)",
                 $realtime, dut.u_fifo.fifo_last, dut.u_fifo.fifo_data);
      end else begin
        expected_beat = accepted.pop_front();
        if ({dut.u_fifo.fifo_last, dut.u_fifo.fifo_data} !== expected_beat) begin
          wrong_reads++;
          $display("  %0.3f ns: decoder read tlast %b data %h, the next accepted beat was tlast %b data %h",
                   $realtime, dut.u_fifo.fifo_last, dut.u_fifo.fifo_data, expected_beat[128],
                   expected_beat[127:0]);
        end
      end
    end
  end

  // Watch for packet errors and core resets
  int packet_errors = 0;
  int core_resets = 0;

  always @(posedge core_clk) begin
    if (started && dut.packet_error_event !== 1'b0) begin
      packet_errors++;
      $display("  %0.3f ns: packet error event", $realtime);
    end
    if (started && dut.core_rst !== 1'b0) core_resets++;
  end

  // Build packet contents
  localparam logic [3:0] PKT_ENDPOINT = 4'd1;
  localparam logic [3:0] PKT_CLUSTER = 4'd2;
  localparam logic [3:0] PKT_RAY = 4'd3;
  localparam logic [3:0] PKT_PATTERN = 4'd4;
  localparam logic [3:0] PKT_REGISTER = 4'd5;
  localparam logic [3:0] PKT_CONTROL = 4'd6;

  localparam logic [127:0] BASE_REFERENCE = {32'd3072, 32'd2048, 32'd1024, 32'd0};
  localparam logic [31:0]  BASE_INVERSE = 32'h0123_456f;
  localparam logic [31:0]  BASE_SCALE = 32'h8000_0000;

  function automatic logic [127:0] header(input logic [3:0] kind, input logic [7:0] index, input bit run);
    return {111'd0, run, index, 4'd0, kind};
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] state;
    state = value * 32'h9e37_79b1 + 32'h7f4a_7c15;
    state ^= state >> 15;
    state *= 32'h85eb_ca6b;
    state ^= state >> 13;
    return state;
  endfunction

  // Give word w of table t (0 u_ray0, 1 u_ray1, 2 u_pat_tx, 3 u_pat_rx)
  function automatic logic [127:0] table_word(input int table_index, input int word, input int variant);
    logic [127:0] value;
    logic [31:0]  seed;
    for (int part = 0; part < 4; part++) begin
      seed = mix(32'(((variant * 4 + table_index) * 256 + word) * 4 + part));
      if (table_index < 2) begin
        if (part % 2 == 0)
          value[32 * part +: 32] = {16'(32'(seed[23:16] % 161) - 80), 16'(32'(seed[7:0] % 161) - 80)};
        else
          value[32 * part +: 32] = {seed[31:16], 16'(32'(seed[7:0] % 161) - 80)};
      end else begin
        value[32 * part +: 32] = {16'(32'(seed[27:16] % 2048) - 1024), 16'h2000 + 16'(seed[11:0])};
      end
    end
    return value;
  endfunction

  function automatic logic [255:0] cluster_word(input int cluster);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    x = 32'(2000 + 40 * cluster);
    y = 32'(1000 + 25 * (cluster % 16));
    z = 32'(200 + 10 * (cluster / 16));
    return {16'h8000, 96'd0, z, 16'd0, y, 16'd0, x, 16'd0};
  endfunction

  function automatic logic [383:0] record_beats(input logic [1:0] link);
    logic [31:0] tx_z;
    tx_z = 32'(100 * link);
    return {128'd0, 96'd0, 32'd4000, 32'd4000, tx_z, 32'd0, 32'd0};
  endfunction

  // Queue packets
  logic [127:0] table_expected [0:1023];

  task automatic send(input logic last, input logic [127:0] data);
    send_queue.push_back({last, data});
  endtask

  task automatic send_table(input int table_index, input int variant, input int words);
    send(1'b0, header(table_index < 2 ? PKT_RAY : PKT_PATTERN, 8'(table_index % 2), 1'b0));
    for (int word = 0; word < words; word++)
      send(word == 255, table_word(table_index, word, variant));
  endtask

  task automatic send_cluster(input int cluster);
    logic [255:0] word;
    word = cluster_word(cluster);
    send(1'b0, header(PKT_CLUSTER, 8'(cluster), 1'b0));
    send(1'b0, word[127:0]);
    send(1'b1, word[255:128]);
  endtask

  task automatic send_register(input logic [127:0] reference, input logic [31:0] inverse, input logic [31:0] scale,
                               input int beats);
    send(1'b0, header(PKT_REGISTER, 8'd0, 1'b0));
    if (beats > 1) send(1'b0, reference);
    if (beats > 2) send(1'b1, {64'd0, scale, inverse});
  endtask

  task automatic send_record(input logic [1:0] link, input int beats);
    logic [383:0] record;
    record = record_beats(link);
    send(1'b0, header(PKT_ENDPOINT, 8'(link), 1'b0));
    for (int beat = 1; beat < beats; beat++) send(beat == 3, record[128 * (beat - 1) +: 128]);
  endtask

  // Wait until every queued beat has been read
  task automatic wait_idle(input string where);
    int cycles;
    cycles = 0;
    while ((send_queue.size() != 0 || presenting || accepted.size() != 0) && cycles < 5000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 5000) check(1'b0, $sformatf("%s: input stream still busy after 5000 core cycles", where));
    repeat (24) @(posedge core_clk);
  endtask

  // Check endpoint records
  int records_seen = 0;
  int wrong_records = 0;

  always @(posedge core_clk) begin
    if (started && dut.record_valid === 1'b1) begin
      records_seen++;
      if (dut.record_data !== record_beats(dut.record_link)) begin
        wrong_records++;
        $display("  %0.3f ns: endpoint record for link %0d carries %h", $realtime, dut.record_link,
                 dut.record_data);
      end
    end
  end

  // Compare every output set with the first
  // Velocities are zero and every packet in the running stage repeats the
  // first configuration, so each update gives the same taps. Only the
  // hold-over flag may change.
  logic [130:0] reference_set [0:127];
  logic [130:0] output_beat;
  int           set_beat = 0;
  int           sets = 0;
  int           set_mismatches = 0;
  int           flagged_beats = 0;
  int           mismatched_sets = 0;
  int           nonzero_beats = 0;

  always @(posedge core_clk) begin
    if (started && m_axis_tvalid !== 1'b0) begin
      output_beat = {m_axis_tuser[1:0], m_axis_tlast, m_axis_tdata};
      if (sets == 0) begin
        reference_set[set_beat] = output_beat;
        if (m_axis_tdata != '0) nonzero_beats++;
        if (m_axis_tuser[1:0] !== 2'(set_beat / 32) || m_axis_tlast !== (set_beat % 32 == 31)) set_mismatches++;
      end else if (output_beat !== reference_set[set_beat]) begin
        set_mismatches++;
      end
      if (m_axis_tuser[4:3] !== 2'b00) flagged_beats++;
      set_beat++;
      if (set_beat == 128) begin
        $display("  set %0d at %0.3f ns: %0d beats differ from the first set, %0d flagged", sets, $realtime,
                 set_mismatches, flagged_beats);
        if (set_mismatches != 0) mismatched_sets++;
        set_beat = 0;
        set_mismatches = 0;
        sets++;
      end
    end
  end

  // Pulse fabric_rst_n alone
  // The pin moves offset ns after a rising fabric edge and stays low for width
  // fabric cycles. The edges are counted from the pin change, and tready is
  // sampled just after each edge. Pulses shorter than the minimum of 8 cycles
  // have no tready figures to meet, so their edges are only recorded, and they
  // must bring tready back within 40 cycles.
  localparam int MIN_WIDTH = 8;
  localparam int SHORT_RISE_LIMIT = 40;

  real offsets [0:5] = '{0.21, 0.64, 1.07, 1.52, 1.93, 2.31};
  int  fall_min = 99;
  int  fall_max = 0;
  int  rise_min = 99;
  int  rise_max = 0;
  int  pulses = 0;
  int  short_fall_min [1:MIN_WIDTH - 1];
  int  short_fall_max [1:MIN_WIDTH - 1];
  int  short_rise_min [1:MIN_WIDTH - 1];
  int  short_rise_max [1:MIN_WIDTH - 1];
  int  short_pulses = 0;
  int  short_early_ends = 0;
  int  early_ends_by_mode [LATE_MODES];

  task automatic pulse(input string where, input int mode, input real offset, input int width = MIN_WIDTH);
    int  fall_edge;
    int  rise_edge;
    int  holds_before;
    int  early_before;
    bit  ready_before;
    bit  ready_again;
    bit  early_end;
    string early_note;

    holds_before = late_holds[mode];
    early_before = early_ends;
    late_mode = mode;
    @(posedge fabric_clk);
    #(offset);
    ready_before = s_axis_tready === 1'b1;
    late_armed = 1'b1;
    cutting = 1'b1;
    fabric_rst_n = 1'b0;

    fall_edge = 99;
    ready_again = 1'b0;
    for (int edge_count = 1; edge_count <= width; edge_count++) begin
      @(posedge fabric_clk);
      #0.1;
      if (fall_edge == 99 && s_axis_tready !== 1'b1) fall_edge = edge_count;
      else if (fall_edge != 99 && s_axis_tready !== 1'b0) ready_again = 1'b1;
    end
    #(offset - 0.1);
    fabric_rst_n = 1'b1;

    // Wait for tready to fall after a short pulse
    rise_edge = 0;
    while (fall_edge == 99 && rise_edge < SHORT_RISE_LIMIT) begin
      @(posedge fabric_clk);
      #0.1;
      rise_edge++;
      if (s_axis_tready !== 1'b1) fall_edge = width + rise_edge;
    end

    do begin
      @(posedge fabric_clk);
      #0.1;
      rise_edge++;
    end while (s_axis_tready !== 1'b1 && rise_edge <= SHORT_RISE_LIMIT);
    late_armed = 1'b0;
    cutting = 1'b0;
    late_mode = LATE_NONE;
    early_end = early_ends != early_before;
    early_note = "";
    if (early_end) early_note = $sformatf(", packet_rst fell with the synchronized write pointer at %b", early_pointer);

    $display("  %0d-cycle pulse %0.2f ns after a fabric edge, tready fell at edge %0d, rose at edge %0d, %0d late holds%s",
             width, offset, fall_edge, rise_edge, late_holds[mode] - holds_before, early_note);
    check(ready_before, $sformatf("%s: s_axis_tready was low before the pulse", where));
    check(!ready_again, $sformatf("%s: s_axis_tready rose again while fabric_rst_n was low", where));
    if (width >= MIN_WIDTH) begin
      pulses++;
      check(fall_edge <= 3, $sformatf("%s: s_axis_tready fell at fabric edge %0d after the pin fell, later than 3",
                                      where, fall_edge));
      check(rise_edge >= 2 && rise_edge <= 12,
            $sformatf("%s: s_axis_tready rose at fabric edge %0d after the pin rose, outside 2 to 12", where,
                      rise_edge));
      if (fall_edge < fall_min) fall_min = fall_edge;
      if (fall_edge > fall_max) fall_max = fall_edge;
      if (rise_edge < rise_min) rise_min = rise_edge;
      if (rise_edge > rise_max) rise_max = rise_edge;
    end else begin
      short_pulses++;
      check(fall_edge != 99, $sformatf("%s: s_axis_tready did not fall within %0d fabric edges after a %0d-cycle pulse",
                                       where, SHORT_RISE_LIMIT, width));
      if (fall_edge != 99)
        check(rise_edge <= SHORT_RISE_LIMIT && s_axis_tready === 1'b1,
              $sformatf("%s: s_axis_tready still low %0d fabric edges after the pin rose", where, rise_edge));
      if (early_end) begin
        short_early_ends++;
        early_ends_by_mode[mode]++;
      end
      if (fall_edge < short_fall_min[width]) short_fall_min[width] = fall_edge;
      if (fall_edge > short_fall_max[width]) short_fall_max[width] = fall_edge;
      if (rise_edge < short_rise_min[width]) short_rise_min[width] = rise_edge;
      if (rise_edge > short_rise_max[width]) short_rise_max[width] = rise_edge;
    end

    // Check that both sides of the FIFO are empty when tready rises
    check(dut.u_fifo.write_gray === 4'd0 && dut.u_fifo.write_gray_synced === 4'd0 && dut.u_fifo.read_gray === 4'd0,
          $sformatf("%s: FIFO pointers %b, %b (synchronized) and %b when tready rose", where, dut.u_fifo.write_gray,
                    dut.u_fifo.write_gray_synced, dut.u_fifo.read_gray));
  endtask

  // Compare the counters of one round
  int stale_before;
  int wrong_before;
  int errors_before;
  int wrong_records_before;

  task automatic round_start();
    stale_before = stale_reads;
    wrong_before = wrong_reads;
    errors_before = packet_errors;
    wrong_records_before = wrong_records;
  endtask

  task automatic round_reads(input string where);
    check(stale_reads == stale_before,
          $sformatf("%s: %0d reads of the FIFO with no accepted beat left", where, stale_reads - stale_before));
    check(wrong_reads == wrong_before,
          $sformatf("%s: %0d reads of the FIFO out of order", where, wrong_reads - wrong_before));
    check(packet_errors == errors_before,
          $sformatf("%s: %0d packet errors", where, packet_errors - errors_before));
    check(wrong_records == wrong_records_before,
          $sformatf("%s: %0d endpoint records with wrong contents", where, wrong_records - wrong_records_before));
  endtask

  // Read a table word from its macro
  function automatic logic [127:0] macro_word(input int table_index, input int word);
    case (table_index)
      0:       return dut.u_ray0.u_macro.memory[word];
      1:       return dut.u_ray1.u_macro.memory[word];
      2:       return dut.u_pat_tx.u_macro.memory[word];
      default: return dut.u_pat_rx.u_macro.memory[word];
    endcase
  endfunction

  function automatic int table_differences(input int table_index);
    int count;
    count = 0;
    for (int word = 0; word < 256; word++)
      if (macro_word(table_index, word) !== table_expected[256 * table_index + word]) count++;
    return count;
  endfunction

  function automatic int first_difference(input int table_index);
    for (int word = 0; word < 256; word++)
      if (macro_word(table_index, word) !== table_expected[256 * table_index + word]) return word;
    return -1;
  endfunction

  function automatic void check_tables(input string where);
    int count;
    int word;
    for (int table_index = 0; table_index < 4; table_index++) begin
      count = table_differences(table_index);
      word = first_difference(table_index);
      check(count == 0, $sformatf("%s: table %0d has %0d words that differ, first word %0d holds %h, expected %h",
                                  where, table_index, count, word, macro_word(table_index, word < 0 ? 0 : word),
                                  table_expected[256 * table_index + (word < 0 ? 0 : word)]));
    end
  endfunction

  function automatic void check_configuration(input string where, input logic [3:0] marks, input bit run,
                                              input logic [127:0] reference, input logic [31:0] inverse,
                                              input logic [31:0] scale);
    check(dut.u_decoder.table_incomplete === marks && &dut.u_decoder.cluster_written === 1'b1,
          $sformatf("%s: table marks %b, expected %b, clusters written %b", where, dut.u_decoder.table_incomplete,
                    marks, &dut.u_decoder.cluster_written));
    check(dut.run === run, $sformatf("%s: run is %b, expected %b", where, dut.run, run));
    check(dut.u_decoder.staged_reference === reference && dut.u_decoder.staged_inverse_wavelength === inverse
          && dut.u_decoder.staged_delay_scale === scale,
          $sformatf("%s: staged registers %h %h %h, expected %h %h %h", where, dut.u_decoder.staged_reference,
                    dut.u_decoder.staged_inverse_wavelength, dut.u_decoder.staged_delay_scale, reference,
                    inverse, scale));
  endfunction

  // Keep the FIFO pointers off zero before a pulse
  task automatic pad_pointer(input int more_beats);
    if ((epoch_beats + send_queue.size() + presenting + more_beats) % 16 == 0)
      send_register(BASE_REFERENCE, BASE_INVERSE, BASE_SCALE, 3);
  endtask

  // Stop a run that hangs
  initial begin
    #150000;
    check(1'b0, $sformatf("watchdog: no result after %0.0f ns", $realtime));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  localparam int TABLE_ROUNDS = LATE_MODES;
  localparam int RUN_ROUNDS = 30;
  localparam int SHORT_ROUNDS = 4 * LATE_MODES * 6;
  localparam int MIN_EARLY_ENDS = 16;

  int          packet_late_reach = 0;
  logic [3:0]  marks;
  longint      tick_cycle;
  int          ticks = 0;
  string       where;

  // Load traffic of one kind and pulse
  task automatic load_and_pulse(input string where, input int mode, input int kind, input int round,
                                input real offset, input int width);
    int stream_edges;
    int cut_before;

    cut_before = cut_beats;
    if (kind == 0) begin
      send_register(BASE_REFERENCE, BASE_INVERSE, BASE_SCALE, 3);
      send_record(2'(round % 4), 4);
      pad_pointer(0);
      wait_idle(where);
      pulse(where, mode, offset, width);
    end else if (kind == 1) begin
      send_record(2'(round % 4), 4);
      pad_pointer(2);
      send_register(BASE_REFERENCE, BASE_INVERSE, BASE_SCALE, 2);
      wait_idle(where);
      pulse(where, mode, offset, width);
    end else begin
      for (int repeat_count = 0; repeat_count < 5; repeat_count++) begin
        send_register(BASE_REFERENCE, BASE_INVERSE, BASE_SCALE, 3);
        send_record(2'((round + repeat_count) % 4), 4);
      end
      stream_edges = 3 + round % 7;
      repeat (stream_edges) @(posedge fabric_clk);
      pulse(where, mode, offset, width);
    end
    $display("  FIFO pointer %0d at the reset, %0d beats cut at the source", pointer_at_reset,
             cut_beats - cut_before);
    if (mode == LATE_PACKET && pointer_at_reset != 0) packet_late_reach++;
    wait_idle(where);
  endtask

  // Send traffic after the reset
  task automatic send_after_reset(input string where, input int round, input bit run);
    int           records_after;
    logic [127:0] reference;
    logic [31:0]  inverse;
    logic [31:0]  scale;

    reference = {32'(round), 32'(4096 + round), 32'(8192 + round), 32'(12288 + round)};
    inverse = mix(32'(round));
    scale = mix(32'(round + 1000));
    records_after = records_seen;
    send_record(2'(round % 4), 4);
    send_register(reference, inverse, scale, 3);
    wait_idle(where);
    check(records_seen == records_after + 1,
          $sformatf("%s: %0d endpoint records decoded after the reset, expected 1", where,
                    records_seen - records_after));
    check_configuration({where, ", new registers"}, 4'b0000, run, reference, inverse, scale);
    send_register(BASE_REFERENCE, BASE_INVERSE, BASE_SCALE, 3);
    wait_idle(where);
    check_configuration({where, ", first registers again"}, 4'b0000, run, BASE_REFERENCE, BASE_INVERSE,
                        BASE_SCALE);
    round_reads(where);
  endtask

  initial begin
    // Bring the block up with both resets
    for (int mode = 0; mode < LATE_MODES; mode++) late_holds[mode] = 0;
    for (int width = 1; width < MIN_WIDTH; width++) begin
      short_fall_min[width] = 99;
      short_fall_max[width] = 0;
      short_rise_min[width] = 99;
      short_rise_max[width] = 0;
    end
    repeat (40) @(posedge core_clk);
    @(negedge fabric_clk) fabric_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    check(s_axis_tready === 1'b1, "s_axis_tready low 200 core cycles after both resets");
    started = 1'b1;
    $display("both resets released at %0.3f ns", $realtime);

    // Load the tables and the configuration
    for (int table_index = 0; table_index < 4; table_index++) begin
      send_table(table_index, 0, 256);
      for (int word = 0; word < 256; word++)
        table_expected[256 * table_index + word] = table_word(table_index, word, 0);
    end
    for (int cluster = 0; cluster < 64; cluster++) send_cluster(cluster);
    send_register(BASE_REFERENCE, BASE_INVERSE, BASE_SCALE, 3);
    for (int link = 0; link < 4; link++) send_record(2'(link), 4);
    wait_idle("setup");
    marks = 4'b0000;
    check_tables("setup");
    check_configuration("setup", marks, 1'b0, BASE_REFERENCE, BASE_INVERSE, BASE_SCALE);
    check(packet_errors == 0 && records_seen == 4 && wrong_records == 0,
          $sformatf("setup: %0d packet errors, %0d endpoint records", packet_errors, records_seen));
    $display("tables and configuration loaded at %0.3f ns, %0d beats read", $realtime, reads);

    // Cut a table packet in a pause of the stream
    for (int round = 0; round < TABLE_ROUNDS; round++) begin
      int table_index;
      int words;

      table_index = round % 2 == 0 ? 1 : 3;
      where = $sformatf("table round %0d (%s, table %0d)", round, late_name(round), table_index);
      words = 19 + 43 * round;
      if ((epoch_beats + 1 + words) % 16 == 0) words++;
      $display("%s: %0d words, then a pulse", where, words);
      round_start();

      send_table(table_index, round + 1, words);
      wait_idle(where);
      for (int word = 0; word < words; word++)
        table_expected[256 * table_index + word] = table_word(table_index, word, round + 1);
      pulse(where, round, offsets[round % 6]);
      wait_idle(where);
      if (round == LATE_PACKET && pointer_at_reset != 0) packet_late_reach++;
      $display("  FIFO pointer %0d at the reset", pointer_at_reset);

      marks[table_index] = 1'b1;
      check_tables(where);
      check_configuration(where, marks, 1'b0, BASE_REFERENCE, BASE_INVERSE, BASE_SCALE);

      // Reload the table after the reset
      send_table(table_index, 0, 256);
      wait_idle(where);
      for (int word = 0; word < 256; word++)
        table_expected[256 * table_index + word] = table_word(table_index, word, 0);
      marks[table_index] = 1'b0;
      check_tables({where, ", reloaded"});
      check_configuration({where, ", reloaded"}, marks, 1'b0, BASE_REFERENCE, BASE_INVERSE, BASE_SCALE);
      round_reads(where);
    end

    // Pulse fabric_rst_n for one to four fabric cycles
    // Each width meets each late synchronizer at every offset. After a pulse
    // this short the request ends at the same fabric edge that resets the write
    // pointer, so with u_fifo.u_write_sync late packet_rst falls before the
    // read side has seen the pointer at zero.
    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      int width;
      int mode;
      int kind;

      width = 1 + round % 4;
      mode = (round / 4) % LATE_MODES;
      kind = round % 3;
      where = $sformatf("short round %0d (%0d-cycle pulse, %s, %s)", round, width, late_name(mode), kind_name(kind));
      $display("%s", where);
      round_start();
      load_and_pulse(where, mode, kind, round, offsets[(round / 20) % 6], width);
      check_configuration(where, 4'b0000, 1'b0, BASE_REFERENCE, BASE_INVERSE, BASE_SCALE);
      send_after_reset(where, 100 + round, 1'b0);
      check_tables(where);
    end
    $display("%0d short pulses done at %0.3f ns, %0d ended packet_rst with the synchronized write pointer off zero",
             short_pulses, $realtime, short_early_ends);

    // Set run
    send(1'b1, header(PKT_CONTROL, 8'd0, 1'b1));
    wait_idle("run");
    check(dut.run === 1'b1, "run: the control packet did not set run");
    $display("run set at %0.3f ns", $realtime);

    // Pulse during updates
    for (int round = 0; round < RUN_ROUNDS; round++) begin
      int mode;
      int kind;

      mode = round % LATE_MODES;
      kind = (round / LATE_MODES) % 3;
      where = $sformatf("run round %0d (%s, %s)", round, late_name(mode), kind_name(kind));
      $display("%s", where);

      // Start an update
      @(negedge core_clk);
      tick = 1'b1;
      @(negedge core_clk);
      tick = 1'b0;
      tick_cycle = core_cycle;
      ticks++;
      repeat ((round * 149) % 560) @(posedge core_clk);
      round_start();

      // Load traffic and pulse
      load_and_pulse(where, mode, kind, round, offsets[round % 6], MIN_WIDTH);
      check_configuration(where, 4'b0000, 1'b1, BASE_REFERENCE, BASE_INVERSE, BASE_SCALE);

      // Send new traffic after the reset
      send_after_reset(where, round, 1'b1);
      check(core_cycle - tick_cycle < TICK_CYCLES - 8,
            $sformatf("%s: the round took %0d core cycles, beyond the tick period", where, core_cycle - tick_cycle));
      while (core_cycle - tick_cycle < TICK_CYCLES - 2) @(posedge core_clk);
    end

    // Let the last set drain
    repeat (1400) @(posedge core_clk);

    // Check the whole run
    $display("end of stimulus at %0.3f ns", $realtime);
    check(sets == ticks, $sformatf("%0d output sets for %0d ticks", sets, ticks));
    check(mismatched_sets == 0, $sformatf("%0d output sets differ from the first", mismatched_sets));
    check(flagged_beats == 0, $sformatf("%0d output beats carry the overrun or packet error flag", flagged_beats));
    check(nonzero_beats > 0, "the first output set holds no tap");
    check(core_resets == 0, "the core side was reset by a fabric reset");
    check_tables("end");
    for (int mode = 1; mode < LATE_MODES; mode++)
      check(late_holds[mode] > 0, $sformatf("%s: no edge was held", late_name(mode)));
    check(packet_late_reach >= 4,
          $sformatf("only %0d pulses with u_resets.u_packet late found the FIFO pointer off zero", packet_late_reach));

    check(short_early_ends >= MIN_EARLY_ENDS,
          $sformatf("only %0d short pulses let packet_rst fall with the synchronized write pointer off zero, not %0d",
                    short_early_ends, MIN_EARLY_ENDS));

    $display("%0d pulses of %0d cycles, tready fell at edge %0d to %0d after the pin fell, rose at edge %0d to %0d",
             pulses, MIN_WIDTH, fall_min, fall_max, rise_min, rise_max);
    for (int width = 1; width <= 4; width++)
      $display("%0d-cycle pulses, tready fell at edge %0d to %0d after the pin fell, rose at edge %0d to %0d",
               width, short_fall_min[width], short_fall_max[width], short_rise_min[width], short_rise_max[width]);
    $display("short pulses that ended packet_rst with the synchronized write pointer off zero:");
    for (int mode = 0; mode < LATE_MODES; mode++)
      $display("  %0d with %s", early_ends_by_mode[mode], late_name(mode));
    $display("%0d beats read, %0d dropped in the FIFO by resets, %0d cut at the source",
             reads, dropped_beats, cut_beats);
    $display("%0d output sets, %0d beats of the first with taps", sets, nonzero_beats);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
