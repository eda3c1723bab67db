// AXI4-Lite master, its protocol checks and the register model

localparam logic [11:0] REG_ID           = 12'h000;
localparam logic [11:0] REG_STATUS       = 12'h004;
localparam logic [11:0] REG_EVENTS       = 12'h008;
localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
localparam logic [11:0] REG_COMMIT       = 12'h010;
localparam logic [11:0] REG_ANGLES       = 12'h014;
localparam logic [11:0] REG_PRIOR_ANGLE  = 12'h018;
localparam logic [11:0] REG_PRIOR_CELL   = 12'h01C;
localparam logic [11:0] REG_SEARCH       = 12'h020;
localparam logic [11:0] REG_EVALUATED    = 12'h024;
localparam logic [11:0] REG_RESULT_LO    = 12'h028;
localparam logic [11:0] REG_RESULT_HI    = 12'h02C;
localparam logic [11:0] REG_TABLE        = 12'h080;

localparam int OKAY   = 0;
localparam int SLVERR = 2;
localparam int ABORTED = -1;
localparam int ANY = -2;

localparam int STATUS_LOADED  = 0;
localparam int STATUS_LOADING = 1;
localparam int STATUS_BUSY    = 2;
localparam int STATUS_PENDING = 3;
localparam int STATUS_WAITING = 4;
localparam int STATUS_RESULT  = 5;

bit  axi_write_busy;
bit  axi_read_busy;
int  axi_valid_delay_max;
int  axi_ready_delay_max;
int  axi_timeout;
int  lanes;

// protocol monitor state
int          writes_open;
int          aw_seen;
int          w_seen;
int          reads_open;
bit          b_before_valid;
bit          b_before_ready;
logic [1:0]  b_before_resp;
bit          r_before_valid;
bit          r_before_ready;
logic [33:0] r_before_payload;
bit          cfg_pin_before;
int          irq_rises;
bit          irq_before;

function automatic void axi_init();
  axil_awvalid = 1'b0;
  axil_awaddr = '0;
  axil_wvalid = 1'b0;
  axil_wdata = '0;
  axil_wstrb = '0;
  axil_bready = 1'b0;
  axil_arvalid = 1'b0;
  axil_araddr = '0;
  axil_rready = 1'b0;
  axi_write_busy = 0;
  axi_read_busy = 0;
  axi_valid_delay_max = 0;
  axi_ready_delay_max = 0;
  axi_timeout = 3000;
  lanes = 8;
  writes_open = 0;
  aw_seen = 0;
  w_seen = 0;
  reads_open = 0;
  b_before_valid = 0;
  b_before_ready = 0;
  b_before_resp = '0;
  r_before_valid = 0;
  r_before_ready = 0;
  r_before_payload = '0;
  cfg_pin_before = 0;
  irq_rises = 0;
  irq_before = 0;
  awready_mid = 0;
  wready_mid = 0;
  bvalid_mid = 0;
  bresp_mid = '0;
  arready_mid = 0;
  rvalid_mid = 0;
  rdata_mid = '0;
  rresp_mid = '0;
endfunction

task automatic cfg_step();
  @(posedge cfg_clk);
  #(core_period / 4.0);
endtask

function automatic int pick_delay(inout int unsigned stream, input int high);
  if (high == 0)
    return 0;
  if (draw(stream) % 2 == 0)
    return 0;
  return draw_range(stream, 1, high);
endfunction

// slave outputs sampled in the core cycle before each cfg_clk rising edge
bit          awready_mid;
bit          wready_mid;
bit          bvalid_mid;
logic [1:0]  bresp_mid;
bit          arready_mid;
bit          rvalid_mid;
logic [31:0] rdata_mid;
logic [1:0]  rresp_mid;

