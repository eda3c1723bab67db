module csm_search_result (
  input  logic              clk,
  input  logic              rst,
  input  logic              block,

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

  output logic              result_load,
  output logic              result_valid,
  input  logic              result_ready,
  output logic [63:0]       result_data
);

  logic        result_free;
  logic [63:0] result_word;

  // functional mode: scan_en held low, as the interface specifies
  csm_search u_search (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .match_go    (match_go),
    .angles      (angles),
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

  csm_result_port u_result (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .block        (block),
    .load         (result_load),
    .word         (result_word),
    .free         (result_free),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

endmodule
