module csm_point_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         block,

  input  logic         point_valid,
  output logic         point_ready,
  input  logic [31:0]  point_data,
  input  logic         point_first,
  input  logic         point_last,

  output logic         write_request,
  output logic [3:0]   write_group,
  output logic [255:0] write_x,
  output logic [255:0] write_y,
  input  logic         write_grant,

  input  logic         match_start,
  input  logic         raw_release,
  output logic         scan_waiting,
  output logic [8:0]   match_points,
  output logic         event_overflow,
  output logic         event_restart
);

  typedef enum logic [1:0] {
    RAW_FREE,
    RAW_WAITING,
    RAW_ROTATING
  } raw_state_t;

  raw_state_t         raw_state;
  logic               in_scan;
  logic               overflow;
  logic [8:0]         count;
  logic               write_pending;
  logic               complete_pending;
  logic [15:0][15:0]  slot_x;
  logic [15:0][15:0]  slot_y;

  logic               buffer_valid;
  logic [33:0]        buffer_data;
  logic               raw_held;
  logic               take;
  logic               first;
  logic               last;
  logic               stored;
  logic               dropped;
  logic [3:0]         slot;
  logic [8:0]         count_next;
  logic               scan_end;

  logic               control_clk;
  logic               raw_clk;
  logic               points_clk;

  assign raw_held = raw_state != RAW_FREE;

  // port skid buffer
  csm_skid_buffer #(
    .WIDTH (34)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .hold      (block | raw_held | complete_pending),
    .in_valid  (point_valid),
    .in_ready  (point_ready),
    .in_data   ({point_last, point_first, point_data}),
    .out_valid (buffer_valid),
    .out_ready (~raw_held & ~write_pending),
    .out_data  (buffer_data)
  );

  assign take = buffer_valid & ~raw_held & ~write_pending;
  assign first = buffer_data[32];
  assign last = buffer_data[33];

  // framing
  assign stored = first | in_scan;
  assign dropped = ~first & ~in_scan & overflow;
  assign slot = first ? 4'd0 : count[3:0];
  assign count_next = first ? 9'd1 : count + 9'd1;
  assign scan_end = last | (count_next == 9'd256);

  assign event_restart = take & first & in_scan;
  assign event_overflow = take & dropped;

  csm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (take | write_grant | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      in_scan <= 1'b0;
      overflow <= 1'b0;
      count <= 9'd0;
      write_group <= 4'd0;
      write_pending <= 1'b0;
      complete_pending <= 1'b0;
    end else if (take) begin
      if (stored) begin
        in_scan <= ~scan_end;
        overflow <= scan_end & ~last;
        count <= count_next;
        write_group <= first ? 4'd0 : count[7:4];
        write_pending <= (slot == 4'd15) | scan_end;
        complete_pending <= scan_end;
      end else begin
        overflow <= overflow & ~last;
      end
    end else begin
      write_pending <= 1'b0;
      complete_pending <= 1'b0;
    end
  end

  // packing, one gated slot a point
  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic        slot_clk;
    logic [15:0] x_value;
    logic [15:0] y_value;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take & stored & (slot == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      x_value <= buffer_data[15:0];
      y_value <= buffer_data[31:16];
    end

    assign slot_x[i] = x_value;
    assign slot_y[i] = y_value;
  end

  assign write_request = write_pending;
  assign write_x = slot_x;
  assign write_y = slot_y;

  // raw words held from the end of a scan to the end of its rotation
  csm_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      ((write_grant & complete_pending) | match_start | raw_release | rst),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (rst) begin
      raw_state <= RAW_FREE;
    end else if (match_start) begin
      raw_state <= RAW_ROTATING;
    end else if (raw_release) begin
      raw_state <= RAW_FREE;
    end else begin
      raw_state <= RAW_WAITING;
    end
  end

  assign scan_waiting = raw_state == RAW_WAITING;

  csm_clock_gate u_points_gate (
    .clk         (clk),
    .enable      (match_start | rst),
    .test_enable (scan_en),
    .gated_clk   (points_clk)
  );

  always_ff @(posedge points_clk) begin
    if (rst) begin
      match_points <= 9'd0;
    end else begin
      match_points <= count;
    end
  end

endmodule
