// Deep elastic buffer RAM

module jrx_ebuf_ram_deep (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_enable
);

  logic write_clk;
  logic read_clk;

  // Clock each port only in the cycles that access it
  jrx_clock_gate #(
    .MACRO_PIN (1'b1)
  ) u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  jrx_clock_gate #(
    .MACRO_PIN (1'b1)
  ) u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Write whole words
  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .rdata_out (rdata),
    .wen_in    (wen),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
