module csm_rotator (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              start,
  input  logic [3:0]        angles,
  input  logic [3:0]        prior_angle,
  input  logic [31:0]       prior_cell,
  input  logic [14:0][31:0] table_entries,
  input  logic [8:0]        point_count,

  input  logic              port_slot,
  output logic              port_request,
  output logic              port_write,
  output logic [7:0]        port_address,
  output logic [255:0]      port_x,
  output logic [255:0]      port_y,
  input  logic              port_stall,
  input  logic [255:0]      read_x,
  input  logic [255:0]      read_y,

  output logic [3:0]        angles_done,
  output logic              raw_release
);

  localparam logic signed [37:0] ROUND_HALF = 38'sd2097152;

  // sequencing
  logic              busy;
  logic              read_active;
  logic [3:0]        read_sequence;
  logic [3:0]        read_angle;
  logic [3:0]        read_group;
  logic [3:0]        last_group;
  logic              data_cycle;
  logic [7:0]        data_address;
  logic              data_first;
  logic              data_final;

  // raw word latch
  logic              latch_valid;
  logic [2:0]        latch_pair;
  logic [7:0]        latch_address;
  logic              latch_first;
  logic [255:0]      latch_x;
  logic [255:0]      latch_y;

  // pipeline
  logic              s0_valid;
  logic [7:0]        s0_address;
  logic [2:0]        s0_pair;
  logic signed [15:0] s0_x [2];
  logic signed [15:0] s0_y [2];
  logic signed [16:0] s0_sum [2];

  logic signed [15:0] coef_cos;
  logic signed [16:0] coef_plus;
  logic signed [16:0] coef_minus;
  logic signed [15:0] next_cos;
  logic signed [16:0] next_plus;
  logic signed [16:0] next_minus;

  logic              m1_valid;
  logic [7:0]        m1_address;
  logic [2:0]        m1_pair;
  logic signed [25:0] m1_k1_low [2];
  logic signed [24:0] m1_k1_high [2];
  logic signed [25:0] m1_k2_low [2];
  logic signed [24:0] m1_k2_high [2];
  logic signed [25:0] m1_k3_low [2];
  logic signed [24:0] m1_k3_high [2];

  logic              m2_valid;
  logic [7:0]        m2_address;
  logic [2:0]        m2_pair;
  logic signed [33:0] m2_k1 [2];
  logic signed [33:0] m2_k2 [2];
  logic signed [33:0] m2_k3 [2];

  logic              s3_valid;
  logic [7:0]        s3_address;
  logic [2:0]        s3_pair;
  logic [1:0][15:0]  s3_x;
  logic [1:0][15:0]  s3_y;

  logic              out_full;
  logic [7:0]        out_address;
  logic [7:0][31:0]  out_x;
  logic [7:0][31:0]  out_y;

  logic              read_want;
  logic              write_want;
  logic              read_grant;
  logic              write_grant;
  logic              go;
  logic              read_last;
  logic              angle_done;
  logic [3:0]        angle_after;
  logic [15:0][31:0] table_padded;
  logic [31:0]       entry;
  logic signed [15:0] entry_cos;
  logic signed [15:0] entry_sin;
  logic [31:0]       pair_x;
  logic [31:0]       pair_y;
  logic signed [37:0] sum_x [2];
  logic signed [37:0] sum_y [2];
  logic [1:0][15:0]  result_x;
  logic [1:0][15:0]  result_y;

  logic              control_clk;
  logic              latch_clk;
  logic              s0_clk;
  logic              coef_clk;
  logic              next_clk;
  logic              m1_clk;
  logic              m2_clk;
  logic              s3_clk;

  // port requests; a read goes out while pair 6 leaves the latch, so the word lands as pair 7 leaves.
  // reads repeat every 8 cycles and a word is written 14 cycles after its read, so once the first read
  // takes an odd cycle every request stays off the lookup engine's even cycles
  assign read_want = read_active & ((~latch_valid & ~data_cycle & port_slot) | (latch_valid & (latch_pair == 3'd6)));
  assign write_want = out_full;
  assign port_request = read_want | write_want;
  assign port_write = write_want;
  assign port_address = write_want ? out_address : {4'hF, read_group};
  assign port_x = out_x;
  assign port_y = out_y;

  assign go = ~port_stall & ~(read_want & write_want);
  assign read_grant = read_want & ~write_want & ~port_stall;
  assign write_grant = write_want & ~port_stall;

  assign read_last = (read_group == last_group) & (read_sequence == angles - 4'd1);
  assign angle_done = write_grant & (out_address[3:0] == last_group);

  // rotation order: prior angle, then the others in index order
  always_comb begin
    if (read_sequence == 4'd0) begin
      angle_after = (prior_angle == 4'd0) ? 4'd1 : 4'd0;
    end else if (read_angle + 4'd1 == prior_angle) begin
      angle_after = read_angle + 4'd2;
    end else begin
      angle_after = read_angle + 4'd1;
    end
  end

  csm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy | start | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy <= 1'b0;
      read_active <= 1'b0;
      read_sequence <= 4'd0;
      read_angle <= 4'd0;
      read_group <= 4'd0;
      last_group <= 4'd0;
      data_cycle <= 1'b0;
      data_address <= 8'd0;
      data_first <= 1'b0;
      data_final <= 1'b0;
      latch_valid <= 1'b0;
      latch_pair <= 3'd0;
      latch_address <= 8'd0;
      latch_first <= 1'b0;
      s0_valid <= 1'b0;
      s0_address <= 8'd0;
      s0_pair <= 3'd0;
      m1_valid <= 1'b0;
      m1_address <= 8'd0;
      m1_pair <= 3'd0;
      m2_valid <= 1'b0;
      m2_address <= 8'd0;
      m2_pair <= 3'd0;
      s3_valid <= 1'b0;
      s3_address <= 8'd0;
      s3_pair <= 3'd0;
      out_full <= 1'b0;
      out_address <= 8'd0;
      angles_done <= 4'd0;
      raw_release <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      read_active <= 1'b1;
      read_sequence <= 4'd0;
      read_angle <= prior_angle;
      read_group <= 4'd0;
      last_group <= 4'((point_count - 9'd1) >> 4);
      angles_done <= 4'd0;
    end else begin
      // read sequence
      data_cycle <= read_grant;
      if (read_grant) begin
        data_address <= {read_angle, read_group};
        data_first <= read_group == 4'd0;
        data_final <= read_last;
        if (read_last) begin
          read_active <= 1'b0;
        end
        if (read_group == last_group) begin
          read_group <= 4'd0;
          read_sequence <= read_sequence + 4'd1;
          read_angle <= angle_after;
        end else begin
          read_group <= read_group + 4'd1;
        end
      end
      raw_release <= data_cycle & data_final;

      // latch
      if (data_cycle) begin
        latch_valid <= 1'b1;
        latch_pair <= 3'd0;
        latch_address <= data_address;
        latch_first <= data_first;
      end else if (go & latch_valid) begin
        latch_pair <= latch_pair + 3'd1;
        if (latch_pair == 3'd7) begin
          latch_valid <= 1'b0;
        end
      end

      // pipeline tags
      if (go) begin
        s0_valid <= latch_valid;
        s0_address <= latch_address;
        s0_pair <= latch_pair;
        m1_valid <= s0_valid;
        m1_address <= s0_address;
        m1_pair <= s0_pair;
        m2_valid <= m1_valid;
        m2_address <= m1_address;
        m2_pair <= m1_pair;
        s3_valid <= m2_valid;
        s3_address <= m2_address;
        s3_pair <= m2_pair;
      end

      // rotated word
      if (go & s3_valid & (s3_pair == 3'd7)) begin
        out_full <= 1'b1;
        out_address <= s3_address;
      end else if (write_grant) begin
        out_full <= 1'b0;
      end

      if (angle_done) begin
        angles_done <= angles_done + 4'd1;
        if (angles_done + 4'd1 == angles) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // raw word latch
  csm_clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (data_cycle),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    latch_x <= read_x;
    latch_y <= read_y;
  end

  // angle coefficients, one angle ahead
  assign table_padded = {32'd0, table_entries};
  assign entry = table_padded[read_angle];
  assign entry_cos = entry[15:0];
  assign entry_sin = entry[31:16];

  csm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (read_grant & (read_group == 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_cos <= entry_cos;
    next_plus <= 17'(entry_sin) + 17'(entry_cos);
    next_minus <= 17'(entry_sin) - 17'(entry_cos);
  end

  csm_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (go & latch_valid & (latch_pair == 3'd0) & latch_first),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_cos <= next_cos;
    coef_plus <= next_plus;
    coef_minus <= next_minus;
  end

  // operand stage; idle cycles load zeros so that the multipliers stay quiet
  assign pair_x = latch_x[32*latch_pair +: 32];
  assign pair_y = latch_y[32*latch_pair +: 32];

  csm_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (go & (latch_valid | s0_valid)),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (latch_valid) begin
        s0_x[i] <= pair_x[16*i +: 16];
        s0_y[i] <= pair_y[16*i +: 16];
        s0_sum[i] <= 17'($signed(pair_x[16*i +: 16])) + 17'($signed(pair_y[16*i +: 16]));
      end else begin
        s0_x[i] <= 16'sd0;
        s0_y[i] <= 16'sd0;
        s0_sum[i] <= 17'sd0;
      end
    end
  end

  // products, first half: each split at its 16-bit operand's byte boundary
  csm_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (go & (s0_valid | m1_valid)),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    for (int i = 0; i < 2; i++) begin
      m1_k1_low[i] <= s0_sum[i] * $signed({1'b0, coef_cos[7:0]});
      m1_k1_high[i] <= s0_sum[i] * $signed(coef_cos[15:8]);
      m1_k2_low[i] <= coef_plus * $signed({1'b0, s0_y[i][7:0]});
      m1_k2_high[i] <= coef_plus * $signed(s0_y[i][15:8]);
      m1_k3_low[i] <= coef_minus * $signed({1'b0, s0_x[i][7:0]});
      m1_k3_high[i] <= coef_minus * $signed(s0_x[i][15:8]);
    end
  end

  // products, second half
  csm_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (go & (m1_valid | m2_valid)),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    for (int i = 0; i < 2; i++) begin
      m2_k1[i] <= (34'(m1_k1_high[i]) <<< 8) + 34'(m1_k1_low[i]);
      m2_k2[i] <= (34'(m1_k2_high[i]) <<< 8) + 34'(m1_k2_low[i]);
      m2_k3[i] <= (34'(m1_k3_high[i]) <<< 8) + 34'(m1_k3_low[i]);
    end
  end

  // sum, round half up and prior cell; the prior is added at bit 22 so one carry chain does all
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sum_x[i] = 38'(m2_k1[i]) - 38'(m2_k2[i]) + ROUND_HALF + $signed({prior_cell[15:0], 22'd0});
      sum_y[i] = 38'(m2_k1[i]) + 38'(m2_k3[i]) + ROUND_HALF + $signed({prior_cell[31:16], 22'd0});
      result_x[i] = sum_x[i][37:22];
      result_y[i] = sum_y[i][37:22];
    end
  end

  csm_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (go & m2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_x <= result_x;
    s3_y <= result_y;
  end

  for (genvar p = 0; p < 8; p++) begin : g_out
    logic        out_clk;
    logic [31:0] x_value;
    logic [31:0] y_value;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      (go & s3_valid & (s3_pair == 3'(p))),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      x_value <= s3_x;
      y_value <= s3_y;
    end

    assign out_x[p] = x_value;
    assign out_y[p] = y_value;
  end

endmodule