function automatic void sample_slave();
  realtime now;
  now = $realtime;

  if (!core_rst_n && now - core_fall_at > reset_bound) begin
    if (axil_awready || axil_wready || axil_arready)
      fail("an AXI4-Lite ready is high while the core is in reset");
  end
  if (!cfg_rst_n && now - cfg_fall_at > reset_bound) begin
    if (axil_awready || axil_wready || axil_arready)
      fail("an AXI4-Lite ready is high during a cfg reset");
    if (axil_bvalid || axil_rvalid)
      fail("an AXI4-Lite response is given during a cfg reset");
    if (irq)
      fail("irq high during a cfg reset");
  end
  if (core_resets > 0 && core_rst_n && !test_mode && now - core_release_at < 3.0 * core_period) begin
    if (axil_awready || axil_wready || axil_arready)
      fail("an AXI4-Lite ready is high within three core cycles of the core reset's end");
  end
  if (cfg_resets > 0 && cfg_rst_n && now - cfg_release_at < 3.0 * core_period) begin
    if (axil_awready || axil_wready || axil_arready)
      fail("an AXI4-Lite ready is high within three core cycles of the cfg reset's end");
  end

  if (!cfg_rst_n) begin
    writes_open = 0;
    aw_seen = 0;
    w_seen = 0;
    reads_open = 0;
  end else if (cfg_pin_before) begin
    if (writes_open > 0 && (axil_awready || axil_wready))
      fail("awready or wready high while a write waits for its response to be taken");
    if (reads_open > 0 && axil_arready)
      fail("arready high while a read waits for its data to be taken");
    if (axil_awvalid && axil_awready)
      aw_seen++;
    if (axil_wvalid && axil_wready)
      w_seen++;
    if (aw_seen > 0 && w_seen > 0) begin
      aw_seen--;
      w_seen--;
      writes_open++;
    end
    if (aw_seen > 1 || w_seen > 1 || writes_open > 1)
      fail("the slave took a second write while one is open");
    if (axil_bvalid && writes_open == 0)
      fail("bvalid with no write taken");
    if (axil_bvalid && axil_bready)
      writes_open--;

    if (axil_arvalid && axil_arready)
      reads_open++;
    if (reads_open > 1)
      fail("the slave took a second read while one is open");
    if (axil_rvalid && reads_open == 0 && !(axil_arvalid && axil_arready))
      fail("rvalid with no read taken");
    if (axil_rvalid && axil_rready)
      reads_open--;

    if (b_before_valid && !b_before_ready && (!axil_bvalid || axil_bresp !== b_before_resp))
      fail("the write response changed or fell before bready");
    if (r_before_valid && !r_before_ready && (!axil_rvalid || {axil_rresp, axil_rdata} !== r_before_payload))
      fail("the read response changed or fell before rready");
  end

  if (cfg_rst_n && cfg_pin_before && irq && !irq_before)
    irq_rises++;

  b_before_valid = axil_bvalid;
  b_before_ready = axil_bready;
  b_before_resp = axil_bresp;
  r_before_valid = axil_rvalid;
  r_before_ready = axil_rready;
  r_before_payload = {axil_rresp, axil_rdata};
  irq_before = irq;
  cfg_pin_before = cfg_rst_n;
  awready_mid = axil_awready;
  wready_mid = axil_wready;
  bvalid_mid = axil_bvalid;
  bresp_mid = axil_bresp;
  arready_mid = axil_arready;
  rvalid_mid = axil_rvalid;
  rdata_mid = axil_rdata;
  rresp_mid = axil_rresp;
endfunction

always @(negedge core_clk)
  if (!cfg_clk && $realtime > reset_bound)
    sample_slave();

// write; resp is ABORTED when a cfg reset ends it, accepted_at is when AW and W are both taken
task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         output int resp, output realtime accepted_at);
  int aw_delay;
  int w_delay;
  int b_delay;
  int k;
  bit aw_done;
  bit w_done;
  while (axi_write_busy)
    @(posedge cfg_clk);
  axi_write_busy = 1;
  aw_delay = pick_delay(write_stream, axi_valid_delay_max);
  w_delay = pick_delay(write_stream, axi_valid_delay_max);
  b_delay = pick_delay(write_stream, axi_ready_delay_max);
  aw_done = 0;
  w_done = 0;
  resp = ABORTED;
  accepted_at = 0;
  cfg_step();
  k = 0;
  while (!(aw_done && w_done)) begin
    if (!aw_done && k == aw_delay) begin
      axil_awvalid = 1'b1;
      axil_awaddr = addr;
    end
    if (!w_done && k == w_delay) begin
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = strb;
    end
    cfg_step();
    k++;
    if (!cfg_rst_n) begin
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axi_write_busy = 0;
      return;
    end
    if (axil_awvalid && awready_mid) begin
      aw_done = 1;
      axil_awvalid = 1'b0;
      axil_awaddr = 12'(draw(write_stream));
    end
    if (axil_wvalid && wready_mid) begin
      w_done = 1;
      axil_wvalid = 1'b0;
      axil_wdata = draw(write_stream);
      axil_wstrb = 4'(draw(write_stream));
    end
    if (k > axi_timeout)
      fail($sformatf("AXI4-Lite write to %h: address or data not taken in %0d cfg_clk cycles", addr, axi_timeout));
  end
  accepted_at = $realtime;
  if (addr == REG_COMMIT && !commit_tentative_valid) begin
    commit_tentative = staging_model;
    commit_tentative_valid = 1;
    commit_tentative_used = 0;
  end
  k = 0;
  forever begin
    if (k >= b_delay)
      axil_bready = 1'b1;
    cfg_step();
    k++;
    if (!cfg_rst_n) begin
      axil_bready = 1'b0;
      axi_write_busy = 0;
      return;
    end
    if (axil_bready && bvalid_mid) begin
      resp = int'(bresp_mid);
      axil_bready = 1'b0;
      break;
    end
    if (k > axi_timeout)
      fail($sformatf("AXI4-Lite write to %h: no response in %0d cfg_clk cycles", addr, axi_timeout));
  end
  axi_write_busy = 0;
