// point, grid and result agents, reset pins and the port-level model of the block

// one random stream per driver, so that the scenes do not depend on the order of processes
int unsigned point_stream;
int unsigned grid_stream;
int unsigned result_stream;
int unsigned write_stream;
int unsigned read_stream;

function automatic int unsigned draw(inout int unsigned state);
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state;
endfunction

function automatic int draw_range(inout int unsigned state, input int low, input int high);
  return low + int'(draw(state) % (high - low + 1));
endfunction

function automatic void streams_seed(int unsigned base);
  point_stream = base ^ 32'h5bd1e995;
  grid_stream = base ^ 32'h27d4eb2f;
  result_stream = base ^ 32'h165667b1;
  write_stream = base ^ 32'hd3a2646c;
  read_stream = base ^ 32'hfd7046c5;
endfunction

// reset pins
realtime core_fall_at;
realtime core_release_at;
realtime cfg_fall_at;
realtime cfg_release_at;
int      core_resets;
int      cfg_resets;

// point sender
logic [33:0] point_queue [$];
int          point_gap_max;
int          point_gap;
bit          point_hold;

// grid sender
logic [256:0] grid_queue [$];
int           grid_gap_max;
int           grid_gap;
bit           grid_hold;

// result receiver
int result_gap_max;
bit result_stall;

// point input model
bit          point_dropping;
bit          point_overflow;
int          point_count;
logic [15:0] building_x [0:255];
logic [15:0] building_y [0:255];
logic [15:0] scan_ring_x [0:7][0:255];
logic [15:0] scan_ring_y [0:7][0:255];
int          scan_ring_count [0:7];
int          scan_head;
int          scans_waiting;
int          scans_accepted;

// grid loader model
int          grid_beat;
bit          grid_discard;
bit          grid_loaded_model;
int          grid_loads_done;
longint      grid_load_first_cycle;
longint      grid_load_done_cycle;
logic [7:0]  grid_building [0:3][0:127][0:127];

// configuration and events model
match_config_t staging_model;
match_config_t config_queue [$];
match_config_t commit_tentative;
bit            commit_tentative_valid;
bit            commit_tentative_used;
logic [4:0]    irq_enable_model;
logic [4:0]    events_model;

localparam int EVENT_DONE     = 0;
localparam int EVENT_GRID_ERR = 1;
localparam int EVENT_OVERFLOW = 2;
localparam int EVENT_RESTART  = 3;
localparam int EVENT_GRID_OK  = 4;

// matches and results
logic [63:0] expect_word [$];
int          expect_points [$];
longint      match_starts [$];
realtime     restart_seen_at;
int          matches_started;
longint      match_start_cycle;
longint      match_cycles_seen;
bit          match_running;
bit          tready_before;
int          results_seen;
longint      result_cycle [$];
longint      result_work [$];
logic [63:0] last_result_word;
int          last_result_points;
bit          check_against_exhaustive;
int          busy_cycles;

// output hold rules
bit          result_before_valid;
bit          result_before_ready;
logic [63:0] result_before_data;
bit          core_pin_before;

realtime reset_bound;

function automatic void ports_init();
  point_valid = 1'b0;
  point_data = '0;
  point_first = 1'b0;
  point_last = 1'b0;
  result_ready = 1'b0;
  grid_tvalid = 1'b0;
  grid_tdata = '0;
  grid_tlast = 1'b0;
  point_queue.delete();
  grid_queue.delete();
  point_gap_max = 0;
  point_gap = 0;
  point_hold = 0;
  grid_gap_max = 0;
  grid_gap = 0;
  grid_hold = 0;
  result_gap_max = 0;
  result_stall = 0;
  core_fall_at = 0;
  core_release_at = 0;
  cfg_fall_at = 0;
  cfg_release_at = 0;
  core_resets = 0;
  cfg_resets = 0;
  scans_accepted = 0;
  grid_loads_done = 0;
  grid_load_first_cycle = 0;
  grid_load_done_cycle = 0;
  matches_started = 0;
  match_start_cycle = 0;
  match_cycles_seen = 0;
  match_running = 0;
  tready_before = 0;
  results_seen = 0;
  result_cycle.delete();
  result_work.delete();
  last_result_word = '0;
  last_result_points = 0;
  check_against_exhaustive = 0;
  busy_cycles = 0;
  match_starts.delete();
  restart_seen_at = 0;
  result_before_valid = 0;
  result_before_ready = 0;
  result_before_data = '0;
  core_pin_before = 0;
  point_ready_mid = 0;
  grid_tready_mid = 0;
  csm_model::model_prune_rule = 0;
  csm_model::model_tie_rule = 0;
  csm_model::model_edge_rule = 0;
  model_reset_core();
