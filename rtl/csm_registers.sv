module csm_registers
  import csm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              write_phase,
  input  logic [9:0]        write_address,
  input  logic [31:0]       write_data,
  input  logic [3:0]        write_strobe,
  output logic              write_seen,
  output logic              write_error,

  input  logic [9:0]        read_address,
  output logic [31:0]       read_data,
  output logic              read_error,
  output logic              irq_request,

  input  logic              grid_loaded,
  input  logic              grid_loading,
  input  logic              match_busy,
  input  logic              scan_waiting,
  input  logic              result_valid,
  input  logic [63:0]       result_word,

  input  logic              event_done,
  input  logic              event_grid_error,
  input  logic              event_scan_overflow,
  input  logic              event_scan_restart,
  input  logic              event_grid_done,

  input  logic              match_start,
  input  logic [8:0]        match_points,
  output logic              cfg_pending,
  output logic [3:0]        work_angles,
  output logic [3:0]        work_prior_angle,
  output logic [31:0]       work_prior_cell,
  output logic [14:0][31:0] work_table
);

  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_STATUS = 10'd1;
  localparam logic [9:0] ADDR_EVENTS = 10'd2;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd3;
  localparam logic [9:0] ADDR_COMMIT = 10'd4;
  localparam logic [9:0] ADDR_ANGLES = 10'd5;
  localparam logic [9:0] ADDR_PRIOR_ANGLE = 10'd6;
  localparam logic [9:0] ADDR_PRIOR_CELL = 10'd7;
  localparam logic [9:0] ADDR_SEARCH_CYCLES = 10'd8;
  localparam logic [9:0] ADDR_POINTS_EVALUATED = 10'd9;
  localparam logic [9:0] ADDR_RESULT_LO = 10'd10;
  localparam logic [9:0] ADDR_RESULT_HI = 10'd11;

  logic [3:0]        angles;
  logic [3:0]        prior_angle;
  logic [31:0]       prior_cell;
  logic [14:0][31:0] table_entries;
  logic [4:0]        events;
  logic [4:0]        irq_enable;
  logic [31:0]       cycle_count;
  logic [31:0]       search_cycles;
  logic [31:0]       points_evaluated;
  logic              points_pending;
  logic [15:0][31:0] table_padded;

  logic              strobe;
  logic              hit_events;
  logic              hit_irq_enable;
  logic              hit_commit;
  logic              hit_angles;
  logic              hit_prior_angle;
  logic              hit_prior_cell;
  logic              hit_table;
  logic              hit_read_only;
  logic              hit_staging;
  logic              commit_refused;
  logic              write_refused;
  logic              staging_write;
  logic              commit_write;
  logic [4:0]        event_set;
  logic [4:0]        event_clear;
  logic              events_enable;

  logic              seen_clk;
  logic              pending_clk;
  logic              angles_clk;
  logic              prior_angle_clk;
  logic [3:0]        prior_cell_clk;
  logic              events_clk;
  logic              irq_enable_clk;
  logic              work_clk;
  logic              count_clk;
  logic              result_clk;
  logic              points_clk;

  // write strobe: one core cycle for each toggle of the cfg_clk phase bit
  assign strobe = write_phase ^ write_seen;

  assign hit_events = write_address == ADDR_EVENTS;
  assign hit_irq_enable = write_address == ADDR_IRQ_ENABLE;
  assign hit_commit = write_address == ADDR_COMMIT;
  assign hit_angles = write_address == ADDR_ANGLES;
  assign hit_prior_angle = write_address == ADDR_PRIOR_ANGLE;
  assign hit_prior_cell = write_address == ADDR_PRIOR_CELL;
  assign hit_table = (write_address[9:5] == 5'd1) & (write_address[4:0] < 5'd15);
  assign hit_staging = hit_angles | hit_prior_angle | hit_prior_cell | hit_table;
  assign hit_read_only = (write_address == ADDR_ID) | (write_address == ADDR_STATUS) | (write_address[9:2] == 8'd2);

  assign commit_refused = cfg_pending | (angles == 4'd0) | (prior_angle >= angles);
  assign write_refused = hit_read_only
                       | (hit_staging & cfg_pending)
                       | (hit_commit & commit_refused)
                       | ~(hit_events | hit_irq_enable | hit_commit | hit_staging | hit_read_only);

  assign staging_write = strobe & hit_staging & ~cfg_pending;
  assign commit_write = strobe & hit_commit & ~commit_refused;

  csm_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (strobe | rst),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (rst) begin
      write_seen <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_seen <= write_phase;
      write_error <= write_refused;
    end
  end

  // commit
  csm_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_write | match_start | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
    end else begin
      cfg_pending <= commit_write;
    end
  end

  // staging configuration
  csm_clock_gate u_angles_gate (
    .clk         (clk),
    .enable      ((staging_write & hit_angles & write_strobe[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (angles_clk)
  );

  always_ff @(posedge angles_clk) begin
    if (rst) begin
      angles <= 4'd0;
    end else begin
      angles <= write_data[3:0];
    end
  end

  csm_clock_gate u_prior_angle_gate (
    .clk         (clk),
    .enable      ((staging_write & hit_prior_angle & write_strobe[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (prior_angle_clk)
  );

  always_ff @(posedge prior_angle_clk) begin
    if (rst) begin
      prior_angle <= 4'd0;
    end else begin
      prior_angle <= write_data[3:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_prior_cell
    logic [7:0] value;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((staging_write & hit_prior_cell & write_strobe[b]) | rst),
      .test_enable (scan_en),
      .gated_clk   (prior_cell_clk[b])
    );

    always_ff @(posedge prior_cell_clk[b]) begin
      if (rst) begin
        value <= 8'd0;
      end else begin
        value <= write_data[8*b +: 8];
      end
    end

    assign prior_cell[8*b +: 8] = value;
  end

  for (genvar a = 0; a < 15; a++) begin : g_table
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] value;

      csm_clock_gate u_gate (
        .clk         (clk),
        .enable      ((staging_write & hit_table & (write_address[3:0] == 4'(a)) & write_strobe[b]) | rst),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (rst) begin
          value <= 8'd0;
        end else begin
          value <= write_data[8*b +: 8];
        end
      end

      assign table_entries[a][8*b +: 8] = value;
    end
  end

  // working copy, taken at match start
  csm_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (match_start | rst),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (rst) begin
      work_angles <= 4'd0;
      work_prior_angle <= 4'd0;
      work_prior_cell <= 32'd0;
      work_table <= '0;
    end else begin
      work_angles <= angles;
      work_prior_angle <= prior_angle;
      work_prior_cell <= prior_cell;
      work_table <= table_entries;
    end
  end

  // events and interrupt enables
  assign event_set = {event_grid_done, event_scan_restart, event_scan_overflow, event_grid_error, event_done};
  assign event_clear = (strobe & hit_events & write_strobe[0]) ? write_data[4:0] : 5'd0;
  assign events_enable = (|event_set) | (|event_clear) | rst;

  csm_clock_gate u_events_gate (
    .clk         (clk),
    .enable      (events_enable),
    .test_enable (scan_en),
    .gated_clk   (events_clk)
  );

  // a core event in the cycle of a clear wins
  always_ff @(posedge events_clk) begin
    if (rst) begin
      events <= 5'd0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  csm_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      ((strobe & hit_irq_enable & write_strobe[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (rst) begin
      irq_enable <= 5'd0;
    end else begin
      irq_enable <= write_data[4:0];
    end
  end

  assign irq_request = |(events & irq_enable);

  // match counters
  csm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (match_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      cycle_count <= 32'd0;
    end else if (match_start) begin
      cycle_count <= 32'd1;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  csm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (event_done | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      search_cycles <= 32'd0;
    end else begin
      search_cycles <= cycle_count + 32'd1;
    end
  end

  csm_clock_gate u_points_gate (
    .clk         (clk),
    .enable      (points_pending | event_done | rst),
    .test_enable (scan_en),
    .gated_clk   (points_clk)
  );

  // the product is taken one cycle after the result, from the result register
  always_ff @(posedge points_clk) begin
    if (rst) begin
      points_pending <= 1'b0;
      points_evaluated <= 32'd0;
    end else begin
      points_pending <= event_done;
      if (points_pending) begin
        points_evaluated <= {16'd0, result_word[63:48]} * {23'd0, match_points};
      end
    end
  end

  // read multiplexer, sampled by the cfg_clk domain
  assign table_padded = {32'd0, table_entries};

  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    case (read_address)
      ADDR_ID: read_data = {16'hC5A1, 8'(BANKS), 8'(LANES)};
      ADDR_STATUS: read_data = {26'd0, result_valid, scan_waiting, cfg_pending, match_busy, grid_loading, grid_loaded};
      ADDR_EVENTS: read_data = {27'd0, events};
      ADDR_IRQ_ENABLE: read_data = {27'd0, irq_enable};
      ADDR_COMMIT: read_data = 32'd0;
      ADDR_ANGLES: read_data = {28'd0, angles};
      ADDR_PRIOR_ANGLE: read_data = {28'd0, prior_angle};
      ADDR_PRIOR_CELL: read_data = prior_cell;
      ADDR_SEARCH_CYCLES: read_data = search_cycles;
      ADDR_POINTS_EVALUATED: read_data = points_evaluated;
      ADDR_RESULT_LO: read_data = result_word[31:0];
      ADDR_RESULT_HI: read_data = result_word[63:32];
      default: begin
        if ((read_address[9:5] == 5'd1) & (read_address[4:0] < 5'd15)) begin
          read_data = table_padded[read_address[3:0]];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

endmodule
