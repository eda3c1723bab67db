module csm_point_port (
  input  logic         clk,
  input  logic         rst,

  input  logic         lookup_read,
  input  logic [7:0]   lookup_address,

  output logic         rotator_slot,
  input  logic         rotator_request,
  input  logic         rotator_write,
  input  logic [7:0]   rotator_address,
  input  logic [255:0] rotator_x,
  input  logic [255:0] rotator_y,
  output logic         rotator_stall,

  input  logic         input_request,
  input  logic [3:0]   input_group,
  input  logic [255:0] input_x,
  input  logic [255:0] input_y,
  output logic         input_grant,

  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [255:0] sram_x,
  output logic [255:0] sram_y
);

  logic parity;

  // the lookup engine reads in even cycles after reset and the rotator starts in an odd one;
  // both count from the same core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  assign rotator_slot = parity;

  // lookup reads first, then the rotator, then the point input
  assign rotator_stall = rotator_request & lookup_read;
  assign input_grant = input_request & ~lookup_read & ~rotator_request;

  assign sram_enable = lookup_read | rotator_request | input_request;
  assign sram_write = ~lookup_read & (rotator_request ? rotator_write : input_request);

  always_comb begin
    if (lookup_read) begin
      sram_address = lookup_address;
    end else if (rotator_request) begin
      sram_address = rotator_address;
    end else begin
      sram_address = {4'hF, input_group};
    end
  end

  assign sram_x = rotator_request ? rotator_x : input_x;
  assign sram_y = rotator_request ? rotator_y : input_y;

endmodule
