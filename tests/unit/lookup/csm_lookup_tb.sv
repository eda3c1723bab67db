module csm_lookup_tb #(
  parameter int LANES = csm_pkg::LANES,
  parameter int QUEUE_DEPTH = 6,
  parameter int WINDOW = 4
);

  localparam int POINT_RANDOM = 0;
  localparam int POINT_EDGE = 1;
  localparam int POINT_ONE_WORD = 2;
  localparam int POINT_ONE_BANK = 3;
  localparam int POINT_ONE_CELL = 4;
  localparam int POINT_ROOM = 5;
  localparam int POINT_CORRIDOR = 6;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         grid_wr_en;
  logic [2:0]   grid_wr_bank;
  logic [7:0]   grid_wr_addr;
  logic [255:0] grid_wr_data;
  logic         cand_valid;
  logic         cand_ready;
  logic [3:0]   cand_angle;
  logic [1:0]   cand_level;
  logic signed [4:0] cand_dx;
  logic signed [4:0] cand_dy;
  logic [8:0]   point_count;
  logic         point_rd_en;
  logic [7:0]   point_rd_addr;
  logic [255:0] point_rd_x;
  logic [255:0] point_rd_y;
  logic         score_valid;
  logic [15:0]  score;
  logic         idle;

  logic [7:0]   grid [4][128][128];
  logic [15:0]  point_x [16][256];
  logic [15:0]  point_y [16][256];

  int           pending_angle [$];
  int           pending_level [$];
  int           pending_dx [$];
  int           pending_dy [$];
  int           expected [$];
  int           stall_percent;
  int           errors;
  int           scores_checked;
  int           points_scored;
  bit           presenting;
  bit           read_last;
  bit           odd_cycle;
  longint       cycle;
  longint       accept_cycle;
  longint       first_read_cycle;
  longint       score_cycle;
  int           seed;

  csm_lookup #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .WINDOW      (WINDOW)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .grid_wr_en    (grid_wr_en),
    .grid_wr_bank  (grid_wr_bank),
    .grid_wr_addr  (grid_wr_addr),
    .grid_wr_data  (grid_wr_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_angle    (cand_angle),
    .cand_level    (cand_level),
    .cand_dx       (cand_dx),
    .cand_dy       (cand_dy),
    .point_count   (point_count),
    .point_rd_en   (point_rd_en),
    .point_rd_addr (point_rd_addr),
    .point_rd_x    (point_rd_x),
    .point_rd_y    (point_rd_y),
    .score_valid   (score_valid),
    .score         (score),
    .idle          (idle)
  );

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("ERROR watchdog expired");
    $fatal(1, "BENCH FAIL");
  end

  // reference score
  function automatic int model_score(int angle, int level, int dx, int dy, int points);
    int total;
    int cx;
    int cy;
    int low;
    total = 0;
    low = -(1 << level);
    for (int i = 0; i < points; i++) begin
      cx = int'(signed'(point_x[angle][i])) + dx;
      cy = int'(signed'(point_y[angle][i])) + dy;
      if (cx > low && cx <= 127 && cy > low && cy <= 127) begin
        total += grid[level][(cy < 0) ? 0 : cy][(cx < 0) ? 0 : cx];
      end
    end
    return total;
  endfunction

  // point store: data in the cycle after the read only, reads in even cycles after reset
  always @(posedge clk) begin
    read_last <= point_rd_en;
    odd_cycle <= rst ? 1'b0 : ~odd_cycle;
    if (point_rd_en) begin
      if (read_last) begin
        errors++;
        $display("ERROR point_rd_en asserted two cycles in a row at cycle %0d", cycle);
      end
      if (odd_cycle) begin
        errors++;
        $display("ERROR point_rd_en asserted in an odd cycle at cycle %0d", cycle);
      end
      if (first_read_cycle < 0) begin
        first_read_cycle = cycle;
      end
      for (int i = 0; i < 16; i++) begin
        point_rd_x[16*i +: 16] <= point_x[point_rd_addr[7:4]][16*point_rd_addr[3:0] + i];
        point_rd_y[16*i +: 16] <= point_y[point_rd_addr[7:4]][16*point_rd_addr[3:0] + i];
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        point_rd_x[32*i +: 32] <= $urandom;
        point_rd_y[32*i +: 32] <= $urandom;
      end
    end
  end

  // candidate driver
  always @(negedge clk) begin
    if (!presenting) begin
      cand_valid = 1'b0;
      if (pending_angle.size() > 0 && ($urandom % 100) >= stall_percent) begin
        cand_angle = 4'(pending_angle[0]);
        cand_level = 2'(pending_level[0]);
        cand_dx = 5'(pending_dx[0]);
        cand_dy = 5'(pending_dy[0]);
        cand_valid = 1'b1;
        presenting = 1'b1;
      end
    end
    if (presenting && cand_ready) begin
      expected.push_back(model_score(pending_angle[0], pending_level[0], pending_dx[0], pending_dy[0], int'(point_count)));
      void'(pending_angle.pop_front());
      void'(pending_level.pop_front());
      void'(pending_dx.pop_front());
      void'(pending_dy.pop_front());
      points_scored += int'(point_count);
      accept_cycle = cycle;
      presenting = 1'b0;
    end
  end

  // score checker, from the first cycle after reset
  always @(negedge clk) begin
    if (score_valid && !rst) begin
      score_cycle = cycle;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR score %0d with no candidate outstanding at cycle %0d", score, cycle);
      end else begin
        if (int'(score) != expected[0]) begin
          errors++;
          $display("ERROR score %0d, expected %0d (check %0d)", score, expected[0], scores_checked);
        end
        void'(expected.pop_front());
        scores_checked++;
      end
    end
  end

  task automatic load_grid();
    for (int beat = 0; beat < 2048; beat++) begin
      int level;
      int row;
      int word;
      level = beat >> 9;
      row = (beat >> 2) & 127;
      word = beat & 3;
      @(negedge clk);
      if (!idle) begin
        errors++;
        $display("ERROR grid write while a candidate is in flight");
      end
      grid_wr_en = 1'b1;
      grid_wr_bank = csm_pkg::bank_of(7'(row), 2'(word));
      grid_wr_addr = csm_pkg::bank_address(2'(level), 7'(row));
      for (int j = 0; j < 32; j++) begin
        grid_wr_data[8*j +: 8] = grid[level][row][32*word + j];
      end
    end
    @(negedge clk);
    grid_wr_en = 1'b0;
    grid_wr_data = {8{$urandom}};
  endtask

  task automatic fill_grid();
    for (int level = 0; level < 4; level++) begin
      for (int row = 0; row < 128; row++) begin
        for (int column = 0; column < 128; column++) begin
          grid[level][row][column] = 8'($urandom);
        end
      end
    end
  endtask

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic fill_points(int kind);
    for (int angle = 0; angle < 16; angle++) begin
      int base_x;
      int base_y;
      base_x = 32 * pick(0, 3) + 12;
      base_y = pick(8, 15);
      for (int i = 0; i < 256; i++) begin
        int x;
        int y;
        case (kind)
          POINT_RANDOM: begin
            x = pick(-12, 140);
            y = pick(-12, 140);
          end
          POINT_EDGE: begin
            x = ($urandom % 2) ? pick(-10, 4) : pick(122, 136);
            y = ($urandom % 2) ? pick(-10, 4) : pick(122, 136);
            if ($urandom % 4 == 0) begin
              x = pick(0, 127);
            end
          end
          POINT_ONE_WORD: begin
            x = base_x + pick(0, 7);
            y = base_y + 40;
          end
          POINT_ONE_BANK: begin
            x = base_x + pick(0, 7);
            y = base_y + 16 * pick(0, 7);
          end
          POINT_ROOM, POINT_CORRIDOR: begin
            real heading;
            real reach;
            real half_x;
            real half_y;
            heading = 6.2831853 * real'(i) / 256.0 + 0.02 * real'(angle);
            half_x = (kind == POINT_ROOM) ? 38.0 : 60.0;
            half_y = (kind == POINT_ROOM) ? 24.0 : 6.0;
            reach = half_x / (($cos(heading) < 0.0) ? -$cos(heading) : $cos(heading) + 1.0e-6);
            if (half_y / ((($sin(heading) < 0.0) ? -$sin(heading) : $sin(heading)) + 1.0e-6) < reach) begin
              reach = half_y / ((($sin(heading) < 0.0) ? -$sin(heading) : $sin(heading)) + 1.0e-6);
            end
            x = 64 + int'(reach * $cos(heading));
            y = 64 + int'(reach * $sin(heading));
          end
          default: begin
            x = base_x;
            y = base_y + 40;
          end
        endcase
        if (kind == POINT_RANDOM) begin
          case ($urandom % 32)
            0: x = pick(-32768, 32767);
            1: y = pick(-32768, 32767);
            2: x = pick(-300, 300);
            3: y = pick(-300, 300);
            default: ;
          endcase
        end
        point_x[angle][i] = 16'(x);
        point_y[angle][i] = 16'(y);
      end
    end
  endtask

  task automatic queue_candidate(int angle, int level, int dx, int dy);
    pending_angle.push_back(angle);
    pending_level.push_back(level);
    pending_dx.push_back(dx);
    pending_dy.push_back(dy);
  endtask

  task automatic wait_done();
    int guard;
    guard = 0;
    while (pending_angle.size() > 0 || expected.size() > 0 || presenting || !idle) begin
      @(negedge clk);
      guard++;
      if (guard > 200000) begin
        errors++;
        $display("ERROR engine did not finish");
        break;
      end
    end
    repeat (3) @(negedge clk);
    if (score_valid || !idle) begin
      errors++;
      $display("ERROR engine not idle after the last score");
    end
  endtask

  // a batch of random candidates over all levels
  task automatic run_batch(string name, int kind, int points, int count, int stall, bit fixed_offset);
    longint start;
    int scored_before;
    wait_done();
    fill_points(kind);
    point_count = 9'(points);
    stall_percent = stall;
    scored_before = scores_checked;
    start = cycle;
    for (int c = 0; c < count; c++) begin
      if (fixed_offset) begin
        queue_candidate(pick(0, 14), pick(0, 3), 0, 0);
      end else begin
        queue_candidate(pick(0, 14), pick(0, 3), pick(-8, 7), pick(-8, 7));
      end
    end
    wait_done();
    $display("batch %-12s points %3d candidates %3d cycles %6d lookups per lane cycle %0.3f", name, points, scores_checked - scored_before, cycle - start, real'(points * count) / real'(LANES * (cycle - start)));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    scores_checked = 0;
    points_scored = 0;
    presenting = 1'b0;
    read_last = 1'b0;
    cycle = 0;
    stall_percent = 0;
    first_read_cycle = -1;
    scan_en = 1'b0;
    rst = 1'b1;
    grid_wr_en = 1'b0;
    grid_wr_bank = '0;
    grid_wr_addr = '0;
    grid_wr_data = '0;
    cand_valid = 1'b0;
    cand_angle = '0;
    cand_level = '0;
    cand_dx = '0;
    cand_dy = '0;
    point_count = 9'd256;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!idle || !cand_ready || point_rd_en || score_valid) begin
      errors++;
      $display("ERROR outputs after reset: idle %b ready %b read %b score %b", idle, cand_ready, point_rd_en, score_valid);
    end

    fill_grid();
    load_grid();

    // latency of one isolated candidate
    fill_points(POINT_ONE_CELL);
    point_count = 9'd1;
    first_read_cycle = -1;
    queue_candidate(0, 0, 0, 0);
    wait_done();
    $display("latency: first point read %0d cycles after acceptance, score_valid %0d cycles after acceptance", first_read_cycle - accept_cycle, score_cycle - accept_cycle);
    point_count = 9'd256;
    first_read_cycle = -1;
    queue_candidate(1, 2, -3, 5);
    wait_done();
    $display("latency: 256 points, score_valid %0d cycles after acceptance", score_cycle - accept_cycle);

    run_batch("room", POINT_ROOM, 256, 40, 0, 1'b0);
    run_batch("corridor", POINT_CORRIDOR, 256, 40, 0, 1'b0);
    run_batch("random", POINT_RANDOM, 256, 40, 0, 1'b0);
    run_batch("edge", POINT_EDGE, 256, 40, 0, 1'b0);
    run_batch("one_cell", POINT_ONE_CELL, 256, 10, 0, 1'b0);
    run_batch("one_word", POINT_ONE_WORD, 256, 10, 0, 1'b1);
    run_batch("one_bank", POINT_ONE_BANK, 256, 10, 0, 1'b1);
    run_batch("one_bank_off", POINT_ONE_BANK, 256, 10, 0, 1'b0);
    run_batch("count_1", POINT_RANDOM, 1, 30, 0, 1'b0);
    run_batch("count_15", POINT_RANDOM, 15, 30, 0, 1'b0);
    run_batch("count_16", POINT_RANDOM, 16, 30, 0, 1'b0);
    run_batch("count_17", POINT_RANDOM, 17, 30, 0, 1'b0);
    run_batch("count_255", POINT_EDGE, 255, 20, 0, 1'b0);
    run_batch("count_256", POINT_RANDOM, 256, 20, 0, 1'b0);
    run_batch("stalls", POINT_RANDOM, 33, 60, 60, 1'b0);
    run_batch("stalls_edge", POINT_EDGE, 100, 40, 40, 1'b0);

    // reset with candidates in flight, then a clean batch
    fill_points(POINT_ROOM);
    point_count = 9'd200;
    stall_percent = 0;
    for (int c = 0; c < 6; c++) begin
      queue_candidate(pick(0, 14), pick(0, 3), pick(-8, 7), pick(-8, 7));
    end
    repeat (70) @(negedge clk);
    rst = 1'b1;
    pending_angle.delete();
    pending_level.delete();
    pending_dx.delete();
    pending_dy.delete();
    presenting = 1'b0;
    cand_valid = 1'b0;
    repeat (2) @(negedge clk);
    expected.delete();
    rst = 1'b0;
    @(negedge clk);
    if (!idle || !cand_ready || point_rd_en || score_valid) begin
      errors++;
      $display("ERROR outputs after a reset in flight: idle %b ready %b read %b score %b", idle, cand_ready, point_rd_en, score_valid);
    end
    run_batch("after_reset", POINT_ROOM, 200, 10, 0, 1'b0);

    // a second grid through the write port
    fill_grid();
    load_grid();
    run_batch("reload", POINT_RANDOM, 256, 20, 0, 1'b0);
    run_batch("reload_17", POINT_EDGE, 17, 40, 20, 1'b0);

    $display("checked %0d scores, %0d points, LANES %0d QUEUE_DEPTH %0d WINDOW %0d", scores_checked, points_scored, LANES, QUEUE_DEPTH, WINDOW);
    if (errors == 0 && scores_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
