// AXI4-Lite register file

module jrx_axi_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [11:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  output logic [3:0]        lane_enable,
  output logic              fec_mode,
  output logic              fec_detect,
  output logic              sysref_edge,
  output logic [8:0]        offset,
  output logic              resync_request,
  output logic              count_clear_request,
  output logic [5:0]        flag_clear_request,

  input  logic [3:0]        lane_up,
  input  logic [3:0]        block_lock,
  input  logic [3:0]        mb_lock,
  input  logic              aligned,
  input  logic              armed,
  input  logic              released,
  input  logic              sysref_phase_flag,
  input  logic              window_flag,
  input  logic [3:0]        lane_drop_flag,
  input  logic [8:0]        boundary,
  input  logic [3:0][8:0]   arrival,
  input  logic [3:0]        arrival_seen,
  input  logic [3:0][15:0]  crc_errors,
  input  logic [3:0][15:0]  fec_corrected,
  input  logic [3:0][15:0]  fec_failed
);

  localparam logic [11:0] CTRL_ADDRESS    = 12'h004;
  localparam logic [11:0] RELEASE_ADDRESS = 12'h008;
  localparam logic [11:0] RESYNC_ADDRESS  = 12'h00C;
  localparam logic [11:0] FLAGS_ADDRESS   = 12'h014;
  localparam logic [11:0] CLEAR_ADDRESS   = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h4A525843;

  logic        write_address_held;
  logic [11:2] write_address;
  logic        write_data_held;
  logic [8:0]  write_data;
  logic        write_data_bit12;
  logic [1:0]  write_strobe;
  logic        write_fire;
  logic        read_fire;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic        read_seen;
  logic        read_id;
  logic [18:0] read_low;

  // Accept address and data apart, holding each until the write
  // Only the data bits and strobes that some register takes are held.
  assign s_axi_awready = rst_n & ~write_address_held;
  assign s_axi_wready  = rst_n & ~write_data_held;
  assign write_fire    = write_address_held & write_data_held & (~s_axi_bvalid | s_axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_address      <= 10'd0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      write_address_held <= 1'b1;
      write_address      <= s_axi_awaddr[11:2];
    end else if (write_fire) begin
      write_address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_held  <= 1'b0;
      write_data       <= 9'd0;
      write_data_bit12 <= 1'b0;
      write_strobe     <= 2'd0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      write_data_held  <= 1'b1;
      write_data       <= s_axi_wdata[8:0];
      write_data_bit12 <= s_axi_wdata[12];
      write_strobe     <= s_axi_wstrb[1:0];
    end else if (write_fire) begin
      write_data_held <= 1'b0;
    end
  end

  // Answer each write
  assign s_axi_bresp = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_fire) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Write CTRL and RELEASE byte by byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 4'd0;
      fec_detect  <= 1'b0;
      fec_mode    <= 1'b0;
      sysref_edge <= 1'b0;
      offset      <= 9'd0;
    end else if (write_fire) begin
      if (write_address == CTRL_ADDRESS[11:2] && write_strobe[0]) begin
        lane_enable <= write_data[3:0];
        fec_detect  <= write_data[4];
      end
      if (write_address == CTRL_ADDRESS[11:2] && write_strobe[1]) begin
        fec_mode    <= write_data[8];
        sysref_edge <= write_data_bit12;
      end
      if (write_address == RELEASE_ADDRESS[11:2] && write_strobe[0]) begin
        offset[7:0] <= write_data[7:0];
      end
      if (write_address == RELEASE_ADDRESS[11:2] && write_strobe[1]) begin
        offset[8] <= write_data[8];
      end
    end
  end

  // Pass RESYNC, COUNT_CLEAR and FLAGS writes on for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_request      <= 1'b0;
      count_clear_request <= 1'b0;
      flag_clear_request  <= 6'd0;
    end else begin
      resync_request      <= write_fire & (write_address == RESYNC_ADDRESS[11:2]) & write_strobe[0] & write_data[0];
      count_clear_request <= write_fire & (write_address == CLEAR_ADDRESS[11:2]) & write_strobe[0] & write_data[0];
      flag_clear_request  <= {6{write_fire & (write_address == FLAGS_ADDRESS[11:2]) & write_strobe[0]}} & {write_data[7:4], write_data[1:0]};
    end
  end

  // Select the read value
  // The core-domain values are read directly, because cfg_clk is core_clk
  // divided by 2 with coinciding rising edges.
  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign read_address = {s_axi_araddr[11:2], 2'b00};

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {19'd0, sysref_edge, 3'd0, fec_mode, 3'd0, fec_detect, lane_enable};
      12'h008: read_value = {23'd0, offset};
      12'h010: read_value = {13'd0, released, armed, aligned, 4'd0, mb_lock, block_lock, lane_up};
      12'h014: read_value = {24'd0, lane_drop_flag, 2'd0, window_flag, sysref_phase_flag};
      12'h018: read_value = {23'd0, boundary};
      12'h020: read_value = {arrival_seen[0], 22'd0, arrival[0]};
      12'h024: read_value = {arrival_seen[1], 22'd0, arrival[1]};
      12'h028: read_value = {arrival_seen[2], 22'd0, arrival[2]};
      12'h02C: read_value = {arrival_seen[3], 22'd0, arrival[3]};
      12'h030: read_value = {16'd0, crc_errors[0]};
      12'h034: read_value = {16'd0, crc_errors[1]};
      12'h038: read_value = {16'd0, crc_errors[2]};
      12'h03C: read_value = {16'd0, crc_errors[3]};
      12'h040: read_value = {16'd0, fec_corrected[0]};
      12'h044: read_value = {16'd0, fec_corrected[1]};
      12'h048: read_value = {16'd0, fec_corrected[2]};
      12'h04C: read_value = {16'd0, fec_corrected[3]};
      12'h050: read_value = {16'd0, fec_failed[0]};
      12'h054: read_value = {16'd0, fec_failed[1]};
      12'h058: read_value = {16'd0, fec_failed[2]};
      12'h05C: read_value = {16'd0, fec_failed[3]};
      default: read_value = 32'd0;
    endcase
  end

  // Answer each read with the value before any write of the same cycle
  // Bits 30 to 19 are nonzero in ID alone, so one flop stands for them.
  assign s_axi_arready = rst_n & ~s_axi_rvalid;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = {read_seen, ID_VALUE[30:19] & {12{read_id}}, read_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      read_seen    <= 1'b0;
      read_id      <= 1'b0;
      read_low     <= 19'd0;
    end else if (read_fire) begin
      s_axi_rvalid <= 1'b1;
      read_seen    <= read_value[31];
      read_id      <= |read_value[30:19];
      read_low     <= read_value[18:0];
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
