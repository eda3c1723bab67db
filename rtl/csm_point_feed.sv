module csm_point_feed #(
  parameter int LANES = csm_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cand_valid,
  output logic                  cand_ready,
  input  logic [3:0]            cand_angle,
  input  logic [1:0]            cand_level,
  input  logic signed [4:0]     cand_dx,
  input  logic signed [4:0]     cand_dy,
  input  logic [8:0]            point_count,

  input  logic [LANES-1:0]      lanes_ready,
  output logic                  point_rd_en,
  output logic [7:0]            point_rd_addr,

  output logic                  word_valid,
  output logic                  word_tag,
  output logic [4:0]            word_points,

  output logic [1:0]            slot_valid,
  output logic [1:0][4:0]       slot_dx,
  output logic [1:0][4:0]       slot_dy,
  output logic [1:0][1:0]       slot_level,
  output logic                  accept,
  output logic                  accept_tag,
  input  logic                  release_slot,
  input  logic                  release_tag
);

  logic       accept_ptr;
  logic       feed_ptr;
  logic [3:0] group;
  logic [1:0] slot_fed;
  logic [1:0][3:0] slot_angle;
  logic       odd_cycle;
  logic       feeding;
  logic       last_group;
  logic [8:0] count_less_one;
  logic [4:0] points_now;
  logic       control_enable;
  logic       control_clk;

  assign count_less_one = point_count - 9'd1;

  // candidate acceptance
  assign cand_ready = ~slot_valid[accept_ptr] & ~rst;
  assign accept = cand_valid & cand_ready;
  assign accept_tag = accept_ptr;

  // one word read in an even cycle, only when every lane can take its share;
  // the point store keeps the odd cycles for the rotator and counts them from
  // the same reset, so this bit runs on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  assign feeding = slot_valid[feed_ptr] & ~slot_fed[feed_ptr];
  assign point_rd_en = feeding & ~odd_cycle & (&lanes_ready);
  assign point_rd_addr = {slot_angle[feed_ptr], group};
  assign last_group = group == count_less_one[7:4];
  assign points_now = last_group ? {1'b0, count_less_one[3:0]} + 5'd1 : 5'd16;

  // candidate slots
  for (genvar t = 0; t < 2; t++) begin : g_slot
    logic data_clk;

    csm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (accept & (accept_ptr == 1'(t))),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [3:0] angle_q;
    logic [1:0] level_q;
    logic [4:0] dx_q;
    logic [4:0] dy_q;

    always_ff @(posedge data_clk) begin
      angle_q <= cand_angle;
      level_q <= cand_level;
      dx_q <= cand_dx;
      dy_q <= cand_dy;
    end

    assign slot_angle[t] = angle_q;
    assign slot_level[t] = level_q;
    assign slot_dx[t] = dx_q;
    assign slot_dy[t] = dy_q;
  end

  // control state
  assign control_enable = rst | cand_valid | (|slot_valid);

  csm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      accept_ptr <= 1'b0;
      feed_ptr <= 1'b0;
      group <= '0;
      slot_valid <= '0;
      slot_fed <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= point_rd_en;
      if (accept) begin
        accept_ptr <= ~accept_ptr;
      end
      for (int t = 0; t < 2; t++) begin
        if (accept && accept_ptr == 1'(t)) begin
          slot_valid[t] <= 1'b1;
          slot_fed[t] <= 1'b0;
        end else if (release_slot && release_tag == 1'(t)) begin
          slot_valid[t] <= 1'b0;
        end
      end
      if (point_rd_en) begin
        if (last_group) begin
          group <= '0;
          feed_ptr <= ~feed_ptr;
          slot_fed[feed_ptr] <= 1'b1;
        end else begin
          group <= group + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    word_tag <= feed_ptr;
    word_points <= points_now;
  end

endmodule
