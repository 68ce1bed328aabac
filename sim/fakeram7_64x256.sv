// Cluster-state macro model
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];

  // Write or read one word a cycle
  // An unknown enable or address spoils the whole array, as a real macro would.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int word = 0; word < $size(memory); word++) memory[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
