module csm_return_crossbar #(
  parameter int LANES = csm_pkg::LANES
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [7:0][LANES-1:0][7:0] bank_byte,
  input  logic [LANES-1:0]           lane_valid,
  input  logic [LANES-1:0]           lane_tag,
  input  logic [LANES-1:0]           lane_off,
  input  logic [LANES-1:0][2:0]      lane_bank,

  output logic [LANES-1:0]           return_valid,
  output logic [LANES-1:0]           return_tag,
  output logic [LANES-1:0][7:0]      return_byte
);

  logic gated_clk;

  csm_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | (|lane_valid) | (|return_valid)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= lane_valid;
    end
    return_tag <= lane_tag;
    for (int l = 0; l < LANES; l++) begin
      return_byte[l] <= lane_off[l] ? 8'd0 : bank_byte[lane_bank[l]][l];
    end
  end

endmodule