endtask

task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
  int ar_delay;
  int r_delay;
  int k;
  while (axi_read_busy)
    @(posedge cfg_clk);
  axi_read_busy = 1;
  ar_delay = pick_delay(read_stream, axi_valid_delay_max);
  r_delay = pick_delay(read_stream, axi_ready_delay_max);
  resp = ABORTED;
  data = '0;
  cfg_step();
  k = 0;
  forever begin
    if (k == ar_delay) begin
      axil_arvalid = 1'b1;
      axil_araddr = addr;
    end
    cfg_step();
    k++;
    if (!cfg_rst_n) begin
      axil_arvalid = 1'b0;
      axi_read_busy = 0;
      return;
    end
    if (axil_arvalid && arready_mid) begin
      axil_arvalid = 1'b0;
      axil_araddr = 12'(draw(read_stream));
      break;
    end
    if (k > axi_timeout)
      fail($sformatf("AXI4-Lite read of %h: address not taken in %0d cfg_clk cycles", addr, axi_timeout));
  end
  k = 0;
  forever begin
    if (k >= r_delay)
      axil_rready = 1'b1;
    cfg_step();
    k++;
    if (!cfg_rst_n) begin
      axil_rready = 1'b0;
      axi_read_busy = 0;
      return;
    end
    if (axil_rready && rvalid_mid) begin
      resp = int'(rresp_mid);
      data = rdata_mid;
      axil_rready = 1'b0;
      break;
    end
    if (k > axi_timeout)
      fail($sformatf("AXI4-Lite read of %h: no response in %0d cfg_clk cycles", addr, axi_timeout));
  end
  axi_read_busy = 0;
endtask

// register model

function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
  logic [31:0] merged;
  merged = old;
  for (int b = 0; b < 4; b++)
    if (strb[b])
      merged[8*b +: 8] = data[8*b +: 8];
  return merged;
endfunction

function automatic bit is_staging(logic [11:0] addr);
  return addr == REG_ANGLES || addr == REG_PRIOR_ANGLE || addr == REG_PRIOR_CELL ||
         (addr >= REG_TABLE && addr < REG_TABLE + 60 && addr[1:0] == 0);
endfunction

function automatic bit is_defined(logic [11:0] addr);
  return addr <= REG_RESULT_HI || (addr >= REG_TABLE && addr < REG_TABLE + 60);
endfunction

