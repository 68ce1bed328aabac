// Update sequencer
module re_sequencer
  import re_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       tick,
  input  logic       run,
  input  logic [3:0] holdover,
  input  logic       packet_error_event,

  output logic       tick_accept,
  output logic       issue_valid,
  output logic [9:0] issue_ray,
  output logic       in_flight,
  output logic       fill_set,

  output logic       sweep_active,
  output logic [6:0] sweep_address,
  output logic       sweep_done,

  output logic       drain_start,
  output logic [5:0] drain_flags,
  output logic       drain_set,
  input  logic       drain_done
);

  // Last cycle of an update, counted from its tick
  localparam int UPDATE_END = ISSUE_DELAY + 1023 + PIPE_LATENCY - 1;
  localparam int CYCLE_W = $clog2(UPDATE_END + 1);

  typedef enum logic [1:0] {
    SET_FREE,
    SET_FILLING,
    SET_FULL,
    SET_DRAINING
  } set_state_t;

  set_state_t         set_state [2];
  logic [1:0][5:0]    set_flags;
  logic [CYCLE_W-1:0] update_cycle;
  logic               update_end;
  logic               tick_dropped;
  logic               overrun_pending;
  logic               packet_error_pending;
  logic               holdover_capture;
  logic               drain_candidate;
  logic               drain_begin;

  // Register the tick pin
  // The tick is judged a cycle after the pin so that the port's input budget does
  // not run on into the enables of the clock gates, which sit early in the tree.
  logic tick_registered;

  always_ff @(posedge clk) begin
    if (rst)
      tick_registered <= 1'b0;
    else
      tick_registered <= tick;
  end

  // Accept or drop the tick
  assign tick_accept = tick_registered && run && sweep_done && !rst && !in_flight
                    && set_state[fill_set] == SET_FREE;
  assign tick_dropped = tick_registered && run && sweep_done && !rst && !tick_accept;

  // Clear both sets after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active  <= 1'b1;
      sweep_address <= 7'd0;
      sweep_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
        sweep_done   <= 1'b1;
      end
    end
  end

  // Count the cycles of the update
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight    <= 1'b0;
      update_cycle <= '0;
    end else if (tick_accept) begin
      in_flight    <= 1'b1;
      update_cycle <= CYCLE_W'(1);
    end else if (in_flight) begin
      update_cycle <= update_cycle + CYCLE_W'(1);
      if (update_end)
        in_flight <= 1'b0;
    end
  end

  assign update_end = in_flight && update_cycle == CYCLE_W'(UPDATE_END);

  // Issue rays 0 to 1023
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_ray   <= 10'd0;
    end else begin
      if (in_flight && update_cycle == CYCLE_W'(ISSUE_DELAY - 1))
        issue_valid <= 1'b1;
      else if (issue_valid && issue_ray == 10'd1023)
        issue_valid <= 1'b0;
      if (issue_valid)
        issue_ray <= issue_ray + 10'd1;
    end
  end

  // Pick the set to drain
  assign drain_candidate = set_state[0] != SET_FULL;
  assign drain_begin = set_state[drain_candidate] == SET_FULL
                    && set_state[!drain_candidate] != SET_DRAINING;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start <= 1'b0;
      drain_set   <= 1'b0;
    end else begin
      drain_start <= drain_begin;
      if (drain_begin)
        drain_set <= drain_candidate;
    end
  end

  assign drain_flags = set_flags[drain_set];

  // Step the set to fill after each update
  always_ff @(posedge clk) begin
    if (rst)
      fill_set <= 1'b0;
    else if (update_end)
      fill_set <= !fill_set;
  end

  // Collect overrun and packet errors
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_pending      <= 1'b0;
      packet_error_pending <= 1'b0;
      holdover_capture     <= 1'b0;
    end else begin
      holdover_capture <= tick_accept;
      if (tick_accept) begin
        overrun_pending      <= 1'b0;
        packet_error_pending <= 1'b0;
      end else begin
        if (tick_dropped)
          overrun_pending <= 1'b1;
        if (packet_error_event)
          packet_error_pending <= 1'b1;
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set

    logic       flags_clk;
    logic [5:0] flags;

    // Step the set state
    always_ff @(posedge clk) begin
      if (rst)
        set_state[set] <= SET_FREE;
      else begin
        case (set_state[set])
          SET_FREE:
            if (tick_accept && fill_set == 1'(set))
              set_state[set] <= SET_FILLING;
          SET_FILLING:
            if (update_end)
              set_state[set] <= SET_FULL;
          SET_FULL:
            if (drain_begin && drain_candidate == 1'(set))
              set_state[set] <= SET_DRAINING;
          default:
            if (drain_done)
              set_state[set] <= SET_FREE;
        endcase
      end
    end

    // Copy the flags into the set
    // Error flags are taken in the tick cycle and the hold-over flags in the
    // cycle after it, when the endpoints have decided them.
    re_clock_gate u_flags_gate (
      .clk        (clk),
      .enable     ((tick_accept || holdover_capture) && fill_set == 1'(set)),
      .test_enable(scan_en),
      .gated_clk  (flags_clk)
    );

    always_ff @(posedge flags_clk)
      flags <= {holdover_capture ? flags[5:4] : {packet_error_pending || packet_error_event, overrun_pending},
                holdover};

    assign set_flags[set] = flags;

  end

endmodule
