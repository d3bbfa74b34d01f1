// Deep-buffer clock gate checks

`timescale 1ns/1ps

// Both ports of a deep buffer SRAM, at its own pins, with the ungated
// clocks taken from the deep-buffer testbench
module jrx_deep_sram_gate_check (
  input logic wclk,
  input logic wen,
  input logic rclk,
  input logic ren
);

  int   lane;
  logic write_clock;

  // Find the lane in the instance path (u_ebufK)
  initial begin
    lane = jrx_ebuf_trace_pkg::lane_of($sformatf("%m"));
    if (lane < 0 || lane > 3)
      $display("BENCH FAIL gate check: no lane buffer in the instance path of %m, so its ports go unchecked");
  end

  assign write_clock = (lane >= 0 && lane <= 3) ? jrx_deep_tb.bus.lane_clk[lane] : 1'b0;

  jrx_gate_check #(
    .NAME ("SRAM write port")
  ) u_write (
    .clock       (write_clock),
    .gated_clock (wclk),
    .enable      (wen),
    .test_enable (jrx_deep_tb.bus.scan_en)
  );

  jrx_gate_check #(
    .NAME ("SRAM read port")
  ) u_read (
    .clock       (jrx_deep_tb.bus.core_clk),
    .gated_clock (rclk),
    .enable      (ren),
    .test_enable (jrx_deep_tb.bus.scan_en)
  );

endmodule

// Bind the SRAM checks. The skew reserve checks are bound by the release
// 1.4 check file, which is compiled beside this one, and its SRAM bind
// names fakeregfile_64x64, which no deep simulation holds.
bind fakeregfile_128x64 jrx_deep_sram_gate_check u_gate_check (
  .wclk (wclk),
  .wen  (wen_in),
  .rclk (rclk),
  .ren  (ren_in)
);
