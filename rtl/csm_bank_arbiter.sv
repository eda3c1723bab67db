module csm_bank_arbiter #(
  parameter int LANES = csm_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      request,
  input  logic [LANES-1:0][7:0] request_word,

  output logic                  read_en,
  output logic [7:0]            read_word,
  output logic                  read_done
);

  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] contenders;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] next_mask;
  logic [7:0]       grant_word;
  logic             any_request;
  logic             gated_clk;

  // round robin: lanes above the last grant come first
  assign any_request = |request;
  assign masked = request & priority_mask;
  assign contenders = (|masked) ? masked : request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      grant[l] = contenders[l] & ~seen;
      seen = seen | contenders[l];
    end
  end

  always_comb begin
    logic below;
    below = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      next_mask[l] = below;
      below = below | grant[l];
    end
  end

  always_comb begin
    grant_word = '0;
    for (int l = 0; l < LANES; l++) begin
      grant_word = grant_word | (request_word[l] & {8{grant[l]}});
    end
  end

  // granted word, read in the next cycle
  csm_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | any_request | read_en | read_done),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_en <= 1'b0;
      read_done <= 1'b0;
      priority_mask <= '0;
    end else begin
      read_en <= any_request;
      read_done <= read_en;
      if (any_request) begin
        priority_mask <= next_mask;
      end
    end
    read_word <= grant_word;
  end

endmodule
