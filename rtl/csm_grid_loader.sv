module csm_grid_loader
  import csm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         block,

  input  logic         grid_tvalid,
  output logic         grid_tready,
  input  logic [255:0] grid_tdata,
  input  logic         grid_tlast,

  output logic         grid_write_enable,
  output logic [2:0]   grid_write_bank,
  output logic [7:0]   grid_write_address,
  output logic [255:0] grid_write_data,

  input  logic         scan_waiting,
  input  logic         cfg_pending,
  input  logic         match_end,
  output logic         match_start,
  output logic         match_go,
  output logic         match_busy,

  output logic         grid_loaded,
  output logic         grid_loading,
  output logic         event_grid_done,
  output logic         event_grid_error
);

  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         ready_q;
  logic [10:0]  beat_count;
  logic         discard;

  logic         take;
  logic         count_end;
  logic         start_condition;
  logic [1:0]   level;
  logic [6:0]   row;
  logic [1:0]   column_word;

  logic         beat_clk;
  logic         count_clk;

  assign take = grid_tvalid & ready_q;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  csm_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= grid_tdata;
    beat_last <= grid_tlast;
  end

  // beat count and framing
  assign count_end = beat_count == 11'd2047;
  assign level = beat_count[10:9];
  assign row = beat_count[8:2];
  assign column_word = beat_count[1:0];

  assign grid_write_enable = beat_valid & ~discard;
  assign grid_write_bank = bank_of(row, column_word);
  assign grid_write_address = bank_address(level, row);
  assign grid_write_data = beat_data;

  assign event_grid_done = grid_write_enable & beat_last & count_end;
  assign event_grid_error = grid_write_enable & (beat_last ^ count_end);

  csm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      beat_count <= 11'd0;
      discard <= 1'b0;
      grid_loaded <= 1'b0;
    end else if (discard) begin
      discard <= ~beat_last;
    end else begin
      // the first beat of a load clears the loaded flag
      if (beat_count == 11'd0) begin
        grid_loaded <= 1'b0;
      end
      if (beat_last | count_end) begin
        beat_count <= 11'd0;
        grid_loaded <= beat_last & count_end;
        discard <= count_end & ~beat_last;
      end else begin
        beat_count <= beat_count + 11'd1;
      end
    end
  end

  assign grid_loading = beat_valid | discard | (beat_count != 11'd0);

  // match start: a loaded grid, no load under way, and the DMA offered nothing in a cycle it could have
  assign start_condition = scan_waiting & cfg_pending & grid_loaded & ~grid_loading & ready_q & ~grid_tvalid & ~match_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      match_busy <= 1'b0;
      match_start <= 1'b0;
      match_go <= 1'b0;
    end else begin
      ready_q <= ~block & ~start_condition & ~(match_busy & ~match_end);
      match_start <= start_condition;
      match_go <= match_start;
      if (start_condition) begin
        match_busy <= 1'b1;
      end else if (match_end) begin
        match_busy <= 1'b0;
      end
    end
  end

  assign grid_tready = ready_q;

endmodule
