// Four-state output check
`timescale 1ps / 1ps
module four_state_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         tick = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [4:0]   m_axis_tuser;
  logic [7:0]   scan_out;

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

  always #452 core_clk = ~core_clk;
  initial #330 forever #1250 fabric_clk = ~fabric_clk;

  // Watch the outputs once both resets have ended
  logic started = 1'b0;
  int   unknowns = 0;
  int   beats = 0;

  always @(posedge core_clk) begin
    if (started) begin
      if ((m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) || (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)) begin
        unknowns++;
        $display("unknown control output at %0t: m_axis_tvalid %b, s_axis_tready %b", $time, m_axis_tvalid,
                 s_axis_tready);
      end
      if (m_axis_tvalid === 1'b1) begin
        beats++;
        if ((^{m_axis_tdata, m_axis_tlast, m_axis_tuser}) === 1'bx) begin
          unknowns++;
          if (unknowns < 10)
            $display("unknown beat at %0t: user %b last %b data %h", $time, m_axis_tuser, m_axis_tlast,
                     m_axis_tdata);
        end
      end
    end
  end

  // Send one beat
  task automatic send_beat(input logic last, input logic [127:0] data);
    @(negedge fabric_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tdata = data;
    @(posedge fabric_clk);
    while (s_axis_tready !== 1'b1) @(posedge fabric_clk);
    @(negedge fabric_clk);
    s_axis_tvalid = 1'b0;
  endtask

  // Run the case's stimulus and ignore its expectations
  initial begin
    string  name;
    string  line;
    string  command;
    int     file;
    int     count;
    int     last;
    logic [127:0] data;

    if (!$value$plusargs("case=%s", name)) name = "tests/cases/partial_links.case";
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", name);
      $display("0 passed, 1 failed");
      $finish;
    end

    repeat (40) @(posedge core_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    started = 1'b1;
    $display("resets released, running %s", name);

    while ($fgets(line, file)) begin
      command = "";
      if ($sscanf(line, "%s", command) != 1) continue;
      if (command == "beat") begin
        void'($sscanf(line, "%s %d %h", command, last, data));
        send_beat(last[0], data);
      end else if (command == "sync" || command == "wait") begin
        void'($sscanf(line, "%s %d", command, count));
        repeat (count) @(posedge core_clk);
      end else if (command == "tick") begin
        @(negedge core_clk);
        tick = 1'b1;
        @(negedge core_clk);
        tick = 1'b0;
        $display("tick at %0t", $time);
      end else if (command == "drain") begin
        repeat (1400) @(posedge core_clk);
      end
    end

    $display("%0d beats seen, %0d with an unknown value", beats, unknowns);
    if (beats == 0 || unknowns != 0) $display("0 passed, 1 failed");
    else $display("1 passed, 0 failed");
    $finish;
  end

endmodule
