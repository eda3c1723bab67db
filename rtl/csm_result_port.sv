module csm_result_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        block,

  input  logic        load,
  input  logic [63:0] word,
  output logic        free,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data
);

  logic        valid_q;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ~block & (load | (valid_q & ~result_ready));
    end
  end

  csm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      result_data <= 64'd0;
    end else begin
      result_data <= word;
    end
  end

  assign free = ~valid_q;
  assign result_valid = valid_q;

endmodule
