// Macro model test
module sram_models_tb;

  logic clk = 1'b0;
  int failures = 0;

  always #5 clk = ~clk;

  // Cluster-state macro
  logic         cs_ce = 1'b0;
  logic         cs_we = 1'b0;
  logic [5:0]   cs_addr = '0;
  logic [255:0] cs_wdata = '0;
  logic [255:0] cs_rdata;

  fakeram7_64x256 u_cs (
    .clk(clk),
    .ce_in(cs_ce),
    .we_in(cs_we),
    .addr_in(cs_addr),
    .wd_in(cs_wdata),
    .rd_out(cs_rdata)
  );

  // Table macro
  logic         table_ce = 1'b0;
  logic         table_we = 1'b0;
  logic [7:0]   table_addr = '0;
  logic [127:0] table_wdata = '0;
  logic [127:0] table_rdata;

  fakeram_256x128 u_table (
    .clk(clk),
    .ce_in(table_ce),
    .we_in(table_we),
    .addr_in(table_addr),
    .wd_in(table_wdata),
    .rd_out(table_rdata)
  );

  // Tap register file
  logic        tap_ren = 1'b0;
  logic [6:0]  tap_raddr = '0;
  logic [63:0] tap_rdata;
  logic        tap_wen = 1'b0;
  logic [6:0]  tap_waddr = '0;
  logic [63:0] tap_wdata = '0;

  fakeregfile_128x64 u_tap (
    .rclk(clk),
    .ren_in(tap_ren),
    .raddr_in(tap_raddr),
    .rdata_out(tap_rdata),
    .wclk(clk),
    .wen_in(tap_wen),
    .waddr_in(tap_waddr),
    .wdata_in(tap_wdata),
    .wmask_in({64{1'b1}})
  );

  task automatic expect_equal(string what, logic [255:0] seen, logic [255:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: read %h, expected %h", what, seen, wanted);
      failures++;
    end else begin
      $display("ok   %s", what);
    end
  endtask

  task automatic table_access(logic write, logic [7:0] address, logic [127:0] data);
    @(negedge clk);
    table_ce = 1'b1;
    table_we = write;
    table_addr = address;
    table_wdata = data;
    @(negedge clk);
    table_ce = 1'b0;
    table_we = 1'b0;
  endtask

  task automatic cs_access(logic write, logic [5:0] address, logic [255:0] data);
    @(negedge clk);
    cs_ce = 1'b1;
    cs_we = write;
    cs_addr = address;
    cs_wdata = data;
    @(negedge clk);
    cs_ce = 1'b0;
    cs_we = 1'b0;
  endtask

  initial begin
    // Write into an unknown array, overwrite, read back
    $display("fakeram_256x128: write, overwrite, read back");
    table_access(1'b1, 8'd17, 128'h2);
    table_access(1'b0, 8'd17, '0);
    expect_equal("table first write", {128'd0, table_rdata}, {128'd0, 128'h2});
    table_access(1'b1, 8'd17, 128'h1);
    table_access(1'b0, 8'd17, '0);
    expect_equal("table overwrite", {128'd0, table_rdata}, {128'd0, 128'h1});
    table_access(1'b1, 8'd255, {4{32'h8000_6000}});
    table_access(1'b0, 8'd255, '0);
    expect_equal("table last word", {128'd0, table_rdata}, {128'd0, {4{32'h8000_6000}}});

    $display("fakeram7_64x256: write, overwrite, read back");
    cs_access(1'b1, 6'd63, {8{32'hdead_beef}});
    cs_access(1'b1, 6'd63, {8{32'h0123_4567}});
    cs_access(1'b0, 6'd63, '0);
    expect_equal("cluster overwrite", cs_rdata, {8{32'h0123_4567}});

    // Read and write one word at the same edge
    $display("fakeregfile_128x64: write, read old word at the same edge");
    @(negedge clk);
    tap_wen = 1'b1;
    tap_waddr = 7'd5;
    tap_wdata = 64'h0000_1111_2222_3333;
    @(negedge clk);
    tap_wdata = 64'h0000_4444_5555_6666;
    tap_ren = 1'b1;
    tap_raddr = 7'd5;
    @(negedge clk);
    tap_wen = 1'b0;
    expect_equal("regfile old word", {192'd0, tap_rdata}, {192'd0, 64'h0000_1111_2222_3333});
    @(negedge clk);
    tap_ren = 1'b0;
    expect_equal("regfile new word", {192'd0, tap_rdata}, {192'd0, 64'h0000_4444_5555_6666});

    $display("%0d passed, %0d failed", 6 - failures, failures);
    $finish;
  end

endmodule