endfunction

// what a core reset leaves
function automatic void model_reset_core();
  point_dropping = 1;
  point_overflow = 0;
  point_count = 0;
  scan_head = 0;
  scans_waiting = 0;
  grid_beat = 0;
  grid_discard = 0;
  grid_loaded_model = 0;
  staging_model = '0;
  config_queue.delete();
  commit_tentative = '0;
  commit_tentative_valid = 0;
  commit_tentative_used = 0;
  irq_enable_model = '0;
  events_model = '0;
  expect_word.delete();
  expect_points.delete();
  match_running = 0;
endfunction

// senders and receiver

// drivers change a quarter cycle after the rising edge, monitors sample at the falling edge
bit point_ready_mid;
bit grid_tready_mid;

task automatic core_step();
  @(posedge core_clk);
  #(core_period / 4.0);
endtask

always begin
  core_step();
  if (!point_valid || point_ready_mid) begin
    if (point_gap > 0) begin
      point_gap--;
      point_valid = 1'b0;
      point_data = draw(point_stream);
      point_first = draw(point_stream) % 2;
      point_last = draw(point_stream) % 2;
    end else if (point_queue.size() > 0 && !point_hold) begin
      logic [33:0] beat;
      beat = point_queue.pop_front();
      point_valid = 1'b1;
      point_first = beat[33];
      point_last = beat[32];
      point_data = beat[31:0];
      if (point_gap_max > 0 && draw(point_stream) % 2 == 0)
        point_gap = draw_range(point_stream, 1, point_gap_max);
    end else begin
      point_valid = 1'b0;
      point_data = draw(point_stream);
      point_first = draw(point_stream) % 2;
      point_last = draw(point_stream) % 2;
    end
  end
end

always begin
  core_step();
  if (!grid_tvalid || grid_tready_mid) begin
    if (grid_gap > 0) begin
      grid_gap--;
      grid_tvalid = 1'b0;
      grid_tlast = draw(grid_stream) % 2;
      grid_tdata[31:0] = draw(grid_stream);
    end else if (grid_queue.size() > 0 && !grid_hold) begin
      logic [256:0] beat;
      beat = grid_queue.pop_front();
      grid_tvalid = 1'b1;
      grid_tlast = beat[256];
      grid_tdata = beat[255:0];
      if (grid_gap_max > 0 && draw(grid_stream) % 2 == 0)
        grid_gap = draw_range(grid_stream, 1, grid_gap_max);
    end else begin
      grid_tvalid = 1'b0;
      grid_tlast = draw(grid_stream) % 2;
      grid_tdata[31:0] = draw(grid_stream);
    end
  end
end

always begin
  core_step();
  if (result_stall)
    result_ready = 1'b0;
  else if (result_gap_max == 0)
    result_ready = 1'b1;
  else
    result_ready = draw_range(result_stream, 0, result_gap_max) == 0;
end

// port-level model

function automatic void accept_point(logic first, logic last, logic [31:0] data);
  if (point_dropping) begin
    if (!first)
      return;
    point_dropping = 0;
  end
  if (point_overflow && !first) begin
    events_model[EVENT_OVERFLOW] = 1;
    if (last)
      point_overflow = 0;
    return;
  end
  point_overflow = 0;
  if (first) begin
    if (point_count > 0) begin
      events_model[EVENT_RESTART] = 1;
      restart_seen_at = $realtime;
    end
    point_count = 0;
  end else if (point_count == 0) begin
    // a point outside any scan is dropped with no event
    return;
  end
  building_x[point_count] = data[15:0];
  building_y[point_count] = data[31:16];
  point_count++;
  if (last || point_count == 256) begin
    int slot;
    if (point_count == 256 && !last)
      point_overflow = 1;
    if (scans_waiting >= 8)
      fail("bench: more than eight scans accepted and not matched");
    slot = (scan_head + scans_waiting) % 8;
    for (int i = 0; i < 256; i++) begin
      scan_ring_x[slot][i] = building_x[i];
      scan_ring_y[slot][i] = building_y[i];
    end
    scan_ring_count[slot] = point_count;
    scans_waiting++;
    scans_accepted++;
    point_count = 0;
  end
endfunction

