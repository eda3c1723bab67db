module csm_search (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              match_go,
  input  logic [3:0]        angles,
  input  logic [3:0]        prior_angle,
  input  logic [3:0]        angles_done,

  output logic              cand_valid,
  input  logic              cand_ready,
  output logic [3:0]        cand_angle,
  output logic [1:0]        cand_level,
  output logic signed [4:0] cand_dx,
  output logic signed [4:0] cand_dy,
  input  logic              score_valid,
  input  logic [15:0]       score,

  input  logic              result_free,
  output logic              result_load,
  output logic [63:0]       result_word
);

  localparam int STACK_DEPTH = 6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COARSE,
    STATE_NEXT,
    STATE_WAIT,
    STATE_DECIDE,
    STATE_FINISH
  } state_t;

  typedef enum logic [1:0] {
    ISSUE_NONE,
    ISSUE_PRIOR,
    ISSUE_COARSE,
    ISSUE_CHILD
  } issue_mode_t;

  state_t             state;

  // candidate issue
  issue_mode_t        issue_mode;
  logic [3:0]         issue_sequence;
  logic [3:0]         issue_angle;
  logic [1:0]         issue_index;
  logic [1:0]         issue_level;
  logic signed [3:0]  issue_dx;
  logic signed [3:0]  issue_dy;
  logic [15:0]        node_count;

  // scores
  logic [6:0]         receive_count;
  logic [3:0]         receive_sequence;
  logic [3:0]         receive_angle;
  logic [1:0]         receive_index;

  // best pose
  logic [15:0]        best_score;
  logic [3:0]         best_angle;
  logic signed [3:0]  best_dx;
  logic signed [3:0]  best_dy;

  // coarse list and children
  logic [5:0]         take_index;
  logic [59:0][15:0]  coarse_bound;
  logic [59:0][5:0]   coarse_key;
  logic [63:0][15:0]  coarse_bound_padded;
  logic [63:0][5:0]   coarse_key_padded;
  logic [3:0][15:0]   child_bound;
  logic [3:0][1:0]    child_key;

  // stack, top at entry 0
  logic [2:0]                     stack_count;
  logic [STACK_DEPTH-1:0][15:0]   stack_bound;
  logic [STACK_DEPTH-1:0][1:0]    stack_level;
  logic [STACK_DEPTH-1:0][3:0]    stack_dx;
  logic [STACK_DEPTH-1:0][3:0]    stack_dy;

  logic               issue_take;
  logic [3:0]         step;
  logic [3:0]         offset_dx;
  logic [3:0]         offset_dy;
  logic [3:0]         issue_angle_after;
  logic [3:0]         receive_angle_after;
  logic [6:0]         coarse_total;
  logic               coarse_insert;
  logic               insert_valid;
  logic [15:0]        insert_bound;
  logic [5:0]         insert_key;
  logic               insert_clk;
  logic               head_clk;
  logic               take;
  logic               finish;
  logic               child_insert;
  logic               child_clear;
  logic               leaf_score;
  logic               last_child;
  logic [15:0]        head_bound;
  logic [5:0]         head_key;
  logic               head_pruned;
  logic               coarse_exhausted;
  logic [3:0]         leaf_dx;
  logic [3:0]         leaf_dy;
  logic               leaf_better;
  logic               top_child_pruned;
  logic               top_stack_pruned;
  logic               stack_push;
  logic               stack_pop;
  logic [3:0]         child_step;
  logic [2:0][15:0]   push_bound;
  logic [2:0][3:0]    push_dx;
  logic [2:0][3:0]    push_dy;
  logic [3:0]         top_child_dx;
  logic [3:0]         top_child_dy;

  logic               active;
  logic               control_clk;
  logic               best_clk;
  logic               stack_clk;

  function automatic logic [3:0] angle_after(input logic [3:0] position, input logic [3:0] angle, input logic [3:0] prior);
    if (position == 4'd0) begin
      angle_after = (prior == 4'd0) ? 4'd1 : 4'd0;
    end else if (angle + 4'd1 == prior) begin
      angle_after = angle + 4'd2;
    end else begin
      angle_after = angle + 4'd1;
    end
  endfunction

  assign active = state != STATE_IDLE;
  assign coarse_total = {1'b0, angles, 2'b00} + 7'd1;

  // candidate output
  assign step = 4'd1 << issue_level;
  assign offset_dx = issue_dx + (issue_index[0] ? step : 4'd0);
  assign offset_dy = issue_dy + (issue_index[1] ? step : 4'd0);

  always_comb begin
    cand_valid = 1'b0;
    cand_angle = issue_angle;
    cand_level = issue_level;
    cand_dx = {offset_dx[3], offset_dx};
    cand_dy = {offset_dy[3], offset_dy};
    case (issue_mode)
      ISSUE_PRIOR: begin
        cand_valid = angles_done != 4'd0;
        cand_angle = prior_angle;
        cand_level = 2'd0;
        cand_dx = 5'sd0;
        cand_dy = 5'sd0;
      end
      ISSUE_COARSE: cand_valid = angles_done > issue_sequence;
      ISSUE_CHILD: cand_valid = 1'b1;
      default: cand_valid = 1'b0;
    endcase
  end

  assign issue_take = cand_valid & cand_ready;
  assign issue_angle_after = angle_after(issue_sequence, issue_angle, prior_angle);
  assign receive_angle_after = angle_after(receive_sequence, receive_angle, prior_angle);

  assign coarse_insert = (state == STATE_COARSE) & score_valid & (receive_count != 7'd0);

  // coarse scores are registered before the insertion, which compares them with all 60 entries
  csm_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (coarse_insert | insert_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_bound <= 16'd0;
      insert_key <= 6'd0;
    end else begin
      insert_valid <= coarse_insert;
      insert_bound <= score;
      insert_key <= {receive_angle, receive_index};
    end
  end
  assign leaf_score = (state == STATE_WAIT) & score_valid & (issue_level == 2'd0);
  assign child_insert = (state == STATE_WAIT) & score_valid & (issue_level != 2'd0);
  assign last_child = (state == STATE_WAIT) & score_valid & (receive_index == 2'd3);

  // coarse list head
  assign coarse_bound_padded = {64'd0, coarse_bound};
  assign coarse_key_padded = {24'd0, coarse_key};
  // the head is read into a register one cycle ahead of its use, so that a take starts from flops
  csm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_bound <= 16'd0;
      head_key <= 6'd0;
    end else begin
      head_bound <= coarse_bound_padded[take_index];
      head_key <= coarse_key_padded[take_index];
    end
  end
  assign coarse_exhausted = {1'b0, take_index} == {1'b0, angles, 2'b00};
  assign head_pruned = head_bound < best_score;

  // leaf against the best pose: higher score, or equal score and lower (angle, dy, dx)
  assign leaf_dx = issue_dx + {3'd0, receive_index[0]};
  assign leaf_dy = issue_dy + {3'd0, receive_index[1]};
  assign leaf_better = (score > best_score)
                     | ((score == best_score)
                        & ({issue_angle, ~leaf_dy[3], leaf_dy[2:0], ~leaf_dx[3], leaf_dx[2:0]}
                           < {best_angle, ~best_dy[3], best_dy[2:0], ~best_dx[3], best_dx[2:0]}));

  // children: the best one is expanded at once and the other three pushed below it
  assign child_step = 4'd1 << issue_level;
  assign top_child_pruned = child_bound[0] < best_score;
  assign top_child_dx = issue_dx + (child_key[0][0] ? child_step : 4'd0);
  assign top_child_dy = issue_dy + (child_key[0][1] ? child_step : 4'd0);
  assign top_stack_pruned = stack_bound[0] < best_score;

  // next node: the top of the stack, or the coarse list head once the stack is empty
  assign take = (state == STATE_NEXT) & (stack_count == 3'd0);
  assign finish = take & (coarse_exhausted | head_pruned);

  for (genvar i = 0; i < 3; i++) begin : g_push
    assign push_bound[i] = child_bound[i+1];
    assign push_dx[i] = issue_dx + (child_key[i+1][0] ? child_step : 4'd0);
    assign push_dy[i] = issue_dy + (child_key[i+1][1] ? child_step : 4'd0);
  end

  assign stack_push = (state == STATE_DECIDE) & ~top_child_pruned;
  assign stack_pop = (state == STATE_NEXT) & (stack_count != 3'd0);
  assign child_clear = (take & ~finish)
                     | stack_push
                     | (stack_pop & ~top_stack_pruned);

  csm_sorted_list #(
    .DEPTH     (60),
    .KEY_WIDTH (6)
  ) u_coarse (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (match_go),
    .insert       (insert_valid),
    .insert_bound (insert_bound),
    .insert_key   (insert_key),
    .entry_valid  (),
    .entry_bound  (coarse_bound),
    .entry_key    (coarse_key)
  );

  csm_sorted_list #(
    .DEPTH     (4),
    .KEY_WIDTH (2)
  ) u_children (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (child_clear),
    .insert       (child_insert),
    .insert_bound (score),
    .insert_key   (receive_index),
    .entry_valid  (),
    .entry_bound  (child_bound),
    .entry_key    (child_key)
  );

  // controller
  csm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active | match_go | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      issue_mode <= ISSUE_NONE;
      issue_sequence <= 4'd0;
      issue_angle <= 4'd0;
      issue_index <= 2'd0;
      issue_level <= 2'd0;
      issue_dx <= 4'sd0;
      issue_dy <= 4'sd0;
      node_count <= 16'd0;
      receive_count <= 7'd0;
      receive_sequence <= 4'd0;
      receive_angle <= 4'd0;
      receive_index <= 2'd0;
      take_index <= 6'd0;
      stack_count <= 3'd0;
    end else if (match_go) begin
      state <= STATE_COARSE;
      issue_mode <= ISSUE_PRIOR;
      issue_sequence <= 4'd0;
      issue_angle <= prior_angle;
      issue_index <= 2'd0;
      issue_level <= 2'd3;
      issue_dx <= -4'sd8;
      issue_dy <= -4'sd8;
      node_count <= 16'd0;
      receive_count <= 7'd0;
      receive_sequence <= 4'd0;
      receive_angle <= prior_angle;
      receive_index <= 2'd0;
      take_index <= 6'd0;
      stack_count <= 3'd0;
    end else begin
      // issue
      if (issue_take) begin
        node_count <= node_count + 16'd1;
        issue_index <= issue_index + 2'd1;
        case (issue_mode)
          ISSUE_PRIOR: begin
            issue_mode <= ISSUE_COARSE;
            issue_index <= 2'd0;
          end
          ISSUE_COARSE: begin
            if (issue_index == 2'd3) begin
              issue_sequence <= issue_sequence + 4'd1;
              issue_angle <= issue_angle_after;
              if (issue_sequence == angles - 4'd1) begin
                issue_mode <= ISSUE_NONE;
              end
            end
          end
          default: begin
            if (issue_index == 2'd3) begin
              issue_mode <= ISSUE_NONE;
            end
          end
        endcase
      end

      // prior and coarse scores
      if (state == STATE_COARSE) begin
        if (score_valid) begin
          receive_count <= receive_count + 7'd1;
          if (receive_count != 7'd0) begin
            receive_index <= receive_index + 2'd1;
            if (receive_index == 2'd3) begin
              receive_sequence <= receive_sequence + 4'd1;
              receive_angle <= receive_angle_after;
            end
          end
        end
        // the head register takes the list one cycle after the last insertion
        if ((receive_count == coarse_total) & ~insert_valid) begin
          state <= STATE_NEXT;
        end
      end

      // children scores
      if (state == STATE_WAIT) begin
        if (score_valid) begin
          receive_index <= receive_index + 2'd1;
        end
        if (last_child) begin
          state <= (issue_level == 2'd0) ? STATE_NEXT : STATE_DECIDE;
        end
      end

      // best child of an inner node
      if (state == STATE_DECIDE) begin
        if (top_child_pruned) begin
          state <= STATE_NEXT;
        end else begin
          state <= STATE_WAIT;
          stack_count <= stack_count + 3'd3;
          issue_mode <= ISSUE_CHILD;
          issue_index <= 2'd0;
          issue_level <= issue_level - 2'd1;
          issue_dx <= top_child_dx;
          issue_dy <= top_child_dy;
          receive_index <= 2'd0;
        end
      end

      // stack top
      if (stack_pop) begin
        stack_count <= stack_count - 3'd1;
        if (~top_stack_pruned) begin
          state <= STATE_WAIT;
          issue_mode <= ISSUE_CHILD;
          issue_index <= 2'd0;
          issue_level <= stack_level[0] - 2'd1;
          issue_dx <= stack_dx[0];
          issue_dy <= stack_dy[0];
          receive_index <= 2'd0;
        end
      end

      // coarse list head
      if (take) begin
        if (finish) begin
          state <= STATE_FINISH;
        end else begin
          state <= STATE_WAIT;
          take_index <= take_index + 6'd1;
          issue_mode <= ISSUE_CHILD;
          issue_angle <= head_key[5:2];
          issue_index <= 2'd0;
          issue_level <= 2'd2;
          issue_dx <= head_key[0] ? 4'sd0 : -4'sd8;
          issue_dy <= head_key[1] ? 4'sd0 : -4'sd8;
          receive_index <= 2'd0;
        end
      end

      if (state == STATE_FINISH) begin
        if (result_free) begin
          state <= STATE_IDLE;
        end
      end
    end
  end

  // the result is written from the state register, one cycle after the decision, to keep the
  // coarse list's read and compare off the paths into the grid port and the event registers
  assign result_load = (state == STATE_FINISH) & result_free;

  // best pose
  csm_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((state == STATE_COARSE) | leaf_score | rst),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst) begin
      best_score <= 16'd0;
      best_angle <= 4'd0;
      best_dx <= 4'sd0;
      best_dy <= 4'sd0;
    end else if ((state == STATE_COARSE) & score_valid & (receive_count == 7'd0)) begin
      best_score <= score;
      best_angle <= prior_angle;
      best_dx <= 4'sd0;
      best_dy <= 4'sd0;
    end else if (leaf_score & leaf_better) begin
      best_score <= score;
      best_angle <= issue_angle;
      best_dx <= leaf_dx;
      best_dy <= leaf_dy;
    end
  end

  // stack entries
  csm_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_push | stack_pop),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_stack
    logic [15:0] pushed_bound;
    logic [1:0]  pushed_level;
    logic [3:0]  pushed_dx;
    logic [3:0]  pushed_dy;
    logic [15:0] popped_bound;
    logic [1:0]  popped_level;
    logic [3:0]  popped_dx;
    logic [3:0]  popped_dy;

    if (i < 3) begin : g_new
      assign pushed_bound = push_bound[i];
      assign pushed_level = issue_level;
      assign pushed_dx = push_dx[i];
      assign pushed_dy = push_dy[i];
    end else begin : g_old
      assign pushed_bound = stack_bound[i-3];
      assign pushed_level = stack_level[i-3];
      assign pushed_dx = stack_dx[i-3];
      assign pushed_dy = stack_dy[i-3];
    end

    if (i < STACK_DEPTH - 1) begin : g_below
      assign popped_bound = stack_bound[i+1];
      assign popped_level = stack_level[i+1];
      assign popped_dx = stack_dx[i+1];
      assign popped_dy = stack_dy[i+1];
    end else begin : g_bottom
      assign popped_bound = 16'd0;
      assign popped_level = 2'd0;
      assign popped_dx = 4'd0;
      assign popped_dy = 4'd0;
    end

    always_ff @(posedge stack_clk) begin
      if (stack_push) begin
        stack_bound[i] <= pushed_bound;
        stack_level[i] <= pushed_level;
        stack_dx[i] <= pushed_dx;
        stack_dy[i] <= pushed_dy;
      end else begin
        stack_bound[i] <= popped_bound;
        stack_level[i] <= popped_level;
        stack_dx[i] <= popped_dx;
        stack_dy[i] <= popped_dy;
      end
    end
  end

  assign result_word = {node_count, best_score, 12'd0, best_angle, {{4{best_dy[3]}}, best_dy}, {{4{best_dx[3]}}, best_dx}};

endmodule
