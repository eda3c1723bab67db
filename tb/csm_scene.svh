// scenes: the DMA's grid, the point filter's scans and the angle tables

class csm_scene;

  localparam real PI = 3.14159265358979;

  static int unsigned random_state;

  static function int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // inclusive range
  static function int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  static function real random_real();
    return real'(random_word() % 1000000) / 1000000.0;
  endfunction

  static logic [7:0] scene_grid [0:3][0:127][0:127];
  static bit scene_wall [0:127][0:127];

  static int scene_count;
  static logic [15:0] scene_x [0:299];
  static logic [15:0] scene_y [0:299];

  static match_config_t scene_config;

  // grid level 0 and pooling

  static function void grid_fill(int value);
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++) begin
        scene_grid[0][y][x] = 8'(value);
        scene_wall[y][x] = 0;
      end
  endfunction

  static function void grid_noise(int high);
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++)
        scene_grid[0][y][x] = 8'(random_range(0, high));
  endfunction

  static function void grid_raise(int x, int y, int value);
    if (x < 0 || x > 127 || y < 0 || y > 127)
      return;
    if (int'(scene_grid[0][y][x]) < value)
      scene_grid[0][y][x] = 8'(value);
  endfunction

  // wall cell with a likelihood field around it
  static function void grid_wall_cell(int x, int y);
    if (x < 0 || x > 127 || y < 0 || y > 127)
      return;
    scene_wall[y][x] = 1;
    for (int oy = -3; oy <= 3; oy++)
      for (int ox = -3; ox <= 3; ox++) begin
        int d2;
        d2 = ox * ox + oy * oy;
        if (d2 == 0)
          grid_raise(x, y, 255);
        else if (d2 <= 2)
          grid_raise(x + ox, y + oy, 180);
        else if (d2 <= 5)
          grid_raise(x + ox, y + oy, 90);
        else if (d2 <= 10)
          grid_raise(x + ox, y + oy, 30);
      end
  endfunction

  static function void grid_wall_line(int x0, int y0, int x1, int y1);
    int steps;
    steps = (x1 > x0 ? x1 - x0 : x0 - x1);
    if ((y1 > y0 ? y1 - y0 : y0 - y1) > steps)
      steps = (y1 > y0 ? y1 - y0 : y0 - y1);
    for (int k = 0; k <= steps; k++) begin
      int x;
      int y;
      x = x0 + ((x1 - x0) * k + (steps > 0 ? steps / 2 : 0)) / (steps > 0 ? steps : 1);
      y = y0 + ((y1 - y0) * k + (steps > 0 ? steps / 2 : 0)) / (steps > 0 ? steps : 1);
      grid_wall_cell(x, y);
    end
  endfunction

  // level h cell is the max of level 0 over the in-grid cells of its window
  static function void grid_pool();
    for (int h = 1; h < 4; h++) begin
      int half;
      half = 1 << (h - 1);
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 128; x++) begin
          logic [7:0] m;
          m = scene_grid[h-1][y][x];
          if (x + half < 128 && scene_grid[h-1][y][x+half] > m)
            m = scene_grid[h-1][y][x+half];
          if (y + half < 128 && scene_grid[h-1][y+half][x] > m)
            m = scene_grid[h-1][y+half][x];
          if (x + half < 128 && y + half < 128 && scene_grid[h-1][y+half][x+half] > m)
            m = scene_grid[h-1][y+half][x+half];
          scene_grid[h][y][x] = m;
        end
    end
  endfunction

  // rooms with walls, boxes and a likelihood field
  static function void grid_rooms();
    grid_fill(0);
    grid_wall_line(6, 6, 121, 6);
    grid_wall_line(121, 6, 121, 121);
    grid_wall_line(121, 121, 6, 121);
    grid_wall_line(6, 121, 6, 6);
    grid_wall_line(6, 70, 40, 70);
    grid_wall_line(56, 70, 121, 70);
    grid_wall_line(80, 70, 80, 100);
    grid_wall_line(30, 20, 30, 45);
    for (int b = 0; b < 6; b++) begin
      int bx;
      int by;
      int size;
      bx = random_range(14, 104);
      by = random_range(14, 104);
      size = random_range(2, 8);
      grid_wall_line(bx, by, bx + size, by);
      grid_wall_line(bx + size, by, bx + size, by + size);
      grid_wall_line(bx + size, by + size, bx, by + size);
      grid_wall_line(bx, by + size, bx, by);
    end
    grid_pool();
  endfunction

  // a long corridor along y, so that lookups fall in consecutive rows
  static function void grid_corridor();
    grid_fill(0);
    grid_wall_line(52, 0, 52, 127);
    grid_wall_line(76, 0, 76, 127);
    for (int y = 10; y < 128; y += 23)
      grid_wall_line(52, y, 45, y);
    grid_pool();
  endfunction

  // angle tables

  static function logic [31:0] table_entry(real theta);
    int c;
    int s;
    c = $rtoi($floor($cos(theta) * 16384.0 + 0.5));
    s = $rtoi($floor($sin(theta) * 16384.0 + 0.5));
    return {16'(s), 16'(c)};
  endfunction

  static function void config_sweep(int angles, int prior_angle, real step_rad, int prior_x, int prior_y);
    scene_config = '0;
    scene_config.angles = 4'(angles);
    scene_config.prior_angle = 4'(prior_angle);
    scene_config.prior_cell = {16'(prior_y), 16'(prior_x)};
    for (int a = 0; a < 15; a++)
      scene_config.table_words[a*32 +: 32] = table_entry(real'(a - prior_angle) * step_rad);
  endfunction

  static function real config_theta(int a);
    real theta;
    int c;
    int s;
    c = csm_model::table_cos(scene_config, a);
    s = csm_model::table_sin(scene_config, a);
    theta = $atan2(real'(s), real'(c));
    return theta;
  endfunction

  // scans

  static function logic [15:0] to_q8_8(real value);
    int q;
    q = $rtoi($floor(value * 256.0 + 0.5));
    if (q > 32767)
      q = 32767;
    if (q < -32768)
      q = -32768;
    return 16'(q);
  endfunction

  // a point seen in the world at (wx, wy) from the true pose, turned back into the prior frame
  static function void scan_put(int i, real wx, real wy, real theta, real tx, real ty);
    real px;
    real py;
    real rx;
    real ry;
    px = wx - real'(int'(signed'(scene_config.prior_cell[15:0]))) - tx;
    py = wy - real'(int'(signed'(scene_config.prior_cell[31:16]))) - ty;
    rx = px * $cos(theta) + py * $sin(theta);
    ry = -px * $sin(theta) + py * $cos(theta);
    scene_x[i] = to_q8_8(rx);
    scene_y[i] = to_q8_8(ry);
  endfunction

  // rays from the true pose to the first wall, with noise in cells
  static function void scan_rays(int count, int true_angle, int tx, int ty, real noise);
    real theta;
    real sx;
    real sy;
    theta = config_theta(true_angle);
    sx = real'(int'(signed'(scene_config.prior_cell[15:0])) + tx) + 0.5;
    sy = real'(int'(signed'(scene_config.prior_cell[31:16])) + ty) + 0.5;
    scene_count = count;
    for (int i = 0; i < count; i++) begin
      real phi;
      real wx;
      real wy;
      phi = 2.0 * PI * (real'(i) + random_real()) / real'(count);
      wx = sx;
      wy = sy;
      for (int k = 0; k < 400; k++) begin
        int cx;
        int cy;
        wx = sx + $cos(phi) * 0.5 * real'(k);
        wy = sy + $sin(phi) * 0.5 * real'(k);
        cx = $rtoi($floor(wx));
        cy = $rtoi($floor(wy));
        if (cx < 0 || cx > 127 || cy < 0 || cy > 127)
          break;
        if (scene_wall[cy][cx])
          break;
      end
      wx = $floor(wx) + 0.5 + noise * (random_real() - 0.5);
      wy = $floor(wy) + 0.5 + noise * (random_real() - 0.5);
      scan_put(i, wx, wy, theta, real'(tx), real'(ty));
    end
  endfunction

  static function void scan_random(int count, int spread);
    scene_count = count;
    for (int i = 0; i < 300; i++) begin
      scene_x[i] = 16'(random_range(-spread * 256, spread * 256));
      scene_y[i] = 16'(random_range(-spread * 256, spread * 256));
    end
  endfunction

  // beat k of the grid stream
  static function logic [255:0] grid_beat(int k);
    logic [255:0] beat;
    int level;
    int row;
    int word;
    level = k >> 9;
    row = (k >> 2) & 127;
    word = k & 3;
    for (int j = 0; j < 32; j++)
      beat[8*j +: 8] = scene_grid[level][row][32*word + j];
    return beat;
  endfunction

  // model input from the scene
  static function void model_load_scene();
    csm_model::model_count = scene_count > 256 ? 256 : scene_count;
    for (int i = 0; i < 256; i++) begin
      csm_model::model_px[i] = int'(signed'(scene_x[i]));
      csm_model::model_py[i] = int'(signed'(scene_y[i]));
    end
  endfunction

  static function void grid_force_from_scene();
    for (int h = 0; h < 4; h++)
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 128; x++)
          csm_model::grid_force[h][y][x] = scene_grid[h][y][x];
  endfunction

endclass
