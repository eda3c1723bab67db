`timescale 1ns/100fs

// whole top with case files from the reference model: grid load, configuration, back-to-back scans
module control_top_tb;

  localparam int MAX_SCANS = 16;
  localparam int MAX_POINTS = MAX_SCANS * 300;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         point_valid = 1'b0;
  logic         point_ready;
  logic [31:0]  point_data = '0;
  logic         point_first = 1'b0;
  logic         point_last = 1'b0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [63:0]  result_data;
  logic         grid_tvalid = 1'b0;
  logic         grid_tready;
  logic [255:0] grid_tdata = '0;
  logic         grid_tlast = 1'b0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bluegill_csm dut (.*);

  // cfg_clk rises with every other core_clk rising edge
  initial begin
    forever begin
      #0.4715;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.4715;
      core_clk = 1'b0;
    end
  end

  logic [255:0] grid_beats [2048];
  logic [33:0]  points [MAX_POINTS];
  logic [31:0]  config_words [MAX_SCANS*18];
  logic [63:0]  expected [MAX_SCANS];
  int           scans;
  int           scan_start [MAX_SCANS+1];
  int           errors = 0;
  int           results_seen = 0;
  longint       cycle = 0;
  longint       first_result_cycle = 0;
  longint       last_result_cycle = 0;
  longint       evaluated = 0;
  int           result_scan [64];
  int           ready_percent = 100;
  int           valid_percent = 100;
  string        case_dir;
  string        test_name;
  int           rotator_stalls = 0;

  // where the cycles of the matches go
  longint busy_cycles = 0;
  longint idle_cycles = 0;
  longint issue_cycles = 0;
  longint held_cycles = 0;
  longint rotation_wait = 0;
  longint score_wait = 0;
  longint decide_cycles = 0;
  longint reads = 0;

  always @(posedge core_clk) begin
    if (results_seen >= 1 && results_seen < scans) begin
      if (dut.match_busy) busy_cycles++;
      else idle_cycles++;
      if (dut.cand_valid & dut.cand_ready) issue_cycles++;
      if (dut.cand_valid & ~dut.cand_ready) held_cycles++;
      if (~dut.cand_valid & (dut.u_search.state == 3'd1)) rotation_wait++;
      if (~dut.cand_valid & (dut.u_search.state == 3'd3)) score_wait++;
      if ((dut.u_search.state == 3'd2) | (dut.u_search.state == 3'd4) | (dut.u_search.state == 3'd5)) decide_cycles++;
      if (dut.lookup_read) reads++;
    end
  end

  // the rotator must never stall, and never in the cycle its read data is on the port
  always @(posedge core_clk) begin
    if (dut.u_rotator.port_request & dut.u_rotator.port_stall) rotator_stalls++;
    if (dut.u_rotator.data_cycle & ~dut.u_rotator.go) begin
      $display("ERROR rotator stalled with read data on the port");
      errors++;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    repeat (3000000) @(posedge core_clk);
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

  // axi4-lite master
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(posedge cfg_clk);
    #0.1;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    fork
      begin
        do @(posedge cfg_clk); while (!axil_awready);
        #0.1;
        axil_awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (!axil_wready);
        #0.1;
        axil_wvalid = 1'b0;
      end
    join
    axil_bready = 1'b1;
    do @(posedge cfg_clk); while (!axil_bvalid);
    response = axil_bresp;
    #0.1;
    axil_bready = 1'b0;
  endtask

  // address and data in a chosen order, with a gap between them
  task automatic axil_write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit data_first, output logic [1:0] response);
    @(posedge cfg_clk);
    #0.1;
    if (data_first) begin
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = strobe;
      do @(posedge cfg_clk); while (!axil_wready);
      #0.1;
      axil_wvalid = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #0.1;
      axil_awvalid = 1'b1;
      axil_awaddr = address;
      do @(posedge cfg_clk); while (!axil_awready);
      #0.1;
      axil_awvalid = 1'b0;
    end else begin
      axil_awvalid = 1'b1;
      axil_awaddr = address;
      do @(posedge cfg_clk); while (!axil_awready);
      #0.1;
      axil_awvalid = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #0.1;
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = strobe;
      do @(posedge cfg_clk); while (!axil_wready);
      #0.1;
      axil_wvalid = 1'b0;
    end
    axil_bready = 1'b1;
    do @(posedge cfg_clk); while (!axil_bvalid);
    response = axil_bresp;
    #0.1;
    axil_bready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask, input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (((data & mask) !== (want & mask)) || response !== want_response) begin
      $display("ERROR read %03x: %08x response %0d, expected %08x response %0d", address, data, response, want, want_response);
      errors++;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #0.1;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(posedge cfg_clk); while (!axil_arready);
    #0.1;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do @(posedge cfg_clk); while (!axil_rvalid);
    data = axil_rdata;
    response = axil_rresp;
    #0.1;
    axil_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== want) begin
      $display("ERROR write %03x: response %0d, expected %0d", address, response, want);
      errors++;
    end
  endtask

  task automatic load_grid();
    send_beats(0, 2048, 2047);
  endtask

  task automatic send_beats(input int from, input int count, input int last_at);
    for (int beat = from; beat < from + count; beat++) begin
      @(posedge core_clk);
      #0.1;
      grid_tvalid = 1'b1;
      grid_tdata = grid_beats[beat % 2048];
      grid_tlast = beat == last_at;
      do @(posedge core_clk); while (!grid_tready);
      #0.1;
      grid_tvalid = 1'b0;
      grid_tlast = 1'b0;
    end
  endtask

  task automatic configure(input int scan);
    logic [31:0] status;
    logic [1:0]  response;
    do begin
      axil_read(12'h004, status, response);
    end while (status[3]);
    expect_write(12'h014, config_words[scan*18 + 0], 2'b00);
    expect_write(12'h018, config_words[scan*18 + 1], 2'b00);
    expect_write(12'h01C, config_words[scan*18 + 2], 2'b00);
    for (int a = 0; a < 15; a++) begin
      expect_write(12'(12'h080 + 4*a), config_words[scan*18 + 3 + a], 2'b00);
    end
    expect_write(12'h010, 32'd1, 2'b00);
  endtask

  task automatic send_points();
    for (int i = 0; i < scan_start[scans]; i++) begin
      @(posedge core_clk);
      while ($urandom_range(99) >= valid_percent) @(posedge core_clk);
      #0.1;
      point_valid = 1'b1;
      point_data = points[i][31:0];
      point_first = points[i][32];
      point_last = points[i][33];
      do @(posedge core_clk); while (!point_ready);
      #0.1;
      point_valid = 1'b0;
    end
  endtask

  // one scan, with its last point moved, and extra points in front
  task automatic send_scan(input int scan, input int extra, input int last_index);
    int count;
    count = scan_start[scan+1] - scan_start[scan];
    for (int i = 0; i < count + extra; i++) begin
      @(posedge core_clk);
      #0.1;
      point_valid = 1'b1;
      point_data = (i < count) ? points[scan_start[scan] + i][31:0] : 32'(i * 32'h00010003);
      point_first = i == 0;
      point_last = i == last_index;
      do @(posedge core_clk); while (!point_ready);
      #0.1;
      point_valid = 1'b0;
    end
  endtask

  task automatic send_loose(input int count, input bit with_first);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #0.1;
      point_valid = 1'b1;
      point_data = $urandom;
      point_first = with_first && i == 0;
      point_last = 1'b0;
      do @(posedge core_clk); while (!point_ready);
      #0.1;
      point_valid = 1'b0;
    end
  endtask

  int results_wanted;

  task automatic wait_results(input int count);
    results_wanted = count;
    fork
      begin
        wait (results_seen >= results_wanted);
      end
      begin
        repeat (400000) @(posedge core_clk);
        $display("ERROR watchdog: %0d of %0d results", results_seen, results_wanted);
        errors++;
      end
    join_any
    disable fork;
  endtask

  task automatic run_test();
    case (test_name)
      "registers": test_registers();
      "grid": test_grid();
      "points": test_points();
      "resets": test_resets();
      default: test_smoke();
    endcase
  endtask

  task automatic test_smoke();
    logic [31:0] data;
    logic [1:0]  response;
    load_grid();
    repeat (4) @(posedge cfg_clk);
    axil_read(12'h008, data, response);
    if (data[4] !== 1'b1 || data[1] !== 1'b0) begin
      $display("ERROR events after load %08x", data);
      errors++;
    end
    axil_read(12'h004, data, response);
    if (data[1:0] !== 2'b01) begin
      $display("ERROR status after load %08x", data);
      errors++;
    end
    fork
      begin
        for (int s = 0; s < scans; s++) configure(s);
      end
      send_points();
    join
    wait_results(scans);
    repeat (20) @(posedge core_clk);
  endtask

  task automatic test_registers();
    logic [1:0]  response;
    logic [11:0] refused [10] = '{12'h000, 12'h004, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h0BC, 12'h0C0, 12'hFFC};
    expect_read(12'h000, 32'hC5A1_0808, '1, 2'b00);
    expect_read(12'h030, 32'd0, '1, 2'b10);
    expect_read(12'h0BC, 32'd0, '1, 2'b10);
    expect_read(12'h7FC, 32'd0, '1, 2'b10);
    expect_read(12'h010, 32'd0, '1, 2'b00);
    expect_read(12'h004, 32'd0, '1, 2'b00);
    foreach (refused[i]) begin
      expect_write(refused[i], 32'hFFFF_FFFF, 2'b10);
    end
    expect_read(12'h000, 32'hC5A1_0808, '1, 2'b00);

    // commit rules
    expect_write(12'h010, 32'd1, 2'b10);
    expect_write(12'h014, 32'd3, 2'b00);
    expect_write(12'h018, 32'd3, 2'b00);
    expect_write(12'h010, 32'd1, 2'b10);
    expect_read(12'h004, 32'd0, 32'h8, 2'b00);
    expect_write(12'h018, 32'hFFFF_FFF2, 2'b00);
    expect_read(12'h018, 32'd2, '1, 2'b00);
    expect_write(12'h01C, 32'h1234_5678, 2'b00);
    axil_write(12'h0B8, 32'h1122_3344, 4'b0101, response);
    expect_read(12'h0B8, 32'h0022_0044, '1, 2'b00);
    axil_write_split(12'h080, 32'hCAFE_0001, 4'hF, 1'b1, response);
    expect_read(12'h080, 32'hCAFE_0001, '1, 2'b00);
    axil_write_split(12'h084, 32'hBEEF_0002, 4'hF, 1'b0, response);
    expect_read(12'h084, 32'hBEEF_0002, '1, 2'b00);
    expect_write(12'h010, 32'd0, 2'b00);
    expect_read(12'h004, 32'h8, 32'h8, 2'b00);

    // staging is closed while a commit is pending
    expect_write(12'h014, 32'd5, 2'b10);
    expect_write(12'h088, 32'd5, 2'b10);
    expect_write(12'h01C, 32'd5, 2'b10);
    expect_write(12'h010, 32'd1, 2'b10);
    expect_read(12'h014, 32'd3, '1, 2'b00);
    expect_read(12'h088, 32'd0, '1, 2'b00);
    expect_read(12'h01C, 32'h1234_5678, '1, 2'b00);

    // events, enables and the interrupt
    expect_write(12'h00C, 32'hFFFF_FFFF, 2'b00);
    expect_read(12'h00C, 32'h1F, '1, 2'b00);
    send_beats(0, 5, 4);
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h008, 32'h2, '1, 2'b00);
    if (irq !== 1'b1) begin
      $display("ERROR irq low with grid_error enabled");
      errors++;
    end
    axil_write(12'h008, 32'h2, 4'b0000, response);
    expect_read(12'h008, 32'h2, '1, 2'b00);
    expect_write(12'h008, 32'h1D, 2'b00);
    expect_read(12'h008, 32'h2, '1, 2'b00);
    expect_write(12'h00C, 32'h1D, 2'b00);
    repeat (2) @(posedge cfg_clk);
    if (irq !== 1'b0) begin
      $display("ERROR irq high with grid_error masked");
      errors++;
    end
    expect_write(12'h00C, 32'h1F, 2'b00);
    expect_write(12'h008, 32'h2, 2'b00);
    expect_read(12'h008, 32'h0, '1, 2'b00);
    repeat (2) @(posedge cfg_clk);
    if (irq !== 1'b0) begin
      $display("ERROR irq high after clear");
      errors++;
    end
    expect_read(12'h004, 32'h8, '1, 2'b00);
  endtask

  task automatic test_grid();
    logic [31:0] data;
    logic [1:0]  response;

    // early tlast, then a missing one followed by discarded beats
    send_beats(0, 5, 4);
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h008, 32'h2, '1, 2'b00);
    expect_read(12'h004, 32'h0, '1, 2'b00);
    expect_write(12'h008, 32'h1F, 2'b00);
    send_beats(0, 2048, -1);
    repeat (2) @(posedge cfg_clk);
    expect_read(12'h004, 32'h2, '1, 2'b00);
    send_beats(0, 3, 2);
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h008, 32'h2, '1, 2'b00);
    expect_read(12'h004, 32'h0, '1, 2'b00);
    expect_write(12'h008, 32'h1F, 2'b00);

    // a good load, and the loaded flag cleared by the next load's first beat
    fork
      load_grid();
      begin
        repeat (100) @(posedge core_clk);
        expect_read(12'h004, 32'h2, '1, 2'b00);
      end
    join
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h008, 32'h10, '1, 2'b00);
    expect_read(12'h004, 32'h1, '1, 2'b00);
    send_beats(0, 1, -1);
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h004, 32'h2, '1, 2'b00);
    send_beats(1, 2047, 2047);
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h004, 32'h1, '1, 2'b00);

    // a scan and a second one waiting, grid_tready low during the match
    configure(0);
    send_scan(0, 0, -1 + scan_start[1] - scan_start[0]);
    send_scan(1, 0, -1 + scan_start[2] - scan_start[1]);
    repeat (10) @(posedge core_clk);
    if (grid_tready !== 1'b0) begin
      $display("ERROR grid_tready high during a match");
      errors++;
    end
    expect_read(12'h004, 32'h14, 32'h1C, 2'b00);
    wait_results(1);
    configure(1);
    wait_results(2);
    repeat (10) @(posedge core_clk);
    expect_read(12'h004, 32'h01, '1, 2'b00);
    axil_read(12'h024, data, response);
    if (data !== 32'(expected[1][63:48]) * 32'(scan_start[2] - scan_start[1])) begin
      $display("ERROR POINTS_EVALUATED %0d", data);
      errors++;
    end
    expect_read(12'h028, expected[1][31:0], '1, 2'b00);
    expect_read(12'h02C, expected[1][63:32], '1, 2'b00);
  endtask

  task automatic test_points();
    int count;
    load_grid();
    configure(0);

    // points before the first point_first are dropped; a second point_first restarts the scan
    send_loose(10, 1'b0);
    send_loose(40, 1'b1);
    count = scan_start[1] - scan_start[0];
    send_scan(0, 0, count - 1);
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h008, 32'h08, 32'h0C, 2'b00);
    wait_results(1);
    expect_write(12'h008, 32'h1F, 2'b00);

    // the 256th point ends the scan and the rest up to point_last is dropped
    configure(1);
    count = scan_start[2] - scan_start[1];
    send_scan(1, 40, count + 39);
    wait_results(2);
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h008, (count == 256) ? 32'h04 : 32'h00, 32'h0C, 2'b00);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;

    // core reset in the middle of a load: the tail counts as a short load and fails
    expect_write(12'h014, 32'd2, 2'b00);
    fork
      load_grid();
      begin
        repeat (700) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        repeat (5) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
      begin
        @(negedge core_rst_n);
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #0.05;
        if (axil_awready | axil_wready | axil_arready) begin
          $display("ERROR axi4-lite ready high in core reset");
          errors++;
        end
        @(posedge core_clk);
        #0.05;
        if (point_ready | grid_tready | result_valid) begin
          $display("ERROR port ready high in core reset");
          errors++;
        end
      end
    join
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h014, 32'd0, '1, 2'b00);
    expect_read(12'h004, 32'h0, '1, 2'b00);
    expect_read(12'h008, 32'h2, '1, 2'b00);
    load_grid();
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h004, 32'h1, '1, 2'b00);

    // cfg reset alone during a write: no response, and the slave answers at once afterwards
    @(posedge cfg_clk);
    #0.1;
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h00C;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h3;
    axil_wstrb = 4'hF;
    do @(posedge cfg_clk); while (!(axil_awready && axil_wready));
    #0.1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    axil_bready = 1'b1;
    axil_arvalid = 1'b1;
    axil_araddr = 12'h004;
    axil_rready = 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (!axil_arready);
        #0.1;
        axil_arvalid = 1'b0;
      end
      repeat (8) begin
        @(posedge cfg_clk);
        if (axil_bvalid) begin
          $display("ERROR write response after a cfg reset");
          errors++;
        end
      end
    join
    #0.1;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    expect_read(12'h004, 32'h1, '1, 2'b00);

    // core reset in the middle of a scan, then a whole scan matched
    configure(0);
    fork
      send_scan(0, 0, scan_start[1] - scan_start[0] - 1);
      begin
        repeat (60) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h004, 32'h0, '1, 2'b00);
    load_grid();
    configure(0);
    send_scan(0, 0, scan_start[1] - scan_start[0] - 1);
    wait_results(1);
  endtask

  // results
  always @(posedge core_clk) begin
    if (result_valid && result_ready) begin
      if (results_seen < 64) begin
        if (result_data !== expected[result_scan[results_seen]]) begin
          $display("ERROR result %0d: %016x, expected %016x", results_seen, result_data, expected[result_scan[results_seen]]);
          errors++;
        end else begin
          $display("scan %0d: result %016x at cycle %0d", results_seen, result_data, cycle);
        end
        if (results_seen == 0) begin
          first_result_cycle = cycle;
        end else begin
          evaluated += longint'(result_data[63:48]) * longint'(scan_start[results_seen+1] - scan_start[results_seen]);
        end
        last_result_cycle = cycle;
      end else begin
        $display("ERROR unexpected result %016x", result_data);
        errors++;
      end
      results_seen++;
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    result_ready = $urandom_range(99) < ready_percent;
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          count;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/office";
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    for (int i = 0; i < 64; i++) result_scan[i] = i;
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("valid=%d", valid_percent));
    for (int i = 0; i < MAX_SCANS; i++) expected[i] = '1;
    $readmemh({case_dir, "/grid.hex"}, grid_beats);
    $readmemh({case_dir, "/points.hex"}, points);
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/results.hex"}, expected);
    // bits 31:20 of a result are zero, so an all-ones word marks the end of the list
    scans = 0;
    while (scans < MAX_SCANS && expected[scans] !== '1) scans++;
    count = 0;
    for (int s = 0; s < scans; s++) begin
      scan_start[s] = count;
      count++;
      while (!points[count-1][33]) count++;
    end
    scan_start[scans] = count;
    $display("case %s: %0d scans, %0d points", case_dir, scans, count);

    repeat (6) @(posedge cfg_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    if ($isunknown({point_ready, result_valid, grid_tready, axil_awready, axil_wready, axil_bvalid,
                    axil_arready, axil_rvalid, irq, scan_out, axil_bresp, axil_rresp})) begin
      $display("ERROR unknown control output after reset");
      errors++;
    end

    // an access in the first cycle after the reset
    axil_read(12'h000, data, response);
    if (data !== 32'hC5A1_0808 || response !== 2'b00) begin
      $display("ERROR ID %08x response %0d", data, response);
      errors++;
    end

    run_test();
    $display("ROTATOR_STALLS %0d", rotator_stalls);

    axil_read(12'h024, data, response);
    $display("POINTS_EVALUATED %0d", data);
    axil_read(12'h020, data, response);
    $display("SEARCH_CYCLES %0d", data);
    if (test_name == "smoke" && scans > 1) begin
      $display("cycles between results 1 and %0d: busy %0d, idle %0d; issued %0d, held by the engine %0d, waiting for rotation %0d, waiting for scores %0d, deciding %0d; point reads %0d",
               scans, busy_cycles, idle_cycles, issue_cycles, held_cycles, rotation_wait, score_wait, decide_cycles, reads);
      $display("FIGURE lookup_rate_pct %0.1f", 100.0 * real'(evaluated) / (8.0 * real'(last_result_cycle - first_result_cycle)));
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule
