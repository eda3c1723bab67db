module csm_score #(
  parameter int LANES = csm_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      return_valid,
  input  logic [LANES-1:0]      return_tag,
  input  logic [LANES-1:0][7:0] return_byte,

  input  logic [8:0]            point_count,
  input  logic [1:0]            slot_valid,
  input  logic                  accept,
  input  logic                  accept_tag,
  output logic                  release_slot,
  output logic                  release_tag,

  output logic                  score_valid,
  output logic [15:0]           score
);

  localparam int PARTIAL_WIDTH = $clog2(LANES * 255 + 1);
  localparam int RETURNED_WIDTH = $clog2(LANES + 1);

  logic [1:0][PARTIAL_WIDTH-1:0]  partial;
  logic [1:0][RETURNED_WIDTH-1:0] returned;
  logic [1:0][PARTIAL_WIDTH-1:0]  partial_q;
  logic [1:0][RETURNED_WIDTH-1:0] returned_q;
  logic             partial_valid;
  logic             partial_clk;
  logic [1:0][15:0] total;
  logic [1:0][8:0]  count;
  logic             done_ptr;
  logic             any_return;
  logic             total_clk;
  logic             control_clk;
  logic             score_clk;
  logic             valid_clk;

  // bytes and points returned in this cycle for each candidate tag; a lane
  // that returns nothing adds zero, so the adders rest while the engine idles
  always_comb begin
    logic take;
    partial = '0;
    returned = '0;
    for (int t = 0; t < 2; t++) begin
      for (int l = 0; l < LANES; l++) begin
        take = return_valid[l] & (return_tag[l] == 1'(t));
        partial[t] = partial[t] + PARTIAL_WIDTH'(return_byte[l] & {8{take}});
        returned[t] = returned[t] + RETURNED_WIDTH'(take);
      end
    end
  end

  assign any_return = |return_valid;

  // sums of one cycle, added to the running sums in the next
  csm_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (rst | any_return | partial_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= any_return;
    end
    partial_q <= partial;
    returned_q <= returned;
  end

  // running sums, cleared when a candidate takes the tag
  csm_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (accept | partial_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int t = 0; t < 2; t++) begin
      if (accept && accept_tag == 1'(t)) begin
        total[t] <= '0;
        count[t] <= '0;
      end else if (partial_valid) begin
        total[t] <= total[t] + 16'(partial_q[t]);
        count[t] <= count[t] + 9'(returned_q[t]);
      end
    end
  end

  // the oldest candidate is scored once all its points have returned
  assign release_slot = slot_valid[done_ptr] & (count[done_ptr] == point_count);
  assign release_tag = done_ptr;

  csm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | release_slot),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      done_ptr <= 1'b0;
    end else begin
      done_ptr <= ~done_ptr;
    end
  end

  csm_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (release_slot),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= total[done_ptr];
  end

  csm_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst | release_slot | score_valid),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= release_slot;
    end
  end

endmodule
