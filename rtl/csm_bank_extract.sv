module csm_bank_extract #(
  parameter int LANES = csm_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [255:0]          read_data,
  input  logic [LANES-1:0][4:0] byte_select,
  output logic [LANES-1:0][7:0] lane_byte
);

  logic gated_clk;

  csm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_byte[l] <= read_data[8*byte_select[l] +: 8];
    end
  end

endmodule
