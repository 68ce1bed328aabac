// Input stream FIFO
module re_axis_fifo (
  // Write side
  input  logic         fabric_clk,
  input  logic         write_reset,
  input  logic         accept_hold,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Read side
  input  logic         core_clk,
  input  logic         read_reset,
  input  logic         scan_en,
  output logic         fifo_valid,
  output logic [127:0] fifo_data,
  output logic         fifo_last,
  input  logic         fifo_read,
  output logic         read_hold
);

  localparam int DEPTH = 8;

  logic [128:0] entries [DEPTH];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  logic       write;
  logic [3:0] write_binary_next;
  logic       full;
  logic       read;
  logic [3:0] read_binary_next;
  logic       read_held;

  // Advance the write pointer
  // write_reset is read_hold seen back in this domain, so the pointer jumps
  // to zero only while the read side is in reset.
  assign write = s_axis_tvalid & s_axis_tready;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge fabric_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Compare pointers for full
  re_sync #(.WIDTH(4)) u_read_sync (
    .clk(fabric_clk),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign s_axis_tready = ~full & ~accept_hold;

  // Store one beat per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam logic [2:0] SLOT = 3'(entry);

    logic         gated_clk;
    logic [128:0] word;

    re_clock_gate u_gate (
      .clk(fabric_clk),
      .enable(write && write_binary[2:0] == SLOT),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) word <= {s_axis_tlast, s_axis_tdata};

    assign entries[entry] = word;
  end

  // Advance the read pointer
  re_sync #(.WIDTH(4)) u_write_sync (
    .clk(core_clk),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  // Hold the read side in reset until the write pointer's reset has arrived
  // read_hold follows read_reset and ends only once read_reset is low and the
  // synchronized write pointer reads zero. The fabric side resets the write
  // pointer and holds s_axis_tready low while it sees read_hold, so the pointer
  // jumps only while the read side is in reset and no beat is written until the
  // read side has seen it at zero.
  always_ff @(posedge core_clk) begin
    if (read_reset) read_hold <= 1'b1;
    else if (write_gray_synced == 4'd0) read_hold <= 1'b0;
  end

  assign read_held = read_reset | read_hold;

  assign fifo_valid = (write_gray_synced != read_gray) & ~read_held;
  assign read = fifo_read & fifo_valid;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge core_clk) begin
    if (read_held) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read the entry
  // The entries stay in the fabric domain and are read without a synchronizer.
  // An entry is written before the write pointer has passed re_sync and is
  // not written again until the read pointer has come back, which leaves the
  // mux paths to a max-delay constraint. While the pointers are reset the read
  // side is held, so no entry is read then.
  assign {fifo_last, fifo_data} = entries[read_binary[2:0]];

endmodule
