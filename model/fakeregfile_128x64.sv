// Register file macro, simulation model

// Buffer accesses seen by the testbench
package jrx_ebuf_trace_pkg;
  int unsigned writes [4];
  int unsigned reads [4];

  // Find the lane in the instance path, or -1 outside the four buffers
  function automatic int lane_of(string path);
    for (int at = 0; at + 4 < path.len(); at++)
      if (path.substr(at, at + 3) == "ebuf" && path[at + 4] >= "0" && path[at + 4] <= "3")
        return path[at + 4] - "0";
    return -1;
  endfunction
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  int          lane;

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read into the output register, which holds between reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Count every access with an enable that is not 0
  // The lane comes from the instance name (u_ebufK), which the synthesized
  // and routed netlists keep, because the macro's pins alone do not tell it.
  initial lane = jrx_ebuf_trace_pkg::lane_of($sformatf("%m"));

  always @(posedge wclk) begin
    if (lane >= 0 && wen_in !== 1'b0) begin
      jrx_ebuf_trace_pkg::writes[lane]++;
    end
  end

  always @(posedge rclk) begin
    if (lane >= 0 && ren_in !== 1'b0) begin
      jrx_ebuf_trace_pkg::reads[lane]++;
    end
  end

endmodule