function automatic void accept_beat(logic last, logic [255:0] data);
  int level;
  int row;
  int word;
  if (grid_discard) begin
    if (last) begin
      grid_discard = 0;
      grid_beat = 0;
    end
    return;
  end
  if (grid_beat == 0) begin
    grid_loaded_model = 0;
    grid_load_first_cycle = cycle;
  end
  level = grid_beat >> 9;
  row = (grid_beat >> 2) & 127;
  word = grid_beat & 3;
  for (int j = 0; j < 32; j++)
    grid_building[level][row][32*word + j] = data[8*j +: 8];
  if (last && grid_beat == 2047) begin
    for (int h = 0; h < 4; h++)
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 128; x++)
          csm_model::grid_force[h][y][x] = grid_building[h][y][x];
    grid_loaded_model = 1;
    grid_loads_done++;
    grid_load_done_cycle = cycle;
    events_model[EVENT_GRID_OK] = 1;
    grid_beat = 0;
  end else if (last) begin
    events_model[EVENT_GRID_ERR] = 1;
    grid_beat = 0;
  end else if (grid_beat == 2047) begin
    events_model[EVENT_GRID_ERR] = 1;
    grid_discard = 1;
    grid_beat = 0;
  end else
    grid_beat++;
endfunction

function automatic string pose_text(logic [63:0] word);
  string text;
  text = $sformatf("angle %0d dx %0d dy %0d score %0d nodes %0d",
                   word[19:16], $signed(word[7:0]), $signed(word[15:8]), word[47:32], word[63:48]);
  if (word[31:20] != 0)
    text = {text, " (bits 31:20 not zero)"};
  return text;
endfunction

function automatic void start_match();
  match_config_t cfg;
  logic [63:0] word;
  int slot;
  if (scans_waiting == 0)
    fail("grid_tready fell outside a load (a match start) with no complete scan accepted");
  if (!grid_loaded_model)
    fail("grid_tready fell outside a load (a match start) while no grid is loaded");
  if (config_queue.size() > 0)
    cfg = config_queue.pop_front();
  else if (commit_tentative_valid && !commit_tentative_used) begin
    cfg = commit_tentative;
    commit_tentative_used = 1;
  end else
    fail("grid_tready fell outside a load (a match start) with no committed configuration");
  slot = scan_head;
  scan_head = (scan_head + 1) % 8;
  scans_waiting--;
  csm_model::model_count = scan_ring_count[slot];
  for (int i = 0; i < 256; i++) begin
    csm_model::model_px[i] = int'(signed'(scan_ring_x[slot][i]));
    csm_model::model_py[i] = int'(signed'(scan_ring_y[slot][i]));
  end
  word = csm_model::model_match(cfg);
  if (check_against_exhaustive) begin
    logic [63:0] full;
    full = csm_model::model_exhaustive(cfg);
    if (full[47:0] != word[47:0])
      fail($sformatf("bench: the search model gives %s, every leaf gives %s", pose_text(word), pose_text(full)));
  end
  expect_word.push_back(word);
  expect_points.push_back(scan_ring_count[slot]);
  matches_started++;
  match_start_cycle = cycle;
  match_starts.push_back(cycle);
  match_running = 1;
  $display("match %0d starts at cycle %0d: %0d points", matches_started - 1, cycle, csm_model::model_count);
endfunction

