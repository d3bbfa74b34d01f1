// Indialite-JRX deep-buffer testbench

`timescale 1ns/1ps

module jrx_deep_tb;
  import jrx_ref_pkg::*;
  import jrx_deep_tb_pkg::*;

  // Ports of the top, by name
  logic        core_clk;
  logic        cfg_clk;
  logic        lane_clk0, lane_clk1, lane_clk2, lane_clk3;
  logic [65:0] lane_data0, lane_data1, lane_data2, lane_data3;
  logic        lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        sysref;
  logic [95:0] sample_data;
  logic        sample_valid;
  logic [11:0] s_axi_awaddr, s_axi_araddr;
  logic        s_axi_awvalid, s_axi_awready;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid, s_axi_wready;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic        s_axi_bvalid, s_axi_bready;
  logic        s_axi_arvalid, s_axi_arready;
  logic        s_axi_rvalid, s_axi_rready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  jrx_tb_if    bus ();
  jrx_deep_env env;
  string       test = "workload";
  bit          started = 0;
  real         period = 0.941176;
  real         watchdog_ns = 100000.0;

  // Clocks and lane words go straight to the pins
  assign core_clk = bus.core_clk;
  assign cfg_clk = bus.cfg_clk;
  assign {lane_clk3, lane_clk2, lane_clk1, lane_clk0} = bus.lane_clk;
  assign lane_data0 = bus.lane_data[0];
  assign lane_data1 = bus.lane_data[1];
  assign lane_data2 = bus.lane_data[2];
  assign lane_data3 = bus.lane_data[3];
  assign sysref = bus.sysref;

  // Hand resets and requests written from the class to the pins through a process of their own,
  // so that no simulator misses an edge written between clock edges
  always @(started, bus.core_rst_n, bus.cfg_rst_n, bus.lane_rst_n, bus.awaddr, bus.awvalid, bus.wdata,
           bus.wstrb, bus.wvalid, bus.bready, bus.araddr, bus.arvalid, bus.rready)
    {core_rst_n, cfg_rst_n, lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0,
     s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready,
     s_axi_araddr, s_axi_arvalid, s_axi_rready} <=
    {bus.core_rst_n, bus.cfg_rst_n, bus.lane_rst_n,
     bus.awaddr, bus.awvalid, bus.wdata, bus.wstrb, bus.wvalid, bus.bready,
     bus.araddr, bus.arvalid, bus.rready};

  // Outputs back to the interface
  assign bus.sample_data = sample_data;
  assign bus.sample_valid = sample_valid;
  assign {bus.awready, bus.wready, bus.bvalid, bus.bresp} = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp};
  assign {bus.arready, bus.rvalid, bus.rresp, bus.rdata} = {s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  assign {bus.scan_en, bus.test_mode, bus.scan_in} = {scan_en, test_mode, scan_in};
  assign bus.scan_out = scan_out;

  jrx_top_deep dut (.*);

  // Set up and run
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("test=%s", test));
    {bus.core_rst_n, bus.cfg_rst_n, bus.lane_rst_n} = '0;
    {bus.sysref, bus.core_clk, bus.cfg_clk, bus.lane_clk} = '0;
    bus.lane_data = '{default: '0};
    env = new(bus, period, test);
    started = 1;
    env.note($sformatf("deep buffer, core_clk %0.6f ns, lane clocks %0.6f ns", period, env.lane_period));
    env.run_deep();
  end

  // Place core_clk and cfg_clk edges from absolute time, so that no rounding accumulates
  initial begin
    longint half_cycles = 0;
    wait (started);
    forever begin
      half_cycles++;
      #(real'(half_cycles) * period / 2.0 - $realtime);
      bus.core_clk = half_cycles[0];
      if (half_cycles[0]) begin
        env.cycle = half_cycles / 2;
        bus.cfg_clk = !half_cycles[1];
      end
    end
  end

  // Each lane rises at its own phase and takes the word for the next rise at its falling edge.
  // The word passes a local variable, because one simulator evaluated a call that fills an
  // array element twice.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    initial begin
      logic [65:0] next_word;
      longint rise = 0;
      wait (started);
      next_word = env.lane_word(lane, 0);
      bus.lane_data[lane] = next_word;
      forever begin
        rise++;
        #(env.lane_phase[lane] + (real'(rise) - 0.5) * env.lane_period - $realtime);
        bus.lane_clk[lane] = 1'b0;
        if (env.lane_running(lane, rise)) begin
          next_word = env.lane_word(lane, rise);
          bus.lane_data[lane] = next_word;
        end
        #(env.lane_phase[lane] + real'(rise) * env.lane_period - $realtime);
        if (env.lane_running(lane, rise)) begin
          bus.lane_clk[lane] = 1'b1;
          env.note_lane_edge(lane);
        end
      end
    end
  end

  // Launch SYSREF at the chosen fraction of a period after each rising edge
  always @(posedge bus.core_clk)
    if (started) begin
      logic level;
      #(env.sysref_phase * period);
      level = env.sysref_level(env.cycle);
      bus.sysref = level;
    end

  // Check buffer accesses and samples half a cycle after each rising edge
  always @(negedge bus.core_clk)
    if (started) begin
      env.note_writes(jrx_ebuf_trace_pkg::writes);
      env.check_buffers(jrx_ebuf_trace_pkg::writes, jrx_ebuf_trace_pkg::reads);
      env.check_cycle(bus.sample_valid, bus.sample_data);
    end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    wait (started);
    #(watchdog_ns);
    env.fail($sformatf("watchdog: %s still running after %0.0f ns", env.test, watchdog_ns));
    env.finish();
  end

endmodule
