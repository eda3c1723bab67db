// sequences shared by the tests

task automatic read_id();
  logic [31:0] id;
  reg_read(REG_ID, id);
  if (id[31:16] !== 16'hC5A1)
    fail($sformatf("ID[31:16] reads %h, expected c5a1", id[31:16]));
  if (id[15:8] !== 8'd8)
    fail($sformatf("ID banks field reads %0d, expected 8", id[15:8]));
  if (id[7:0] < 6 || id[7:0] > 12)
    fail($sformatf("ID LANES field reads %0d, outside 6 to 12", id[7:0]));
  lanes = int'(id[7:0]);
endtask

task automatic wait_until_loads(int count, int limit);
  int waited;
  waited = 0;
  while (grid_loads_done < count) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("grid load %0d not taken within %0d core cycles (beats left %0d, grid_tready %b)",
                     count, limit, grid_queue.size(), grid_tready));
  end
endtask

task automatic wait_grid_sent(int limit);
  int waited;
  waited = 0;
  while (grid_queue.size() > 0 || (grid_tvalid && !grid_tready)) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("grid beats not taken within %0d core cycles (%0d left)", limit, grid_queue.size()));
  end
  @(posedge core_clk);
endtask

task automatic wait_points_sent(int limit);
  int waited;
  waited = 0;
  while (point_queue.size() > 0 || point_valid) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("points not taken within %0d core cycles (%0d left, point_ready %b)",
                     limit, point_queue.size(), point_ready));
  end
endtask

task automatic load_grid(int limit);
  int earlier;
  earlier = grid_loads_done;
  queue_grid(-1, 0);
  wait_until_loads(earlier + 1, limit);
endtask

task automatic wait_results(int count, int limit);
  int waited;
  waited = 0;
  while (results_seen < count) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("result %0d not seen within %0d core cycles (matches started %0d, scans accepted %0d)",
                     count, limit, matches_started, scans_accepted));
  end
endtask

// no result for a while, and the status that explains it
task automatic expect_no_result(int cycles);
  int earlier;
  earlier = results_seen;
  wait_core(cycles);
  if (results_seen != earlier || result_valid)
    fail("a result came out where none was due");
endtask

