// scores for candidates that were never issued, with the angle count held
module csm_search_340_held_tb;
  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              scan_en = 1'b0;
  logic              match_go = 1'b0;
  logic [3:0]        angles = 4'd1;
  logic [3:0]        prior_angle = 4'd0;
  logic [3:0]        angles_done = 4'd0;
  logic              cand_ready = 1'b0;
  logic              score_valid = 1'b0;
  logic [15:0]       score = 16'd0;
  logic              result_free = 1'b0;
  logic              cand_valid;
  logic [3:0]        cand_angle;
  logic [1:0]        cand_level;
  logic signed [4:0] cand_dx;
  logic signed [4:0] cand_dy;
  logic              result_load;
  logic [63:0]       result_word;

  csm_search_held u_held (.*);

  always #5 clk = ~clk;

  initial begin
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    match_go = 1'b1;

    // prior and four coarse scores, none of them issued
    @(negedge clk);
    match_go = 1'b0;
    score_valid = 1'b1;
    repeat (4) begin
      @(negedge clk);
      score = 16'd100;
    end
    @(negedge clk);
    score_valid = 1'b0;
    repeat (3) @(negedge clk);

    // the head's four children are taken, then the issue mode is printed
    cand_ready = 1'b1;
    angles_done = 4'd1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk);
      $display("cycle %0d issue_mode %0d issue_sequence %0d cand_valid %b", cycle, u_held.u_search.issue_mode,
               u_held.u_search.issue_sequence, cand_valid);
    end
    $finish;
  end
endmodule
