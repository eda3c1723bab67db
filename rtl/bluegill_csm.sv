module bluegill_csm (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         point_valid,
  output logic         point_ready,
  input  logic [31:0]  point_data,
  input  logic         point_first,
  input  logic         point_last,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  input  logic         grid_tvalid,
  output logic         grid_tready,
  input  logic [255:0] grid_tdata,
  input  logic         grid_tlast,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // body written by the control unit's author

endmodule