// core clock monitor, in mid-cycle: reset rules, models, match starts and results
always @(negedge core_clk) begin
  realtime now;
  now = $realtime;

  // nothing is judged before the power-on reset has acted
  if (now <= reset_bound) begin
    core_pin_before = core_rst_n;
    point_ready_mid = 0;
    grid_tready_mid = 0;
  end else begin

  // no ready while the logic behind it is in reset
  if (!core_rst_n && now - core_fall_at > reset_bound) begin
    if (point_ready)
      fail("point_ready high while the core is in reset");
    if (grid_tready)
      fail("grid_tready high while the core is in reset");
    if (result_valid)
      fail("result_valid high while the core is in reset");
  end
  if (core_rst_n && core_resets > 0 && !test_mode && now - core_release_at < 3.0 * core_period) begin
    if (point_ready)
      fail("point_ready high within three core cycles of the core reset's end, before its synchronizer can release");
    if (grid_tready)
      fail("grid_tready high within three core cycles of the core reset's end, before its synchronizer can release");
  end

  if (core_rst_n && !core_pin_before && core_resets > 0)
    model_reset_core();

  if (grid_tvalid && grid_tready)
    accept_beat(grid_tlast, grid_tdata);
  if (point_valid && point_ready)
    accept_point(point_first, point_last, point_data);

  if (core_rst_n && core_pin_before) begin
    if (tready_before && !grid_tready && grid_beat == 0 && !grid_discard)
      start_match();
    if (!tready_before && grid_tready && match_running) begin
        match_running = 0;
      match_cycles_seen = cycle - match_start_cycle;
    end
  end
  if (match_running)
    busy_cycles++;

  if (result_valid && result_ready) begin
    logic [63:0] want;
    if (expect_word.size() == 0)
      fail($sformatf("result %s transferred with no match started", pose_text(result_data)));
    want = expect_word.pop_front();
    last_result_points = expect_points.pop_front();
    if (result_data !== want)
      fail($sformatf("result %0d: expected %s, seen %s (raw %h, expected %h)",
                     results_seen, pose_text(want), pose_text(result_data), result_data, want));
    $display("result %0d at cycle %0d: %s", results_seen, cycle, pose_text(result_data));
    results_seen++;
    last_result_word = result_data;
    events_model[EVENT_DONE] = 1;
    result_cycle.push_back(cycle);
    result_work.push_back(longint'(want[63:48]) * longint'(last_result_points));
  end

  // result holds until taken
  if (core_rst_n && core_pin_before && result_before_valid && !result_before_ready) begin
    if (!result_valid)
      fail("result_valid fell before result_ready");
    else if (result_data !== result_before_data)
      fail($sformatf("result_data changed while waiting for result_ready: %h then %h", result_before_data, result_data));
  end

  result_before_valid = result_valid;
  result_before_ready = result_ready;
  result_before_data = result_data;
  tready_before = grid_tready;
  core_pin_before = core_rst_n;
  point_ready_mid = point_ready;
  grid_tready_mid = grid_tready;
  end
end

// reset pins: asserted and released at an offset after a cfg_clk rising edge

task automatic core_reset_assert(real offset_ns);
  @(posedge cfg_clk);
  #(offset_ns);
  core_rst_n = 1'b0;
  core_fall_at = $realtime;
  core_resets++;
endtask

task automatic core_reset_release(real offset_ns);
  @(posedge cfg_clk);
  #(offset_ns);
  core_rst_n = 1'b1;
  core_release_at = $realtime;
endtask

task automatic cfg_reset_assert(real offset_ns);
  @(posedge cfg_clk);
  #(offset_ns);
  cfg_rst_n = 1'b0;
  cfg_fall_at = $realtime;
  cfg_resets++;
endtask

task automatic cfg_reset_release(real offset_ns);
  @(posedge cfg_clk);
  #(offset_ns);
  cfg_rst_n = 1'b1;
  cfg_release_at = $realtime;
endtask

task automatic wait_core(int cycles);
  repeat (cycles) @(posedge core_clk);
endtask

task automatic wait_cfg(int cycles);
  repeat (cycles) @(posedge cfg_clk);
endtask

// both pins low from time zero; release cfg first, then core
task automatic power_on_reset();
  reset_bound = 9.0 * core_period;
  wait_cfg(12);
  cfg_reset_release(0.25 * core_period);
  wait_cfg(3);
  core_reset_release(1.25 * core_period);
  core_resets = 1;
  cfg_resets = 1;
  wait_cfg(6);
endtask

// senders' queues

function automatic void queue_scan(int count, bit last_flag);
  for (int i = 0; i < count; i++) begin
    logic [33:0] beat;
    beat[33] = i == 0;
    beat[32] = last_flag && i == count - 1;
    beat[31:0] = {csm_scene::scene_y[i % 300], csm_scene::scene_x[i % 300]};
    point_queue.push_back(beat);
  end
endfunction

function automatic void queue_grid(int fault_beat, bit missing_last);
  for (int k = 0; k < 2048; k++) begin
    logic [256:0] beat;
    beat[255:0] = csm_scene::grid_beat(k);
    beat[256] = k == 2047 && !missing_last;
    if (k == fault_beat)
      beat[256] = 1'b1;
    grid_queue.push_back(beat);
    if (k == fault_beat)
      break;
  end
endfunction

function automatic void queue_grid_beats(int count, bit last_on_final);
  for (int k = 0; k < count; k++) begin
    logic [256:0] beat;
    beat[255:0] = {8{csm_scene::random_word()}};
    beat[256] = last_on_final && k == count - 1;
    grid_queue.push_back(beat);
  end
endfunction
