// tests, one per plusarg

logic [15:0] held_x [0:15][0:255];
logic [15:0] held_y [0:15][0:255];
match_config_t held_config [0:15];
int held_count [0:15];

function automatic void hold_scene(int slot);
  for (int i = 0; i < 256; i++) begin
    held_x[slot][i] = csm_scene::scene_x[i];
    held_y[slot][i] = csm_scene::scene_y[i];
  end
  held_config[slot] = csm_scene::scene_config;
  held_count[slot] = csm_scene::scene_count;
endfunction

function automatic void use_scene(int slot);
  for (int i = 0; i < 256; i++) begin
    csm_scene::scene_x[i] = held_x[slot][i];
    csm_scene::scene_y[i] = held_y[slot][i];
  end
  csm_scene::scene_config = held_config[slot];
  csm_scene::scene_count = held_count[slot];
endfunction

task automatic wait_not_pending_slowly();
  logic [31:0] status;
  int polls;
  polls = 0;
  forever begin
    status_read(status);
    if (!status[STATUS_PENDING])
      break;
    wait_cfg(16);
    polls++;
    if (polls > 20000)
      fail("STATUS.cfg_pending stayed 1 through 20000 reads");
  end
endtask

// back-to-back 256-point scans over 15 angles, for the lookup rate and full-load power
task automatic test_workload();
  int scans;
  int first;
  longint work;
  longint span;
  longint rate;
  scans = 8;
  void'($value$plusargs("scans=%d", scans));
  if (scans < 3 || scans > 16)
    fail("scans must be 3 to 16");
  watchdog_cycles = 20000 + 30000 * scans;

  read_id();
  csm_scene::grid_rooms();
  load_grid(6000);
  for (int s = 0; s < scans; s++) begin
    scene_rooms_scan(256, 15, 8);
    hold_scene(s);
  end

  first = results_seen;
  use_scene(0);
  write_config(csm_scene::scene_config, 1);
  commit();
  for (int s = 0; s < scans; s++) begin
    use_scene(s);
    queue_scan(256, 1);
  end
  for (int s = 1; s < scans; s++) begin
    wait_not_pending_slowly();
    use_scene(s);
    write_config(csm_scene::scene_config, 0);
    commit();
  end
  wait_results(first + scans, 40000 * scans);
  check_counters("workload");

  work = 0;
  for (int s = first + 1; s < first + scans; s++)
    work += result_work[s];
  span = result_cycle[first + scans - 1] - result_cycle[first];
  rate = (100 * work) / (longint'(lanes) * span);
  $display("workload: %0d scans, %0d points evaluated after the first result, %0d lanes, %0d cycles between first and last result",
           scans, work, lanes, span);
  $display("FIGURE lookup_rate_pct %0d", rate);
  $display("FIGURE workload_start_ns %0d", longint'(result_cycle[first]) * period_ps / 1000);
  $display("FIGURE workload_end_ns %0d", longint'(result_cycle[first + scans - 1]) * period_ps / 1000);
  check_settled("workload end");
endtask

// grid loaded, configuration committed, no scan
task automatic test_idle();
  int quiet;
  realtime start_ns;
  longint edges_before;
  quiet = 12000;
  void'($value$plusargs("idle_cycles=%d", quiet));
  watchdog_cycles = 40000 + quiet;

  read_id();
  csm_scene::grid_rooms();
  load_grid(6000);
  scene_rooms_scan(256, 15, 8);
  match_scene(256, 40000);
  scene_rooms_scan(256, 15, 8);
  write_config(csm_scene::scene_config, 0);
  commit();
  check_settled("before the quiet stretch");

  start_ns = $realtime;
  edges_before = sram_edges_total();
  $display("FIGURE idle_start_ns %0d", longint'(start_ns));
  wait_core(quiet);
  if (sram_edges_total() != edges_before)
    fail($sformatf("%0d SRAM clock edges in the quiet stretch, expected none", sram_edges_total() - edges_before));
  $display("FIGURE idle_end_ns %0d", longint'($realtime));
  if (matches_started != 1 || results_seen != 1)
    fail("the block did something in the quiet stretch");
  check_settled("after the quiet stretch");
endtask

// 64-point scans over 8 angles, the block busy about a quarter of the time
task automatic test_partial();
  int scans;
  int busy_before;
  longint cycle_before;
  longint busy_pct;
  scans = 8;
  watchdog_cycles = 200000;

  read_id();
  csm_scene::grid_rooms();
  load_grid(6000);
  scene_rooms_scan(64, 8, 8);
  match_scene(64, 30000);
  wait_core(200);

  busy_before = busy_cycles;
  cycle_before = cycle;
  $display("FIGURE partial_start_ns %0d", longint'($realtime));
  for (int s = 0; s < scans; s++) begin
    scene_rooms_scan(64, 8, 8);
    match_scene(64, 30000);
    wait_core(3 * int'(match_cycles_seen));
  end
  $display("FIGURE partial_end_ns %0d", longint'($realtime));
  busy_pct = 100 * longint'(busy_cycles - busy_before) / (cycle - cycle_before);
  $display("FIGURE partial_busy_pct %0d", busy_pct);
  if (busy_pct < 15 || busy_pct > 35)
    fail($sformatf("partial load keeps the block busy %0d%% of the time, not about a quarter", busy_pct));
  check_counters("partial");
  check_settled("partial end");
endtask

// resets of each domain alone

function automatic void staging_table_set(int a, logic [31:0] value);
  staging_model.table_words[a*32 +: 32] = value;
endfunction

task automatic config_cleared(string what);
  reg_check(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
  reg_check(REG_ANGLES, 32'h0, {what, ": ANGLES"});
  reg_check(REG_PRIOR_ANGLE, 32'h0, {what, ": PRIOR_ANGLE"});
  reg_check(REG_PRIOR_CELL, 32'h0, {what, ": PRIOR_CELL"});
  reg_check(REG_TABLE + 12'd8, 32'h0, {what, ": TABLE[2]"});
  reg_check(REG_SEARCH, 32'h0, {what, ": SEARCH_CYCLES"});
  reg_check(REG_EVALUATED, 32'h0, {what, ": POINTS_EVALUATED"});
  reg_check(REG_RESULT_LO, 32'h0, {what, ": RESULT_LO"});
  reg_check(REG_RESULT_HI, 32'h0, {what, ": RESULT_HI"});
endtask

task automatic wait_point_count(int count, int limit);
  int waited;
  waited = 0;
  while (point_count < count) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("scan not taken up to point %0d within %0d cycles", count, limit));
  end
endtask

task automatic wait_grid_beat(int beat, int limit);
  int waited;
  waited = 0;
  while (grid_beat < beat) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("grid load not taken up to beat %0d within %0d cycles", beat, limit));
  end
endtask

task automatic wait_match_running(int limit);
  int waited;
  waited = 0;
  while (!match_running) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("no match started within %0d cycles", limit));
  end
endtask

// one row of level 0 in the grid's first beat, and a scan along it
function automatic void scene_first_beat();
  csm_scene::grid_fill(0);
  for (int x = 0; x < 32; x++)
    csm_scene::scene_grid[0][0][x] = 8'(csm_scene::random_range(1, 255));
  csm_scene::grid_pool();
  csm_scene::config_sweep(1, 0, 0.0, 16, 0);
  csm_scene::scene_count = 16;
  for (int i = 0; i < 16; i++) begin
    csm_scene::scene_x[i] = 16'((i - 8) * 256);
    csm_scene::scene_y[i] = 16'd0;
  end
endfunction

// after a core reset: grid, configuration and a scan offered in the first cycles
task automatic recover_after_core_reset(int count, int angles, string what);
  int earlier;
  earlier = results_seen;
  scene_rooms_scan(count, angles, 8);
  queue_grid(-1, 0);
  queue_scan(count, 1);
  write_config(csm_scene::scene_config, 0);
  commit();
  wait_results(earlier + 1, 30000);
  check_settled({what, ": after the recovery"});
endtask

task automatic core_reset_cycle(real fall, real rise, int length);
  core_reset_assert(fall * core_period);
  wait_cfg(length);
  core_reset_release(rise * core_period);
endtask

task automatic test_resets();
  real phase [0:3];
  int p;
  int q;
  int earlier;
  int resp;
  realtime accepted_at;
  logic [31:0] value;
  logic [31:0] old_value;
  phase[0] = 0.1;
  phase[1] = 0.6;
  phase[2] = 1.1;
  phase[3] = 1.6;
  p = seed % 4;
  watchdog_cycles = 400000;

  read_id();
  csm_scene::grid_rooms();
  load_grid(6000);

  for (int round = 0; round < 2; round++) begin
    q = (p + 1 + round) % 4;

    // core reset mid-load; the DMA carries on with the rest of the load
    queue_grid(-1, 0);
    wait_grid_beat(600 + 300 * round, 4000);
    core_reset_cycle(phase[p], phase[q], 4 + round);
    config_cleared("core reset mid-load");
    wait_grid_sent(6000);
    check_settled("core reset mid-load, rest of the load sent");
    if (grid_loaded_model)
      fail("bench: the load should not count");
    load_grid(6000);
    clear_events();

    // core reset mid-scan, then grid, configuration and a scan in the first cycles
    scene_rooms_scan(128, 6, 8);
    write_config(csm_scene::scene_config, 0);
    commit();
    queue_scan(128, 1);
    wait_point_count(40 + 30 * round, 4000);
    core_reset_cycle(phase[q], phase[p], 5);
    recover_after_core_reset(128, 6, "core reset mid-scan");

    // core reset mid-search: no result for that scan
    scene_rooms_scan(256, 15, 8);
    match_scene(256, 40000);
    earlier = results_seen;
    scene_rooms_scan(256, 15, 8);
    write_config(csm_scene::scene_config, 0);
    commit();
    queue_scan(256, 1);
    wait_match_running(8000);
    wait_core(300 + 700 * round);
    core_reset_cycle(phase[(p + 2) % 4], phase[(q + 1) % 4], 4);
    wait_points_sent(1000);
    expect_no_result(3000);
    registers_cleared("core reset mid-search");
    recover_after_core_reset(64, 4, "core reset mid-search");

    // core reset with a write waiting at the slave, then held through the reset
    clear_events();
    fork
      reg_write_strobe(REG_TABLE + 12'd20, 32'h1234_5678 + round, 4'hF, ANY, resp);
      begin
        wait_cfg(round);
        core_reset_cycle(phase[(p + 3) % 4], phase[q], 6);
      end
    join
    if (resp != OKAY)
      fail($sformatf("a write across a core reset was answered %s", response_text(resp)));
    reg_read(REG_TABLE + 12'd20, value);
    if (write_accepted_at > core_release_at && value !== 32'h1234_5678 + round)
      fail($sformatf("a write taken after the core reset reads back %h", value));
    if (write_accepted_at < core_fall_at - 4.0 * core_period && value !== 32'h0)
      fail($sformatf("a write performed before the core reset reads back %h, expected 0", value));
    if (value !== 32'h0 && value !== 32'h1234_5678 + round)
      fail($sformatf("a write across a core reset reads back %h, neither 0 nor the value written", value));
    staging_table_set(5, value);
    registers_match_model("write across a core reset");
    fork
      begin
        core_reset_cycle(phase[q], phase[(p + 3) % 4], 5);
      end
      begin
        wait_cfg(2);
        reg_write_strobe(REG_PRIOR_CELL, 32'h0042_0017, 4'hF, OKAY, resp);
      end
    join
    registers_match_model("write offered during a core reset");
    recover_after_core_reset(64, 4, "write during a core reset");

    // cfg reset mid-search: match, configuration and events untouched
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    scene_rooms_scan(256, 15, 8);
    earlier = results_seen;
    write_config(csm_scene::scene_config, 0);
    commit();
    queue_scan(256, 1);
    wait_match_running(8000);
    wait_core(200);
    cfg_reset_assert(phase[q] * core_period);
    wait_cfg(4 + round);
    cfg_reset_release(phase[p] * core_period);
    registers_match_model("cfg reset mid-search");
    wait_results(earlier + 1, 40000);
    check_settled("cfg reset mid-search");

    // cfg reset in mid-write and mid-read
    reg_read(REG_PRIOR_CELL, old_value);
    fork
      reg_write_strobe(REG_PRIOR_CELL, 32'h0033_0021 + round, 4'hF, ANY, resp);
      begin
        wait_cfg(1 + round);
        cfg_reset_assert(phase[p] * core_period);
        wait_cfg(4);
        cfg_reset_release(phase[q] * core_period);
      end
    join
    reg_read(REG_PRIOR_CELL, value);
    if (resp == ABORTED) begin
      if (value !== old_value && value !== 32'h0033_0021 + round)
        fail($sformatf("a write ended by a cfg reset left PRIOR_CELL %h, neither %h nor the value written", value, old_value));
      staging_model.prior_cell = value;
    end
    registers_match_model("cfg reset mid-write");
    fork
      reg_read_expect(REG_STATUS, value, ANY);
      begin
        wait_cfg(1);
        cfg_reset_assert(phase[q] * core_period);
        wait_cfg(3);
        cfg_reset_release(phase[(p + 1) % 4] * core_period);
      end
    join
    reg_write(REG_EVENTS, 32'h1F);
    check_settled("cfg reset mid-read");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  end

  // core reset in the discarded tail of an overlong load: the next beat is beat 0
  queue_grid(-1, 1);
  queue_grid_beats(9, 0);
  wait_grid_sent(6000);
  if (!grid_discard)
    fail("bench: the overlong load should still be in its discarded tail");
  check_loading("overlong load, in its discarded tail");
  core_reset_cycle(phase[p], phase[q], 4);
  recover_after_core_reset(64, 4, "core reset in a discarded tail");

  // core reset with test_mode at 1, so the pin reaches the logic directly
  @(posedge core_clk);
  #(core_period / 4.0);
  test_mode = 1'b1;
  @(posedge core_clk);
  #(core_period / 4.0);
  if (!point_ready || !grid_tready)
    fail("test_mode: a ready output fell when test_mode rose with both reset pins high");
  wait_core(4);
  core_reset_assert(phase[q] * core_period);
  @(posedge core_clk);
  #(core_period / 4.0);
  if (point_ready || grid_tready)
    fail("test_mode: a ready output still high one core cycle after core_rst_n fell");
  wait_cfg(3);
  core_reset_release(phase[p] * core_period);
  repeat (2) @(posedge core_clk);
  #(core_period / 4.0);
  if (!point_ready || !grid_tready)
    fail($sformatf("test_mode: point_ready %b and grid_tready %b two core cycles after core_rst_n rose, expected both high",
                   point_ready, grid_tready));
  wait_core(8);
  test_mode = 1'b0;
  recover_after_core_reset(64, 4, "core reset in test_mode");

  // core resets in mid-search, so that the SRAMs have accesses in the cycle before; a new load and
  // scan are offered from the first cycle after each reset ends, and the load's first beat holds
  // every cell that the next match can score
  for (int k = 0; k < 6; k++) begin
    int first_cycles;
    csm_scene::grid_rooms();
    load_grid(6000);
    scene_rooms_scan(256, 15, 8);
    write_config(csm_scene::scene_config, 0);
    commit();
    queue_scan(256, 1);
    wait_match_running(8000);
    wait_core(30 + 211 * k);
    core_reset_assert(phase[(p + k) % 4] * core_period);
    first_cycles = first_cycles_seen;
    earlier = results_seen;
    scene_first_beat();
    queue_grid(-1, 0);
    queue_scan(16, 1);
    wait_cfg(4);
    core_reset_release(phase[(q + k) % 4] * core_period);
    write_config(csm_scene::scene_config, 0);
    commit();
    wait_results(earlier + 1, 20000);
    if (first_cycles_seen != first_cycles + 1)
      fail($sformatf("bench: %0d ends of the core reset seen, expected one", first_cycles_seen - first_cycles));
    if (!first_cycle_grid || !first_cycle_point)
      fail($sformatf("bench: grid_tvalid %b and point_valid with point_first %b in the first cycle after the core reset, expected both",
                     first_cycle_grid, first_cycle_point));
    if (last_result_word[47:32] == 16'd0)
      fail("bench: the match after the reset scored nothing, so it did not read the first grid beat");
    check_settled("first cycle after a core reset");
  end
endtask

// writes and events across the half-rate crossing

task automatic check_loading(string what);
  logic [31:0] status;
  status_read(status);
  if (!status[STATUS_LOADING] || status[STATUS_LOADED])
    fail($sformatf("%s: STATUS reads %b, expected grid_loading 1 and grid_loaded 0", what, status[5:0]));
endtask

task automatic expect_one_event(int bit_index, int rises_before, string what);
  logic [31:0] events;
  wait_core(40);
  if (irq_rises != rises_before + 1)
    fail($sformatf("%s: irq rose %0d times for one event", what, irq_rises - rises_before));
  reg_read(REG_EVENTS, events);
  if (!events[bit_index])
    fail($sformatf("%s: EVENTS bit %0d not set", what, bit_index));
  if (events[4:0] !== events_model)
    fail($sformatf("%s: EVENTS reads %b, expected %b", what, events[4:0], events_model));
  clear_events();
  wait_cfg(40);
  if (irq_rises != rises_before + 1 || irq)
    fail($sformatf("%s: irq came back after the clear", what));
  reg_check(REG_EVENTS, 32'h0, {what, ": EVENTS after the clear"});
endtask

task automatic test_crossings();
  int rises;
  int earlier;
  int resp;
  logic [31:0] events;
  realtime cleared_at;
  watchdog_cycles = 400000;

  read_id();
  csm_scene::grid_rooms();

  // irq follows only the enabled events; W1C clears only its own bits
  reg_write(REG_IRQ_ENABLE, 32'h01);
  rises = irq_rises;
  queue_grid(700, 0);
  wait_grid_beat(300, 2000);
  check_loading("grid load under way");
  wait_grid_sent(2000);
  wait_core(40);
  if (irq_rises != rises || irq)
    fail("irq rose for grid_error with only done enabled");
  check_settled("grid_error not enabled");
  reg_write(REG_IRQ_ENABLE, 32'h03);
  wait_core(12);
  if (irq_rises != rises + 1 || !irq)
    fail("irq did not rise when grid_error, already set, was enabled");
  reg_write(REG_EVENTS, 32'h1D);
  check_settled("W1C of the other bits");
  reg_write(REG_EVENTS, 32'h02);
  check_settled("W1C of grid_error");
  reg_write(REG_IRQ_ENABLE, 32'h1F);
  for (int parity = 0; parity < 2; parity++) begin
    // grid_done
    rises = irq_rises;
    @(posedge cfg_clk);
    wait_core(parity);
    earlier = grid_loads_done;
    queue_grid(-1, 0);
    wait_grid_beat(300, 2000);
    check_loading("grid load after a fault or a load");
    wait_until_loads(earlier + 1, 4000);
    expect_one_event(EVENT_GRID_OK, rises, $sformatf("grid_done, phase %0d", parity));

    // grid_error
    rises = irq_rises;
    @(posedge cfg_clk);
    wait_core(parity);
    queue_grid(9 + parity, 0);
    wait_grid_sent(1000);
    expect_one_event(EVENT_GRID_ERR, rises, $sformatf("grid_error, phase %0d", parity));
    check_settled("grid_error after a loaded grid");
    load_grid(6000);
    clear_events();
    wait_cfg(20);

    // scan_restart, twice in a row, one irq
    rises = irq_rises;
    scene_rooms_scan(64, 4, 8);
    @(posedge cfg_clk);
    wait_core(parity);
    queue_scan(5, 0);
    queue_scan(7, 0);
    queue_scan(3, 0);
    wait_points_sent(1000);
    expect_one_event(EVENT_RESTART, rises, $sformatf("scan_restart, phase %0d", parity));

    // done, and COMMIT taken once with two scans waiting
    rises = irq_rises;
    earlier = results_seen;
    point_queue.push_back({1'b0, 1'b1, csm_scene::scene_y[3], csm_scene::scene_x[3]});
    queue_scan(1, 1);
    write_config(csm_scene::scene_config, 0);
    @(posedge cfg_clk);
    wait_core(parity);
    commit();
    wait_results(earlier + 1, 20000);
    expect_one_event(EVENT_DONE, rises, $sformatf("done, phase %0d", parity));
    expect_no_result(2000);
    check_settled("one COMMIT, two scans");
    rises = irq_rises;
    commit();
    wait_results(earlier + 2, 20000);
    expect_one_event(EVENT_DONE, rises, $sformatf("second done, phase %0d", parity));

    // scan_overflow
    rises = irq_rises;
    earlier = results_seen;
    scene_random_scan(300, 2);
    write_config(csm_scene::scene_config, 0);
    commit();
    @(posedge cfg_clk);
    wait_core(parity);
    queue_scan(258 + parity, 1);
    wait_results(earlier + 1, 20000);
    wait_points_sent(1000);
    wait_core(20);
    if (irq_rises != rises + 1)
      fail($sformatf("overflow and done: irq rose %0d times with no clear between", irq_rises - rises));
    check_settled($sformatf("scan_overflow, phase %0d", parity));
    clear_events();
  end

  // W1C in the same stretch as a new event: the event must stay
  for (int offset = 0; offset < 12; offset++) begin
    logic [31:0] seen;
    queue_scan(1, 0);
    wait_points_sent(1000);
    wait_core(10);
    clear_events();
    wait_cfg(4);
    @(posedge cfg_clk);
    fork
      begin
        reg_write(REG_EVENTS, 32'h08);
        cleared_at = $realtime;
      end
      begin
        wait_core(offset);
        queue_scan(1, 0);
      end
    join
    wait_points_sent(1000);
    wait_core(20);
    reg_read(REG_EVENTS, seen);
    if (restart_seen_at > cleared_at && !seen[EVENT_RESTART])
      fail($sformatf("scan_restart taken after the W1C was answered is lost (offset %0d)", offset));
    events_model[EVENT_RESTART] = seen[EVENT_RESTART];
    wait_cfg(2);
    if (irq !== |(events_model & irq_enable_model))
      fail($sformatf("irq %b with EVENTS %b after a W1C against an event", irq, seen[4:0]));
  end
  queue_scan(1, 1);
  wait_points_sent(1000);
  clear_events();
  earlier = results_seen;
  commit();
  wait_results(earlier + 1, 20000);
  wait_core(20);
  check_settled("crossings end");
endtask

// a grid load offered in each phase of a match

task automatic test_grid_vs_match();
  int earlier;
  int grids;
  longint first_start;
  watchdog_cycles = 500000;

  read_id();
  csm_scene::grid_rooms();
  load_grid(6000);
  scene_rooms_scan(128, 8, 8);
  match_scene(128, 30000);

  for (int phase = 0; phase < 6; phase++) begin
    int delay;
    earlier = results_seen;
    grids = grid_loads_done;
    scene_rooms_scan(128, 8, 8);
    write_config(csm_scene::scene_config, 0);
    commit();
    csm_scene::grid_rooms();
    delay = int'(match_cycles_seen) * phase / 4;
    case (phase)
      0: begin
        queue_grid(-1, 0);
        wait_grid_beat(200, 3000);
        queue_scan(128, 1);
      end
      1: begin
        queue_scan(128, 1);
        wait_points_sent(3000);
        queue_grid(-1, 0);
      end
      default: begin
        queue_scan(128, 1);
        wait_match_running(6000);
        wait_core(delay);
        queue_grid(-1, 0);
      end
    endcase
    wait_results(earlier + 1, 30000);
    wait_until_loads(grids + 1, 8000);
    check_settled($sformatf("grid load in phase %0d", phase));
  end

  // back-to-back scans: a waiting load gets in between
  earlier = results_seen;
  grids = grid_loads_done;
  scene_rooms_scan(256, 15, 8);
  hold_scene(0);
  scene_rooms_scan(256, 15, 8);
  hold_scene(1);
  use_scene(0);
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(256, 1);
  use_scene(1);
  queue_scan(256, 1);
  wait_match_running(6000);
  first_start = match_start_cycle;
  wait_not_pending_slowly();
  write_config(csm_scene::scene_config, 0);
  commit();
  wait_core(500);
  csm_scene::grid_rooms();
  queue_grid(-1, 0);
  wait_results(earlier + 2, 60000);
  if (grid_loads_done != grids + 1)
    fail("the waiting load did not complete");
  if (!(grid_load_first_cycle > first_start && grid_load_done_cycle < match_starts[match_starts.size() - 1]))
    fail($sformatf("the waiting load (cycles %0d to %0d) did not get in between the matches starting at %0d and %0d",
                   grid_load_first_cycle, grid_load_done_cycle, first_start, match_starts[match_starts.size() - 1]));
  check_settled("grid_vs_match end");
endtask

// directed cases

task automatic register_map_checks();
  logic [31:0] value;
  int resp;
  logic [11:0] undefined [0:7];
  undefined[0] = 12'h030;
  undefined[1] = 12'h040;
  undefined[2] = 12'h07C;
  undefined[3] = 12'h0BC;
  undefined[4] = 12'h0C0;
  undefined[5] = 12'h100;
  undefined[6] = 12'h800;
  undefined[7] = 12'hFFC;
  for (int i = 0; i < 8; i++) begin
    reg_read_expect(undefined[i], value, SLVERR);
    if (value !== 32'h0)
      fail($sformatf("undefined address %h reads %h, expected 0", undefined[i], value));
    reg_write_expect(undefined[i], 32'hFFFF_FFFF, SLVERR);
  end
  reg_check(REG_COMMIT, 32'h0, "COMMIT read");
  reg_read(REG_ID | 12'h3, value);
  if (value[31:16] !== 16'hC5A1)
    fail($sformatf("address 003 reads %h, expected ID (address bits 1:0 ignored)", value));
  reg_write_expect(REG_ID, 32'h0, SLVERR);
  reg_write_expect(REG_STATUS, 32'hFFFF_FFFF, SLVERR);
  reg_write_expect(REG_SEARCH, 32'hFFFF_FFFF, SLVERR);
  reg_write_expect(REG_EVALUATED, 32'hFFFF_FFFF, SLVERR);
  reg_write_expect(REG_RESULT_LO, 32'hFFFF_FFFF, SLVERR);
  reg_write_expect(REG_RESULT_HI, 32'hFFFF_FFFF, SLVERR);
  read_id();

  // byte strobes
  reg_write(REG_PRIOR_CELL, 32'h1122_3344);
  reg_write_strobe(REG_PRIOR_CELL, 32'hAABB_CCDD, 4'b0101, OKAY, resp);
  reg_write_strobe(REG_PRIOR_CELL, 32'hEEFF_0011, 4'b1000, OKAY, resp);
  reg_check(REG_PRIOR_CELL, 32'hEEBB_33DD, "PRIOR_CELL after byte writes");
  reg_write_strobe(REG_TABLE + 12'd56, 32'h5566_7788, 4'b0011, OKAY, resp);
  reg_check(REG_TABLE + 12'd56, register_model(REG_TABLE + 12'd56), "TABLE[14] after a half write");
  reg_write_strobe(REG_ANGLES, 32'hFFFF_FF0B, 4'b0010, OKAY, resp);
  reg_check(REG_ANGLES, register_model(REG_ANGLES), "ANGLES after a write without its byte");
  reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
  reg_check(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE");
  reg_write(REG_IRQ_ENABLE, 32'h0);

  // COMMIT refused
  reg_write(REG_ANGLES, 32'h0);
  reg_write(REG_PRIOR_ANGLE, 32'h0);
  reg_write_expect(REG_COMMIT, 32'h1, SLVERR);
  reg_write(REG_ANGLES, 32'h3);
  reg_write(REG_PRIOR_ANGLE, 32'h3);
  reg_write_expect(REG_COMMIT, 32'h1, SLVERR);
  reg_check(REG_STATUS, 32'h0, "STATUS after refused COMMITs");
  reg_write(REG_PRIOR_ANGLE, 32'h2);
  reg_write_expect(REG_COMMIT, 32'h1, OKAY);
  reg_check(REG_STATUS, 32'h8, "STATUS after a COMMIT");

  // staging writes and COMMIT while cfg_pending
  reg_write_expect(REG_ANGLES, 32'h5, SLVERR);
  reg_write_expect(REG_PRIOR_ANGLE, 32'h1, SLVERR);
  reg_write_expect(REG_PRIOR_CELL, 32'h0, SLVERR);
  reg_write_expect(REG_TABLE + 12'd4, 32'h0, SLVERR);
  reg_write_expect(REG_COMMIT, 32'h1, SLVERR);
  registers_match_model("staging while cfg_pending");
  reg_check(REG_STATUS, 32'h8, "STATUS with cfg_pending");
endtask

// a scene for which the model's rule variant gives another result
function automatic bit variant_differs(int which);
  logic [63:0] spec_word;
  logic [63:0] variant_word;
  csm_scene::model_load_scene();
  csm_scene::grid_force_from_scene();
  spec_word = csm_model::model_match(csm_scene::scene_config);
  if (which == 0)
    csm_model::model_prune_rule = 1;
  else if (which == 1)
    csm_model::model_tie_rule = 1;
  else if (which == 2)
    csm_model::model_tie_rule = 2;
  else
    csm_model::model_edge_rule = 1;
  variant_word = csm_model::model_match(csm_scene::scene_config);
  csm_model::model_prune_rule = 0;
  csm_model::model_tie_rule = 0;
  csm_model::model_edge_rule = 0;
  return variant_word != spec_word;
endfunction

function automatic void scene_small(int points, int angles, int levels, int near_edge);
  int prior_x;
  int prior_y;
  int prior_angle;
  int step;
  if (levels == 0)
    csm_scene::grid_noise(255);
  else begin
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++)
        csm_scene::scene_grid[0][y][x] = csm_scene::random_range(0, 3) == 0 ? 8'(csm_scene::random_range(1, levels) * 40) : 8'd0;
  end
  csm_scene::grid_pool();
  prior_x = near_edge ? csm_scene::random_range(0, 6) : csm_scene::random_range(20, 100);
  prior_y = near_edge ? csm_scene::random_range(0, 6) : csm_scene::random_range(20, 100);
  prior_angle = csm_scene::random_range(0, angles - 1);
  step = csm_scene::random_range(2, 30);
  csm_scene::config_sweep(angles, prior_angle, real'(step) * csm_scene::PI / 1800.0, prior_x, prior_y);
  csm_scene::scan_random(points, near_edge ? 6 : 12);
endfunction

task automatic directed_match(int count, string what);
  int earlier;
  earlier = results_seen;
  queue_grid(-1, 0);
  wait_grid_sent(6000);
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(count, 1);
  wait_results(earlier + 1, 150000);
  $display("%s: %s, match of %0d cycles", what, pose_text(last_result_word), match_cycles_seen);
endtask

task automatic search_scene(int which, int points, int angles, int levels, int near_edge, string what);
  int tries;
  tries = 0;
  forever begin
    scene_small(points, angles, levels, near_edge);
    if (variant_differs(which))
      break;
    tries++;
    if (tries > 400)
      fail($sformatf("bench: no scene found for %s", what));
  end
  directed_match(points, what);
endtask

task automatic test_edges();
  int earlier;
  int resp;
  logic [31:0] value;
  watchdog_cycles = 600000;
  check_against_exhaustive = 1;

  register_map_checks();

  // R1, the review's case: best pose reads column 0 from a negative coordinate
  csm_scene::grid_fill(0);
  for (int y = 0; y < 128; y++) begin
    csm_scene::scene_grid[0][y][0] = 8'd250;
    csm_scene::scene_grid[0][y][4] = 8'd100;
  end
  csm_scene::grid_pool();
  csm_scene::config_sweep(1, 0, 0.0, 0, 0);
  csm_scene::scene_count = 16;
  for (int i = 0; i < 16; i++) begin
    csm_scene::scene_x[i] = 16'(4 * 256);
    csm_scene::scene_y[i] = 16'((40 + i) * 256);
  end
  // the pending configuration from the register checks goes first
  earlier = results_seen;
  queue_grid(-1, 0);
  queue_scan(16, 1);
  wait_results(earlier + 1, 20000);
  directed_match(16, "R1 west edge");
  if (last_result_word[47:32] != 16'd4000)
    fail($sformatf("R1 case: score %0d, expected 4000", last_result_word[47:32]));

  // R1 with random scenes against the west and south edges
  for (int k = 0; k < 2; k++)
    search_scene(3, 48, 3, 0, 1, "low-edge rule");

  // R12: prune tested at pop
  for (int k = 0; k < 2; k++)
    search_scene(0, 6, 2, 4, 0, "prune at pop");

  // ties in bound and score
  for (int k = 0; k < 2; k++)
    search_scene(1, 3, 2, 1, 0, "ties, row before column");
  search_scene(2, 3, 4, 1, 0, "ties, lowest angle");

  // half cells at the prior heading, cos 0x4000
  csm_scene::grid_noise(255);
  csm_scene::grid_pool();
  csm_scene::config_sweep(3, 1, 0.02, 60, 60);
  csm_scene::scene_count = 32;
  for (int i = 0; i < 32; i++) begin
    csm_scene::scene_x[i] = 16'(csm_scene::random_range(-40, 40) * 256 + 128);
    csm_scene::scene_y[i] = 16'(csm_scene::random_range(-40, 40) * 256 + (i % 2 == 0 ? 128 : -128));
  end
  directed_match(32, "half cells");

  // one point with point_first and point_last, one angle
  scene_small(1, 1, 0, 0);
  directed_match(1, "one point, one angle");
  csm_scene::grid_rooms();
  scene_rooms_scan(256, 15, 8);
  directed_match(256, "256 points, 15 angles");
  scene_rooms_scan(256, 1, 8);
  directed_match(256, "256 points, one angle");
  scene_rooms_scan(1, 15, 0);
  directed_match(1, "one point, 15 angles");

  // R9: 300 points, then a scan that must be intact
  clear_events();
  scene_rooms_scan(256, 8, 8);
  earlier = results_seen;
  write_config(csm_scene::scene_config, 0);
  commit();
  for (int i = 256; i < 300; i++) begin
    csm_scene::scene_x[i] = 16'(csm_scene::random_word());
    csm_scene::scene_y[i] = 16'(csm_scene::random_word());
  end
  queue_scan(300, 1);
  wait_results(earlier + 1, 40000);
  wait_points_sent(2000);
  check_settled("300-point scan");
  clear_events();
  scene_rooms_scan(200, 8, 8);
  match_scene(200, 40000);

  // point_first ends the dropping after a 256th point, with no event
  clear_events();
  scene_rooms_scan(256, 4, 8);
  earlier = results_seen;
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(270, 0);
  wait_points_sent(20000);
  wait_core(20);
  check_settled("after points dropped past the 256th");
  clear_events();
  scene_rooms_scan(64, 4, 8);
  queue_scan(64, 1);
  wait_not_pending();
  write_config(csm_scene::scene_config, 0);
  commit();
  wait_results(earlier + 2, 60000);
  check_settled("point_first after a 256th point");
  clear_events();

  // loose bounds: most coarse nodes expand, in order
  scene_small(8, 15, 0, 0);
  directed_match(8, "noise grid, 15 angles");
  scene_small(8, 15, 1, 0);
  directed_match(8, "sparse grid, 15 angles");
  csm_scene::grid_rooms();
  load_grid(6000);

  // restart: point_first in mid-scan
  clear_events();
  scene_rooms_scan(150, 8, 8);
  earlier = results_seen;
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(90, 0);
  queue_scan(150, 1);
  wait_results(earlier + 1, 40000);
  check_settled("restart");
  clear_events();

  // grid_tlast early, then missing: no match until a whole load
  scene_rooms_scan(64, 4, 8);
  earlier = results_seen;
  queue_grid(1000, 0);
  wait_grid_sent(4000);
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(64, 1);
  wait_points_sent(2000);
  expect_no_result(3000);
  check_settled("grid_tlast early");
  csm_scene::grid_noise(200);
  csm_scene::grid_pool();
  queue_grid(-1, 1);
  queue_grid_beats(37, 1);
  wait_grid_sent(6000);
  expect_no_result(500);
  check_settled("grid_tlast missing");
  queue_grid(-1, 1);
  queue_grid(-1, 0);
  wait_grid_sent(10000);
  expect_no_result(500);
  check_settled("grid_tlast missing, then a tail as long as a whole load");
  csm_scene::grid_rooms();
  queue_grid(-1, 0);
  wait_results(earlier + 1, 40000);
  check_settled("load after the faults");
  check_counters("edges");
endtask

// random gaps on every port
task automatic test_backpressure();
  int scans;
  int earlier;
  logic [31:0] status;
  watchdog_cycles = 500000;
  point_gap_max = 5;
  grid_gap_max = 3;
  result_gap_max = 3;
  axi_valid_delay_max = 4;
  axi_ready_delay_max = 4;
  scans = 8;

  read_id();
  csm_scene::grid_rooms();
  load_grid(12000);
  earlier = results_seen;
  for (int s = 0; s < scans; s++) begin
    int count;
    int angles;
    count = csm_scene::random_range(0, 3) == 0 ? csm_scene::random_range(1, 20) : csm_scene::random_range(20, 256);
    angles = csm_scene::random_range(1, 15);
    if (s % 3 == 2)
      scene_random_scan(count, angles);
    else
      scene_rooms_scan(count, angles, 8);
    hold_scene(s);
  end
  use_scene(0);
  write_config(csm_scene::scene_config, 1);
  commit();
  for (int s = 0; s < scans; s++) begin
    use_scene(s);
    queue_scan(held_count[s], 1);
  end
  for (int s = 1; s < scans; s++) begin
    if (s == 4) begin
      csm_scene::grid_rooms();
      queue_grid(-1, 0);
    end
    wait_not_pending();
    use_scene(s);
    write_config(csm_scene::scene_config, 0);
    commit();
  end
  wait_results(earlier + scans, 60000 * scans);
  wait_until_loads(2, 20000);
  result_gap_max = 0;
  check_counters("backpressure");
  check_settled("backpressure");

  // a result held at the port: the next match runs, then waits with busy high and grid_tready low
  result_stall = 1;
  earlier = results_seen;
  csm_scene::grid_rooms();
  scene_rooms_scan(64, 4, 8);
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(64, 1);
  wait_match_running(8000);
  wait_core(20);
  status_read(status);
  if (!status[STATUS_BUSY] || !status[STATUS_LOADED] || status[STATUS_PENDING])
    fail($sformatf("STATUS reads %b during a match", status[5:0]));
  wait_not_pending();
  scene_rooms_scan(48, 3, 8);
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(48, 1);
  wait_core(6000);
  if (!result_valid || !match_running || grid_tready)
    fail("with the result port held, the next match should wait to write its result");
  status_read(status);
  if (status[5:0] !== 6'b100101)
    fail($sformatf("STATUS reads %b with a result held and the next match waiting, expected 100101", status[5:0]));
  if (results_seen != earlier)
    fail("a result was taken while result_ready was low");
  result_stall = 0;
  wait_results(earlier + 2, 20000);
  check_settled("backpressure end");
endtask

// lookups that meet in one bank or one word, and a corridor
task automatic test_bank_stress();
  int row;
  int word;
  watchdog_cycles = 500000;
  read_id();

  csm_scene::grid_noise(255);
  csm_scene::grid_pool();
  load_grid(6000);

  // one bank: rows alike in their low four bits, columns of one word
  row = csm_scene::random_range(0, 15);
  word = csm_scene::random_range(0, 3);
  csm_scene::config_sweep(1, 0, 0.0, 0, 0);
  csm_scene::scene_count = 256;
  for (int i = 0; i < 256; i++) begin
    int column;
    int band;
    column = 32 * word + csm_scene::random_range(8, 23);
    csm_scene::scene_x[i] = 16'(column * 256 + csm_scene::random_range(0, 255));
    band = row + 16 * csm_scene::random_range(0, 7);
    csm_scene::scene_y[i] = 16'(band * 256 + csm_scene::random_range(0, 255));
  end
  match_scene(256, 40000);
  check_counters("one bank");

  // one word: a single row, one column word
  csm_scene::scene_count = 256;
  for (int i = 0; i < 256; i++) begin
    csm_scene::scene_x[i] = 16'((32 * word + csm_scene::random_range(8, 23)) * 256);
    csm_scene::scene_y[i] = 16'((64 + row) * 256 + 128);
  end
  match_scene(256, 40000);
  check_counters("one word");

  // the same over three angles near the identity
  csm_scene::config_sweep(3, 1, 0.005, 0, 0);
  match_scene(256, 40000);

  // corridor: consecutive rows
  csm_scene::grid_corridor();
  load_grid(6000);
  for (int k = 0; k < 2; k++) begin
    csm_scene::config_sweep(15, 7, 0.6 * csm_scene::PI / 180.0, 64, 40 + 40 * k);
    csm_scene::scan_rays(256, csm_scene::random_range(0, 14), csm_scene::random_range(-6, 5), csm_scene::random_range(-6, 5), 0.8);
    match_scene(256, 60000);
    check_counters("corridor");
  end
  check_settled("bank_stress end");
endtask

task automatic run_test(string name);
  case (name)
    "workload":      test_workload();
    "idle":          test_idle();
    "partial":       test_partial();
    "resets":        test_resets();
    "crossings":     test_crossings();
    "grid_vs_match": test_grid_vs_match();
    "edges":         test_edges();
    "backpressure":  test_backpressure();
    "bank_stress":   test_bank_stress();
    default:         fail($sformatf("unknown test %s", name));
  endcase
endtask
