// Ray engine testbench
`timescale 1ns / 1fs

module ray_engine_tb;

  typedef struct {
    logic         last;
    logic [127:0] data;
  } input_beat_t;

  typedef struct {
    logic [4:0]   user;
    logic         last;
    logic [127:0] data;
    int           line;
  } output_beat_t;

  // Pins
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
  logic         m_axis_tready = 1'b1;

  wire  [7:0]   scan_out;

  ray_engine dut (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tick          (tick),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run settings
  real    core_period = 0.9042;
  real    fabric_period = 2.5;
  longint watchdog = 200000;
  string  test_name;

  // Bench state
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  bit     started = 1'b0;
  bit     finished = 1'b0;
  int     case_line = 0;

  input_beat_t  input_queue[$];
  output_beat_t expected_queue[$];

  // Reporting

  task automatic note(string text);
    if (!finished) $display("%s", text);
  endtask

  task automatic fail(string reason);
    if (!finished) begin
      $display("BENCH FAIL %s", reason);
      finished = 1'b1;
      $finish;
    end
  endtask

  function automatic string beat_text(logic [4:0] user, logic last, logic [127:0] data);
    return $sformatf("user %02h last %0d data %032h", user, last, data);
  endfunction

  function automatic string now_text();
    return $sformatf("%.3f ns, core cycle %0d", $realtime, core_cycle);
  endfunction

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  endtask

  // Start the fabric clock at a fraction of the core period so that the two
  // clocks never share an edge at the default period.
  task automatic run_fabric_clock();
    #(0.37 * core_period);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2.0) fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  endtask

  // Input stream driver
  //
  // Transfers are counted at the rising edge and the next beat is presented
  // on the falling edge, so the design never sees an input change at its
  // own clock edge.
  bit presenting = 1'b0;
  int flush_requests = 0;
  int flushes_done = 0;

  always @(fabric_clk) begin
    if (fabric_clk) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        presenting = 1'b0;
    end else begin
      if (flushes_done != flush_requests) begin
        input_queue.delete();
        presenting = 1'b0;
        flushes_done = flush_requests;
      end
      if (!presenting && input_queue.size() != 0) begin
        s_axis_tdata = input_queue[0].data;
        s_axis_tlast = input_queue[0].last;
        void'(input_queue.pop_front());
        presenting = 1'b1;
      end
      s_axis_tvalid = presenting;
    end
  end

  // Output ready pattern
  //
  // The next value is drawn at the rising edge and driven at the falling
  // edge. A change made by the case thread therefore always applies from the
  // same cycle.
  int          ready_percent = 100;
  int unsigned ready_seed = 1;
  int          ready_settings = 0;
  int          ready_settings_seen = 0;
  int unsigned ready_state = 1;
  logic        ready_next = 1'b1;

  always @(core_clk) begin
    if (core_clk) begin
      if (ready_settings_seen != ready_settings) begin
        ready_state = (ready_seed == 0) ? 32'h2545_f491 : ready_seed;
        ready_settings_seen = ready_settings;
      end
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      ready_next = (ready_state % 100) < ready_percent;
    end else begin
      m_axis_tready = ready_next;
    end
  end

  // Output monitor and core-side checks
  int           core_low_edges = 0;
  bit           stalled = 1'b0;
  bit           reset_at_last_edge = 1'b0;
  logic [127:0] stalled_data;
  logic         stalled_last;
  logic [4:0]   stalled_user;
  longint       tick_cycle = -1;
  longint       first_beat_tick = -1;
  longint       first_beat_cycle = -1;
  longint       sets_received = 0;
  int           set_beat = 0;
  logic [2:0]   ready_history = '0;
  output_beat_t oldest;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog)
      fail($sformatf("watchdog expired after %0d core cycles (case line %0d)", watchdog, case_line));

    // Check the reset bound on m_axis_tvalid
    if (!core_rst_n) begin
      core_low_edges++;
      set_beat = 0;
      if (core_low_edges >= 4 && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid not low %0d core cycles after core_rst_n fell (%s)",
                       core_low_edges - 1, now_text()));
    end else begin
      core_low_edges = 0;
    end

    if (started) begin
      // Check for unknown values
      if ($isunknown(m_axis_tvalid))
        fail($sformatf("m_axis_tvalid unknown (%s)", now_text()));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser}))
        fail($sformatf("m_axis payload unknown while tvalid (%s)", now_text()));

      // Check stability under back-pressure
      if (stalled && !reset_at_last_edge && core_rst_n) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid dropped without a transfer (%s)", now_text()));
        else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last
                 || m_axis_tuser !== stalled_user)
          fail($sformatf("m_axis payload changed while stalled (%s): was %s, now %s", now_text(),
                         beat_text(stalled_user, stalled_last, stalled_data),
                         beat_text(m_axis_tuser, m_axis_tlast, m_axis_tdata)));
      end

      // Check the drain rate inside a set
      if (m_axis_tvalid === 1'b0 && set_beat != 0 && core_rst_n && !reset_at_last_edge
          && ready_history == 3'b111)
        fail($sformatf("gap before beat %0d of a set with m_axis_tready high (%s)", set_beat, now_text()));

      // Compare transfers with the expectations
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (set_beat == 0) begin
          if (tick_cycle >= 0)
            note($sformatf("set %0d first beat at core cycle %0d, %0d cycles after the last tick",
                           sets_received, core_cycle, core_cycle - tick_cycle));
          else
            note($sformatf("set %0d first beat at core cycle %0d", sets_received, core_cycle));
          sets_received++;
        end

        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected beat %0d of set %0d (%s): %s", set_beat, sets_received - 1,
                         now_text(), beat_text(m_axis_tuser, m_axis_tlast, m_axis_tdata)));
        end else begin
          oldest = expected_queue.pop_front();
          if (m_axis_tuser !== oldest.user || m_axis_tlast !== oldest.last
              || m_axis_tdata !== oldest.data)
            fail($sformatf("beat %0d of set %0d (%s) does not match case line %0d: got %s, expected %s",
                           set_beat, sets_received - 1, now_text(), oldest.line,
                           beat_text(m_axis_tuser, m_axis_tlast, m_axis_tdata),
                           beat_text(oldest.user, oldest.last, oldest.data)));
        end

        // Time the first set that starts after the tick, not the tail of the previous one
        if (set_beat == 0 && tick_cycle >= 0 && core_cycle > tick_cycle && first_beat_tick != tick_cycle) begin
          first_beat_tick = tick_cycle;
          first_beat_cycle = core_cycle;
        end
        set_beat = (set_beat + 1) % 128;
      end
    end

    ready_history = {ready_history[1:0], m_axis_tready === 1'b1};
    stalled = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;
    stalled_user = m_axis_tuser;
    reset_at_last_edge = !core_rst_n;
  end

  // Fabric-side checks
  //
  // A sample at a rising edge shows the value set by the edge before it, so
  // "low within 3 cycles" is checked from the fourth edge after the pin fell
  // and a rise at edge k after the pin rose is first seen at edge k + 1.
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;
  int core_low_fabric_edges = 0;
  bit rise_window = 1'b0;

  always @(posedge fabric_clk) begin
    fabric_cycle++;

    if (started && $isunknown(s_axis_tready))
      fail($sformatf("s_axis_tready unknown (%.3f ns, fabric cycle %0d)", $realtime, fabric_cycle));

    // Check the fabric reset bounds
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      rise_window = 1'b0;
      if (fabric_low_edges >= 4 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready not low %0d fabric cycles after fabric_rst_n fell (%.3f ns)",
                       fabric_low_edges - 1, $realtime));
    end else begin
      // Time the rise only after a full-length pulse with the core out of reset
      if (fabric_low_edges > 0) begin
        rise_window = fabric_low_edges >= 8 && core_rst_n;
        fabric_low_edges = 0;
      end
      fabric_high_edges++;
      if (!core_rst_n)
        rise_window = 1'b0;
      if (rise_window) begin
        if (s_axis_tready === 1'b1) begin
          if (fabric_high_edges <= 2)
            fail($sformatf("s_axis_tready rose at fabric edge %0d after fabric_rst_n rose, before edge 2 (%.3f ns)",
                           fabric_high_edges - 1, $realtime));
          rise_window = 1'b0;
        end else if (fabric_high_edges >= 13) begin
          fail($sformatf("s_axis_tready still low 12 fabric cycles after fabric_rst_n rose (%.3f ns)",
                         $realtime));
        end
      end
    end

    // Check the core reset bound on s_axis_tready
    if (!core_rst_n) begin
      core_low_fabric_edges++;
      if (core_low_fabric_edges >= 7 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready not low %0d fabric cycles after core_rst_n fell (%.3f ns)",
                       core_low_fabric_edges - 1, $realtime));
    end else begin
      core_low_fabric_edges = 0;
    end
  end

  // Case file parsing

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic void split_words(string text, ref string words[$]);
    int start = -1;
    int stop = text.len();
    words.delete();
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "#") begin
        stop = i;
        break;
      end
    for (int i = 0; i <= stop; i++) begin
      if (i == stop || is_space(text[i])) begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit is_decimal(string word);
    if (word.len() == 0) return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (word[i] < "0" || word[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_hex(string word, int digits);
    if (word.len() != digits) return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (!((word[i] >= "0" && word[i] <= "9") || (word[i] >= "a" && word[i] <= "f")
            || (word[i] >= "A" && word[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic bad_line(string words[$]);
    string text = words[0];
    for (int i = 1; i < words.size(); i++) text = {text, " ", words[i]};
    fail($sformatf("case line %0d: cannot parse \"%s\"", case_line, text));
  endtask

  // Case commands

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic do_sync(int cycles);
    while (presenting || input_queue.size() != 0) @(negedge core_clk);
    wait_core_cycles(cycles);
  endtask

  task automatic do_tick();
    tick = 1'b1;
    tick_cycle = core_cycle + 1;
    @(negedge core_clk);
    tick = 1'b0;
  endtask

  task automatic do_drain(int limit);
    int waited = 0;
    while (expected_queue.size() != 0) begin
      if (waited >= limit)
        fail($sformatf("drain at case line %0d: %0d expected beats missing after %0d core cycles",
                       case_line, expected_queue.size(), limit));
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic do_flush();
    flush_requests++;
    wait (flushes_done == flush_requests);
    @(negedge core_clk);
  endtask

  // Apply a reset at a set offset from a fabric rising edge. Whole fabric
  // periods of the offset are counted as edges and the rest is a delay, so an
  // offset that is a multiple of 2500 ps becomes #0 and the fabric edge still
  // samples the old pin value. The fabric pin is released the same way.
  task automatic do_reset(bit core, bit fabric, int core_cycles, int fabric_cycles, int offset_ps);
    int  fabric_ps = $rtoi(fabric_period * 1000.0 + 0.5);
    real rest = (offset_ps % fabric_ps) / 1000.0;

    @(posedge fabric_clk);
    repeat (offset_ps / fabric_ps) @(posedge fabric_clk);
    #(rest);
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    if (core && fabric)
      note($sformatf("both resets at %s: core %0d cycles, fabric %0d cycles", now_text(),
                     core_cycles, fabric_cycles));
    else if (core)
      note($sformatf("core reset at %s for %0d cycles", now_text(), core_cycles));
    else
      note($sformatf("fabric reset at %s for %0d cycles", now_text(), fabric_cycles));

    fork
      if (core) begin
        #(core_cycles * core_period);
        core_rst_n = 1'b1;
      end
      if (fabric) begin
        repeat (fabric_cycles) @(posedge fabric_clk);
        #(rest);
        fabric_rst_n = 1'b1;
      end
    join
    @(negedge core_clk);
  endtask

  task automatic do_figure(string name);
    if (tick_cycle < 0)
      fail($sformatf("figure %s at case line %0d: no tick yet", name, case_line));
    else if (first_beat_tick != tick_cycle)
      fail($sformatf("figure %s at case line %0d: no output beat since the last tick", name, case_line));
    else
      note($sformatf("FIGURE %s %0d", name, first_beat_cycle - tick_cycle));
  endtask

  task automatic run_case(int file);
    string text;
    string words[$];
    input_beat_t  beat;
    output_beat_t expected;
    logic [7:0]   user;
    logic [127:0] data;
    int           cycles;

    while (!finished && $fgets(text, file) != 0) begin
      case_line++;
      split_words(text, words);
      if (words.size() == 0) continue;

      case (words[0])
        "beat": begin
          if (words.size() != 3 || !(words[1] == "0" || words[1] == "1") || !is_hex(words[2], 32))
            bad_line(words);
          void'($sscanf(words[2], "%h", data));
          beat.last = words[1] == "1";
          beat.data = data;
          input_queue.push_back(beat);
        end
        "expect": begin
          if (words.size() != 4 || !is_hex(words[1], 2) || !(words[2] == "0" || words[2] == "1")
              || !is_hex(words[3], 32))
            bad_line(words);
          void'($sscanf(words[1], "%h", user));
          void'($sscanf(words[3], "%h", data));
          if (user > 8'h1f) bad_line(words);
          expected.user = user[4:0];
          expected.last = words[2] == "1";
          expected.data = data;
          expected.line = case_line;
          expected_queue.push_back(expected);
        end
        "sync", "wait", "drain": begin
          if (words.size() != 2 || !is_decimal(words[1])) bad_line(words);
          if (words[0] == "sync") do_sync(words[1].atoi());
          else if (words[0] == "wait") wait_core_cycles(words[1].atoi());
          else do_drain(words[1].atoi());
        end
        "tick": begin
          if (words.size() != 1) bad_line(words);
          do_tick();
        end
        "ready": begin
          if (words.size() != 3 || !is_decimal(words[1]) || !is_decimal(words[2])) bad_line(words);
          ready_percent = words[1].atoi();
          ready_seed = words[2].atoi();
          ready_settings++;
        end
        "core_reset", "fabric_reset", "both_reset": begin
          if (words.size() != 3 || !is_decimal(words[1]) || !is_decimal(words[2])) bad_line(words);
          cycles = words[1].atoi();
          if (words[0] == "core_reset")
            do_reset(1'b1, 1'b0, cycles, 0, words[2].atoi());
          else if (words[0] == "fabric_reset")
            do_reset(1'b0, 1'b1, 0, cycles, words[2].atoi());
          else
            do_reset(1'b1, 1'b1, cycles, (cycles / 2 > 8) ? cycles / 2 : 8, words[2].atoi());
        end
        "flush": begin
          if (words.size() != 1) bad_line(words);
          do_flush();
        end
        "figure": begin
          if (words.size() != 2) bad_line(words);
          do_figure(words[1]);
        end
        "end": begin
          if (expected_queue.size() != 0)
            fail($sformatf("end at case line %0d: %0d expected beats never arrived, first from line %0d",
                           case_line, expected_queue.size(), expected_queue[0].line));
          note("BENCH PASS");
          finished = 1'b1;
          $finish;
        end
        default: bad_line(words);
      endcase
    end
    fail($sformatf("case ended after line %0d without end", case_line));
  endtask

  // Main sequence
  initial begin
    string value;
    string path;
    int    file;

    if ($value$plusargs("period_ns=%s", value)) core_period = value.atoreal();
    void'($value$plusargs("watchdog=%d", watchdog));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end else begin
      path = {"tests/cases/", test_name, ".case"};
      file = $fopen(path, "r");
      if (file == 0) fail($sformatf("cannot open %s", path));
    end

    fork
      run_core_clock();
      run_fabric_clock();
    join_none

    // Hold both resets from time zero
    note($sformatf("case %s, core period %.4f ns, fabric period %.1f ns, watchdog %0d core cycles",
                   test_name, core_period, fabric_period, watchdog));
    wait (core_cycle >= 40 && fabric_cycle >= 10);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge fabric_clk) fabric_rst_n = 1'b1;
    started = 1'b1;
    note($sformatf("power-up reset released at %s", now_text()));
    @(negedge core_clk);

    run_case(file);
  end

endmodule