function automatic logic [31:0] register_model(logic [11:0] addr);
  case (addr)
    REG_IRQ_ENABLE:  return {27'd0, irq_enable_model};
    REG_ANGLES:      return {28'd0, staging_model.angles};
    REG_PRIOR_ANGLE: return {28'd0, staging_model.prior_angle};
    REG_PRIOR_CELL:  return staging_model.prior_cell;
    default:         return staging_model.table_words[((addr - REG_TABLE) >> 2) * 32 +: 32];
  endcase
endfunction

function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
  logic [31:0] merged;
  if (addr == REG_EVENTS) begin
    if (strb[0])
      events_model = events_model & ~data[4:0];
  end else if (addr == REG_IRQ_ENABLE) begin
    if (strb[0])
      irq_enable_model = data[4:0];
  end else if (is_staging(addr)) begin
    merged = merge_bytes(register_model(addr), data, strb);
    case (addr)
      REG_ANGLES:      staging_model.angles = merged[3:0];
      REG_PRIOR_ANGLE: staging_model.prior_angle = merged[3:0];
      REG_PRIOR_CELL:  staging_model.prior_cell = merged;
      default:         staging_model.table_words[((addr - REG_TABLE) >> 2) * 32 +: 32] = merged;
    endcase
  end
endfunction

function automatic string response_text(int resp);
  if (resp == OKAY)
    return "OKAY";
  if (resp == SLVERR)
    return "SLVERR";
  if (resp == ABORTED)
    return "no response (cfg reset)";
  return $sformatf("response %0d", resp);
endfunction

// one process each drives the write and the read channels, so that the bus code is built once
logic [11:0] write_addr;
logic [31:0] write_data;
logic [3:0]  write_strb;
int          write_expect;
int          write_resp;
realtime     write_accepted_at;
int          write_asked = 0;
int          write_answered = 0;
logic [11:0] read_addr;
int          read_expect;
logic [31:0] read_data;
int          read_resp;
int          read_asked = 0;
int          read_answered = 0;

// register write with its model update; expect ANY to take either answer
task automatic serve_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int expect_resp, output int resp);
  realtime accepted_at;
  axi_write(addr, data, strb, resp, accepted_at);
  write_accepted_at = accepted_at;
  if (expect_resp != ANY && resp != expect_resp)
    fail($sformatf("write of %h to %h: expected %s, seen %s", data, addr, response_text(expect_resp), response_text(resp)));
  if (addr == REG_COMMIT) begin
    if (resp == OKAY && accepted_at > core_release_at) begin
      if (!commit_tentative_used && commit_tentative_valid)
        config_queue.push_back(commit_tentative);
    end else if (resp == SLVERR && commit_tentative_used)
      fail("a match started on a COMMIT that was answered SLVERR");
    commit_tentative_valid = 0;
    commit_tentative_used = 0;
  end else if (resp == OKAY && accepted_at > core_release_at)
    apply_write(addr, data, strb);
endtask

initial begin
  forever begin
    int resp;
    wait (write_asked != write_answered);
    serve_write(write_addr, write_data, write_strb, write_expect, resp);
    write_resp = resp;
    write_answered = write_asked;
  end
end

initial begin
  forever begin
    logic [31:0] data;
    int resp;
    wait (read_asked != read_answered);
    axi_read(read_addr, data, resp);
    if (read_expect != ANY && resp != read_expect)
      fail($sformatf("read of %h: expected %s, seen %s", read_addr, response_text(read_expect), response_text(resp)));
    read_data = data;
    read_resp = resp;
    read_answered = read_asked;
  end
end

task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int expect_resp, output int resp);
  while (write_asked != write_answered)
    @(posedge cfg_clk);
  write_addr = addr;
  write_data = data;
  write_strb = strb;
  write_expect = expect_resp;
  write_asked++;
  wait (write_answered == write_asked);
  resp = write_resp;
endtask

task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
  int resp;
  reg_write_strobe(addr, data, 4'hF, OKAY, resp);
endtask

task automatic reg_write_expect(input logic [11:0] addr, input logic [31:0] data, input int expect_resp);
  int resp;
  reg_write_strobe(addr, data, 4'hF, expect_resp, resp);
endtask

task automatic reg_read_expect(input logic [11:0] addr, output logic [31:0] data, input int expect_resp);
  while (read_asked != read_answered)
    @(posedge cfg_clk);
  read_addr = addr;
  read_expect = expect_resp;
  read_asked++;
  wait (read_answered == read_asked);
  data = read_data;
endtask

task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
  reg_read_expect(addr, data, OKAY);
endtask

task automatic reg_check(input logic [11:0] addr, input logic [31:0] want, input string what);
  logic [31:0] data;
  reg_read(addr, data);
  if (data !== want)
    fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
endtask

task automatic status_read(output logic [31:0] status);
  reg_read(REG_STATUS, status);
endtask

// staging writes of a whole configuration, then COMMIT
task automatic write_config(match_config_t cfg, bit all_table);
  reg_write(REG_ANGLES, {28'd0, cfg.angles});
  reg_write(REG_PRIOR_ANGLE, {28'd0, cfg.prior_angle});
  reg_write(REG_PRIOR_CELL, cfg.prior_cell);
  for (int a = 0; a < 15; a++)
    if (all_table || a < int'(cfg.angles))
      if (staging_model.table_words[a*32 +: 32] !== cfg.table_words[a*32 +: 32] || all_table)
        reg_write(REG_TABLE + 12'(4 * a), cfg.table_words[a*32 +: 32]);
endtask

task automatic commit();
  reg_write(REG_COMMIT, 32'h1);
endtask

task automatic wait_not_pending();
  logic [31:0] status;
  int polls;
  polls = 0;
  forever begin
    status_read(status);
    if (!status[STATUS_PENDING])
      break;
    polls++;
    if (polls > 20000)
      fail("STATUS.cfg_pending stayed 1 through 20000 reads");
  end
endtask
