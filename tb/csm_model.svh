// reference model of the match: rotation, lookup and branch-and-bound search

typedef struct packed {
  logic [3:0]         angles;
  logic [3:0]         prior_angle;
  logic [31:0]        prior_cell;
  logic [15*32-1:0]   table_words;
} match_config_t;

// static members and methods, so that the simulator builds each method once
class csm_model;

  static logic [7:0] grid_force [0:3][0:127][0:127];

  static int model_count;
  static int model_px [0:255];
  static int model_py [0:255];
  static int model_rx [0:14][0:255];
  static int model_ry [0:14][0:255];

  // variants of the rules, used only to pick scenes that tell them apart: prune at push
  // instead of at pop, column before row or highest angle first in ties, no low-edge rule
  static int model_prune_rule;
  static int model_tie_rule;
  static int model_edge_rule;

  static int model_best_score;
  static int model_best_angle;
  static int model_best_dx;
  static int model_best_dy;
  static int model_nodes;

  static int stack_angle [0:31];
  static int stack_level [0:31];
  static int stack_dx [0:31];
  static int stack_dy [0:31];
  static int stack_bound [0:31];
  static int stack_depth;

  static function int cell_of(longint value);
    longint shifted;
    shifted = (value + 64'sd2097152) >>> 22;
    return int'(shifted);
  endfunction

  static function int table_cos(match_config_t cfg, int a);
    logic [31:0] word;
    word = cfg.table_words[a*32 +: 32];
    return int'(signed'(word[15:0]));
  endfunction

  static function int table_sin(match_config_t cfg, int a);
    logic [31:0] word;
    word = cfg.table_words[a*32 +: 32];
    return int'(signed'(word[31:16]));
  endfunction

  static function void model_rotate(match_config_t cfg);
    int prior_x;
    int prior_y;
    prior_x = int'(signed'(cfg.prior_cell[15:0]));
    prior_y = int'(signed'(cfg.prior_cell[31:16]));
    for (int a = 0; a < 15; a++) begin
      longint c;
      longint s;
      c = longint'(table_cos(cfg, a));
      s = longint'(table_sin(cfg, a));
      for (int i = 0; i < model_count; i++) begin
        longint xr;
        longint yr;
        logic [15:0] x16;
        logic [15:0] y16;
        xr = longint'(model_px[i]) * c - longint'(model_py[i]) * s;
        yr = longint'(model_px[i]) * s + longint'(model_py[i]) * c;
        x16 = 16'(cell_of(xr) + prior_x);
        y16 = 16'(cell_of(yr) + prior_y);
        model_rx[a][i] = int'(signed'(x16));
        model_ry[a][i] = int'(signed'(y16));
      end
    end
  endfunction

  static function int model_score(int a, int level, int dx, int dy);
    int sum;
    int low;
    sum = 0;
    low = -(1 << level);
    for (int i = 0; i < model_count; i++) begin
      int cx;
      int cy;
      cx = model_rx[a][i] + dx;
      cy = model_ry[a][i] + dy;
      if (model_edge_rule == 0) begin
        if (cx <= low || cx > 127 || cy <= low || cy > 127)
          continue;
      end else begin
        if (cx < 0 || cx > 127 || cy < 0 || cy > 127)
          continue;
      end
      if (cx < 0)
        cx = 0;
      if (cy < 0)
        cy = 0;
      sum += int'(grid_force[level][cy][cx]);
    end
    return sum;
  endfunction

  static function int pose_key(int a, int dx, int dy);
    if (model_tie_rule == 1)
      return a * 256 + (dx + 8) * 16 + (dy + 8);
    if (model_tie_rule == 2)
      return (15 - a) * 256 + (dy + 8) * 16 + (dx + 8);
    return a * 256 + (dy + 8) * 16 + (dx + 8);
  endfunction

  // true when candidate one comes first: higher bound, then lower key
  static function bit ranks_before(int bound1, int key1, int bound2, int key2);
    if (bound1 != bound2)
      return bound1 > bound2;
    return key1 < key2;
  endfunction

  static function void offer_leaf(int a, int dx, int dy, int score);
    if (score > model_best_score ||
        (score == model_best_score && pose_key(a, dx, dy) < pose_key(model_best_angle, model_best_dx, model_best_dy))) begin
      model_best_score = score;
      model_best_angle = a;
      model_best_dx = dx;
      model_best_dy = dy;
    end
  endfunction

  static function void model_expand(int a, int level, int dx, int dy);
    int step;
    int child_dx [0:3];
    int child_dy [0:3];
    int child_bound [0:3];
    int order [0:3];
    step = 1 << (level - 1);
    for (int k = 0; k < 4; k++) begin
      child_dx[k] = dx + ((k & 1) != 0 ? step : 0);
      child_dy[k] = dy + ((k & 2) != 0 ? step : 0);
      child_bound[k] = model_score(a, level - 1, child_dx[k], child_dy[k]);
      model_nodes++;
      order[k] = k;
    end

    if (level == 1) begin
      for (int k = 0; k < 4; k++)
        offer_leaf(a, child_dx[k], child_dy[k], child_bound[k]);
      return;
    end

    // pop order first, then push in reverse
    for (int i = 1; i < 4; i++) begin
      for (int j = i; j > 0; j--) begin
        int p;
        int q;
        p = order[j];
        q = order[j-1];
        if (ranks_before(child_bound[p], pose_key(a, child_dx[p], child_dy[p]),
                         child_bound[q], pose_key(a, child_dx[q], child_dy[q]))) begin
          order[j] = q;
          order[j-1] = p;
        end
      end
    end
    for (int i = 3; i >= 0; i--) begin
      int k;
      k = order[i];
      if (model_prune_rule == 1 && child_bound[k] < model_best_score)
        continue;
      stack_angle[stack_depth] = a;
      stack_level[stack_depth] = level - 1;
      stack_dx[stack_depth] = child_dx[k];
      stack_dy[stack_depth] = child_dy[k];
      stack_bound[stack_depth] = child_bound[k];
      stack_depth++;
    end
  endfunction

  static function logic [63:0] result_word(int a, int dx, int dy, int score, int nodes);
    logic [63:0] word;
    word = '0;
    word[7:0] = 8'(dx);
    word[15:8] = 8'(dy);
    word[19:16] = 4'(a);
    word[47:32] = 16'(score);
    word[63:48] = 16'(nodes);
    return word;
  endfunction

  // model_px, model_py and model_count hold the scan
  static function logic [63:0] model_match(match_config_t cfg);
    int angles;
    int coarse_count;
    int coarse_angle [0:59];
    int coarse_dx [0:59];
    int coarse_dy [0:59];
    int coarse_bound [0:59];

    angles = int'(cfg.angles);
    model_rotate(cfg);

    model_nodes = 1;
    model_best_angle = int'(cfg.prior_angle);
    model_best_dx = 0;
    model_best_dy = 0;
    model_best_score = model_score(model_best_angle, 0, 0, 0);

    coarse_count = 0;
    for (int a = 0; a < angles; a++) begin
      for (int k = 0; k < 4; k++) begin
        coarse_angle[coarse_count] = a;
        coarse_dx[coarse_count] = (k & 1) != 0 ? 0 : -8;
        coarse_dy[coarse_count] = (k & 2) != 0 ? 0 : -8;
        coarse_bound[coarse_count] = model_score(a, 3, coarse_dx[coarse_count], coarse_dy[coarse_count]);
        model_nodes++;
        coarse_count++;
      end
    end

    for (int i = 1; i < coarse_count; i++) begin
      for (int j = i; j > 0; j--) begin
        if (ranks_before(coarse_bound[j], pose_key(coarse_angle[j], coarse_dx[j], coarse_dy[j]),
                         coarse_bound[j-1], pose_key(coarse_angle[j-1], coarse_dx[j-1], coarse_dy[j-1]))) begin
          int t;
          t = coarse_angle[j]; coarse_angle[j] = coarse_angle[j-1]; coarse_angle[j-1] = t;
          t = coarse_dx[j]; coarse_dx[j] = coarse_dx[j-1]; coarse_dx[j-1] = t;
          t = coarse_dy[j]; coarse_dy[j] = coarse_dy[j-1]; coarse_dy[j-1] = t;
          t = coarse_bound[j]; coarse_bound[j] = coarse_bound[j-1]; coarse_bound[j-1] = t;
        end else
          break;
      end
    end

    stack_depth = 0;
    for (int i = 0; i < coarse_count; i++) begin
      if (coarse_bound[i] < model_best_score)
        break;
      model_expand(coarse_angle[i], 3, coarse_dx[i], coarse_dy[i]);
      while (stack_depth > 0) begin
        stack_depth--;
        if (model_prune_rule == 0 && stack_bound[stack_depth] < model_best_score)
          continue;
        model_expand(stack_angle[stack_depth], stack_level[stack_depth],
                     stack_dx[stack_depth], stack_dy[stack_depth]);
      end
    end

    return result_word(model_best_angle, model_best_dx, model_best_dy, model_best_score, model_nodes);
  endfunction

  // every leaf, for a pooled grid the same pose and score as the search
  static function logic [63:0] model_exhaustive(match_config_t cfg);
    model_rotate(cfg);
    model_best_angle = int'(cfg.prior_angle);
    model_best_dx = 0;
    model_best_dy = 0;
    model_best_score = model_score(model_best_angle, 0, 0, 0);
    for (int a = 0; a < int'(cfg.angles); a++)
      for (int dy = -8; dy < 8; dy++)
        for (int dx = -8; dx < 8; dx++)
          offer_leaf(a, dx, dy, model_score(a, 0, dx, dy));
    return result_word(model_best_angle, model_best_dx, model_best_dy, model_best_score, 0);
  endfunction

endclass
