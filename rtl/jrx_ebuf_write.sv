// Elastic buffer write port

module jrx_ebuf_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fec_mode,
  input  logic        emb_aligned,
  input  logic [4:0]  index,
  input  logic [2:0]  multiblock,
  input  logic [63:0] blk_data,
  input  logic [63:0] reserve_data,
  output logic [1:0]  record_clear,
  output logic        ebuf_wen,
  output logic [5:0]  ebuf_waddr,
  output logic [63:0] ebuf_wdata,
  output logic        emb_start,
  output logic        sts_ready
);

  logic [5:0]  latency;
  logic [5:0]  address_next;
  logic        write_next;
  logic [63:0] write_data;

  // Count the cycles from the decode stage to the write outputs
  assign latency = fec_mode ? 6'd18 : 6'd2;

  // Derive the write address from the block counters. The word at the
  // outputs left the decode stage exactly latency cycles earlier.
  assign address_next = {multiblock[0], index} - latency;

  // Start at address 63 after extended alignment and write every cycle.
  // Alignment is only taken at word 191, so the first address 63 that
  // follows it holds that same word.
  assign write_next = emb_aligned && (ebuf_wen || address_next == 6'd63);
  assign emb_start  = write_next && address_next == 6'd0 && multiblock == 3'd0;

  // Release each half's record as its last word is written again
  assign record_clear[0] = !write_next || address_next == 6'd31;
  assign record_clear[1] = !write_next || address_next == 6'd63;

  // Select the reserve in FEC mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= fec_mode ? reserve_data : blk_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ebuf_wen   <= 1'b0;
      ebuf_waddr <= '0;
      ebuf_wdata <= '0;
      sts_ready  <= 1'b0;
    end else begin
      ebuf_wen   <= write_next;
      ebuf_waddr <= address_next;
      ebuf_wdata <= write_data;
      sts_ready  <= write_next && (sts_ready || emb_start);
    end
  end

endmodule
