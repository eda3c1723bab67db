module csm_search_held (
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

  logic       running;
  logic [3:0] angles_last;
  logic [3:0] angles_held;

  // a match runs from the cycle after match_go until the cycle of result_load, as the search's own state
  always_ff @(posedge clk) begin
    running <= ~rst & (match_go | (running & ~result_load));
  end

  // the angle count given to the search keeps its value while a match runs
  assign angles_held = running ? angles_last : angles;

  always_ff @(posedge clk) begin
    angles_last <= angles_held;
  end

  csm_search u_search (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .match_go    (match_go),
    .angles      (angles_held),
    .prior_angle (prior_angle),
    .angles_done (angles_done),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_angle  (cand_angle),
    .cand_level  (cand_level),
    .cand_dx     (cand_dx),
    .cand_dy     (cand_dy),
    .score_valid (score_valid),
    .score       (score),
    .result_free (result_free),
    .result_load (result_load),
    .result_word (result_word)
  );

endmodule