// status, events and irq once the block has settled
task automatic check_settled(string what);
  logic [31:0] status;
  logic [31:0] events;
  logic [31:0] want;
  wait_core(24);
  status_read(status);
  want = '0;
  want[STATUS_LOADED] = grid_loaded_model;
  want[STATUS_LOADING] = grid_beat != 0 || grid_discard;
  want[STATUS_BUSY] = match_running;
  want[STATUS_PENDING] = config_queue.size() > 0;
  want[STATUS_WAITING] = scans_waiting > 0;
  want[STATUS_RESULT] = result_valid;
  if (status !== want)
    fail($sformatf("%s: STATUS reads %b, expected %b (bits result, waiting, pending, busy, loading, loaded)",
                   what, status[5:0], want[5:0]));
  reg_read(REG_EVENTS, events);
  if (events !== {27'd0, events_model})
    fail($sformatf("%s: EVENTS reads %b, expected %b (bits grid_done, restart, overflow, grid_error, done)",
                   what, events[4:0], events_model));
  wait_cfg(2);
  if (irq !== |(events_model & irq_enable_model))
    fail($sformatf("%s: irq is %b with EVENTS %b and IRQ_ENABLE %b", what, irq, events_model, irq_enable_model));
endtask

task automatic clear_events();
  reg_write(REG_EVENTS, 32'h1F);
endtask

// last match's counters against the port view
task automatic check_counters(string what);
  logic [31:0] value;
  longint work;
  reg_check(REG_RESULT_LO, last_result_word[31:0], {what, ": RESULT_LO"});
  reg_check(REG_RESULT_HI, last_result_word[63:32], {what, ": RESULT_HI"});
  work = longint'(last_result_word[63:48]) * longint'(last_result_points);
  reg_check(REG_EVALUATED, 32'(work), {what, ": POINTS_EVALUATED"});
  reg_read(REG_SEARCH, value);
  // the port shows the match start only to within one cycle
  if (longint'(value) != match_cycles_seen && longint'(value) != match_cycles_seen + 1)
    fail($sformatf("%s: SEARCH_CYCLES reads %0d, grid_tready was low for %0d cycles of the match",
                   what, value, match_cycles_seen));
endtask

// a scene's scan, its configuration, and the result
task automatic match_scene(int count, int limit);
  int earlier;
  earlier = results_seen;
  write_config(csm_scene::scene_config, 0);
  commit();
  queue_scan(count, 1);
  wait_results(earlier + 1, limit);
endtask

task automatic registers_cleared(string what);
  reg_check(REG_STATUS, 32'h0, {what, ": STATUS"});
  reg_check(REG_EVENTS, 32'h0, {what, ": EVENTS"});
  reg_check(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
  reg_check(REG_ANGLES, 32'h0, {what, ": ANGLES"});
  reg_check(REG_PRIOR_ANGLE, 32'h0, {what, ": PRIOR_ANGLE"});
  reg_check(REG_PRIOR_CELL, 32'h0, {what, ": PRIOR_CELL"});
  reg_check(REG_SEARCH, 32'h0, {what, ": SEARCH_CYCLES"});
  reg_check(REG_EVALUATED, 32'h0, {what, ": POINTS_EVALUATED"});
  reg_check(REG_RESULT_LO, 32'h0, {what, ": RESULT_LO"});
  reg_check(REG_RESULT_HI, 32'h0, {what, ": RESULT_HI"});
  for (int a = 0; a < 15; a++)
    reg_check(REG_TABLE + 12'(4 * a), 32'h0, {what, $sformatf(": TABLE[%0d]", a)});
endtask

task automatic registers_match_model(string what);
  reg_check(REG_IRQ_ENABLE, register_model(REG_IRQ_ENABLE), {what, ": IRQ_ENABLE"});
  reg_check(REG_ANGLES, register_model(REG_ANGLES), {what, ": ANGLES"});
  reg_check(REG_PRIOR_ANGLE, register_model(REG_PRIOR_ANGLE), {what, ": PRIOR_ANGLE"});
  reg_check(REG_PRIOR_CELL, register_model(REG_PRIOR_CELL), {what, ": PRIOR_CELL"});
  for (int a = 0; a < 15; a++)
    reg_check(REG_TABLE + 12'(4 * a), register_model(REG_TABLE + 12'(4 * a)), {what, $sformatf(": TABLE[%0d]", a)});
endtask

// scenes used by several tests

function automatic void scene_rooms_scan(int count, int angles, int noise_tenths);
  int prior_x;
  int prior_y;
  int prior_angle;
  int true_angle;
  int true_x;
  int true_y;
  prior_x = csm_scene::random_range(24, 100);
  prior_y = csm_scene::random_range(24, 100);
  prior_angle = angles / 2;
  csm_scene::config_sweep(angles, prior_angle, 0.6 * csm_scene::PI / 180.0, prior_x, prior_y);
  true_angle = csm_scene::random_range(0, angles - 1);
  true_x = csm_scene::random_range(-7, 6);
  true_y = csm_scene::random_range(-7, 6);
  csm_scene::scan_rays(count, true_angle, true_x, true_y, real'(noise_tenths) / 10.0);
endfunction

function automatic void scene_random_scan(int count, int angles);
  int prior_x;
  int prior_y;
  int prior_angle;
  int step;
  prior_angle = csm_scene::random_range(0, angles - 1);
  step = csm_scene::random_range(1, 40);
  prior_x = csm_scene::random_range(-10, 137);
  prior_y = csm_scene::random_range(-10, 137);
  csm_scene::config_sweep(angles, prior_angle, real'(step) * csm_scene::PI / 1800.0, prior_x, prior_y);
  csm_scene::scan_random(count, csm_scene::random_range(2, 90));
endfunction
