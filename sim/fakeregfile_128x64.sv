// Tap bank macro model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Read port
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port, bit mask
  // An unknown enable or address spoils the whole array, as a real macro would.
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 128; word++) memory[word] <= 'x;
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
