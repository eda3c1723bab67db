module csm_sorted_list #(
  parameter int DEPTH = 60,
  parameter int KEY_WIDTH = 6
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               clear,
  input  logic                               insert,
  input  logic [15:0]                        insert_bound,
  input  logic [KEY_WIDTH-1:0]               insert_key,
  output logic [DEPTH-1:0]                   entry_valid,
  output logic [DEPTH-1:0][15:0]             entry_bound,
  output logic [DEPTH-1:0][KEY_WIDTH-1:0]    entry_key
);

  logic [DEPTH-1:0]          ahead;
  logic [15+KEY_WIDTH:0]     insert_rank;
  logic             list_clk;

  // the new entry goes ahead of every entry with a lower bound, or an equal bound and a higher key;
  // with the key inverted below the bound, one comparison of the joined words decides
  assign insert_rank = {insert_bound, ~insert_key};

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign ahead[i] = ~entry_valid[i] | (insert_rank > {entry_bound[i], ~entry_key[i]});
  end

  csm_clock_gate u_gate (
    .clk         (clk),
    .enable      (insert | clear | rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 shift;
    logic                 previous_valid;
    logic [15:0]          previous_bound;
    logic [KEY_WIDTH-1:0] previous_key;

    if (i == 0) begin : g_head
      assign shift = 1'b0;
      assign previous_valid = 1'b0;
      assign previous_bound = 16'd0;
      assign previous_key = '0;
    end else begin : g_tail
      assign shift = ahead[i-1];
      assign previous_valid = entry_valid[i-1];
      assign previous_bound = entry_bound[i-1];
      assign previous_key = entry_key[i-1];
    end

    always_ff @(posedge list_clk) begin
      if (rst | clear) begin
        entry_valid[i] <= 1'b0;
      end else if (shift) begin
        entry_valid[i] <= previous_valid;
      end else if (ahead[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end

    always_ff @(posedge list_clk) begin
      if (shift) begin
        entry_bound[i] <= previous_bound;
        entry_key[i] <= previous_key;
      end else if (ahead[i]) begin
        entry_bound[i] <= insert_bound;
        entry_key[i] <= insert_key;
      end
    end
  end

endmodule
