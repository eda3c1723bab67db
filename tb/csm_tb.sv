`timescale 1ns/1ps

`include "csm_model.svh"
`include "csm_scene.svh"

module csm_tb;

  logic          core_clk;
  logic          cfg_clk;
  logic          core_rst_n;
  logic          cfg_rst_n;

  logic          point_valid;
  logic          point_ready;
  logic [31:0]   point_data;
  logic          point_first;
  logic          point_last;

  logic          result_valid;
  logic          result_ready;
  logic [63:0]   result_data;

  logic          grid_tvalid;
  logic          grid_tready;
  logic [255:0]  grid_tdata;
  logic          grid_tlast;

  logic          axil_awvalid;
  logic          axil_awready;
  logic [11:0]   axil_awaddr;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [11:0]   axil_araddr;
  logic          axil_rvalid;
  logic          axil_rready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          irq;

  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  bluegill_csm dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .point_valid  (point_valid),
    .point_ready  (point_ready),
    .point_data   (point_data),
    .point_first  (point_first),
    .point_last   (point_last),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .grid_tvalid  (grid_tvalid),
    .grid_tready  (grid_tready),
    .grid_tdata   (grid_tdata),
    .grid_tlast   (grid_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  real     period_ns;
  int      period_ps;
  real     core_period;
  real     cfg_period;
  longint  cycle;

  function automatic void clock_setup();
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_period = real'(period_ps) / 1000.0;
    cfg_period = 2.0 * core_period;
  endfunction

  initial begin
    clock_setup();
    cycle = 0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // failure report
  function automatic void fail(string message);
    $display("[%0.3f ns, core cycle %0d] %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  `include "csm_ports.svh"
  `include "csm_sram_clocks.svh"
  `include "csm_axi.svh"
  `include "csm_flows.svh"
  `include "csm_tests.svh"

  // watchdog
  longint watchdog_cycles;

  always @(posedge core_clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));

  string test_name;
  int    seed;

  initial begin
    clock_setup();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    watchdog_cycles = 600000;
    ports_init();
    axi_init();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    csm_scene::random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (csm_scene::random_state == 0)
      csm_scene::random_state = 32'h1;
    streams_seed(csm_scene::random_state);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, seed %0d, core period %0d ps", test_name, seed, period_ps);

    power_on_reset();
    run_test(test_name);

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
