`timescale 1ps/1ps

module four_state_tb;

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

  bluegill_csm dut (.*);

  // clocks: cfg_clk rises with every other core_clk rising edge
  initial begin
    core_clk = 1'b0;
    forever begin
      #472 core_clk = 1'b1;
      #471 core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #472 cfg_clk = 1'b1;
      #943 cfg_clk = 1'b0;
      #471;
    end
  end

  // control outputs
  localparam int OUTPUTS = 17;
  string names [OUTPUTS] = '{"point_ready", "result_valid", "grid_tready", "axil_awready", "axil_wready",
                             "axil_bvalid", "axil_arready", "axil_rvalid", "irq", "scan_out[0]",
                             "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
                             "scan_out[6]", "scan_out[7]"};
  logic [OUTPUTS-1:0] control;
  assign control = {scan_out[7], scan_out[6], scan_out[5], scan_out[4], scan_out[3], scan_out[2],
                    scan_out[1], scan_out[0], irq, axil_rvalid, axil_arready, axil_bvalid, axil_wready,
                    axil_awready, grid_tready, result_valid, point_ready};

  int  unknown_in_reset [OUTPUTS];
  int  unknown_after [OUTPUTS];
  int  cycles_in_reset;
  int  cycles_after;
  int  data_unknown;
  bit  watching_reset;
  bit  watching_after;

  always @(negedge core_clk) begin
    if (watching_reset)
      cycles_in_reset++;
    if (watching_after)
      cycles_after++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watching_reset && $isunknown(control[index]))
        unknown_in_reset[index]++;
      if (watching_after && $isunknown(control[index]))
        unknown_after[index]++;
    end
    if (watching_after && $isunknown({result_data, axil_rdata, axil_rresp, axil_bresp}))
      data_unknown++;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #100;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output bit answered);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    answered = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64 && !answered; wait_cycles++) begin
      @(posedge cfg_clk);
      if (axil_arready === 1'b1)
        axil_arvalid <= 1'b0;
      if (axil_rvalid === 1'b1) begin
        data = axil_rdata;
        answered = 1'b1;
      end
    end
    #100;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output bit answered);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    answered = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64 && !answered; wait_cycles++) begin
      @(posedge cfg_clk);
      if (axil_awready === 1'b1)
        axil_awvalid <= 1'b0;
      if (axil_wready === 1'b1)
        axil_wvalid <= 1'b0;
      if (axil_bvalid === 1'b1)
        answered = 1'b1;
    end
    #100;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  initial begin
    logic [31:0] identity;
    bit          read_answered;
    bit          write_answered;
    int          misses;

    // every input known, both resets asserted
    {point_valid, point_data, point_first, point_last, result_ready} = '0;
    {grid_tvalid, grid_tdata, grid_tlast} = '0;
    {axil_awvalid, axil_awaddr, axil_wvalid, axil_wdata, axil_wstrb, axil_bready} = '0;
    {axil_arvalid, axil_araddr, axil_rready} = '0;
    {scan_en, test_mode, scan_in} = '0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // reset held; the synchronizers need a few edges before it acts
    core_cycles(16);
    watching_reset = 1'b1;
    core_cycles(16);
    watching_reset = 1'b0;

    // release both resets between edges
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    watching_after = 1'b1;
    core_cycles(64);
    read_register(12'h000, identity, read_answered);
    write_register(12'h00c, 32'h0000_001f, write_answered);
    core_cycles(64);
    watching_after = 1'b0;

    $display("cycles watched: %0d in reset, %0d after release", cycles_in_reset, cycles_after);
    $display("ID read %s (0x%08h), IRQ_ENABLE write %s", read_answered ? "answered" : "not answered", identity,
             write_answered ? "answered" : "not answered");
    $display("cycles with an unknown bit on result_data, axil_rdata or a response (not judged): %0d", data_unknown);
    misses = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s: unknown in %0d cycles in reset, %0d after release", names[index],
               unknown_in_reset[index], unknown_after[index]);
      if (unknown_in_reset[index] != 0 || unknown_after[index] != 0)
        misses++;
    end
    if (misses != 0) begin
      $display("FOUR_STATE FAIL: %0d control outputs unknown", misses);
      $error("control outputs unknown");
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FOUR_STATE FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
