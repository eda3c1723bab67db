module csm_lane #(
  parameter int LANES = csm_pkg::LANES,
  parameter int LANE = 0,
  parameter int QUEUE_DEPTH = 6,
  parameter int WINDOW = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  word_valid,
  input  logic                  word_tag,
  input  logic [4:0]            word_points,
  input  logic [255:0]          word_x,
  input  logic [255:0]          word_y,
  input  logic [1:0][4:0]       slot_dx,
  input  logic [1:0][4:0]       slot_dy,
  input  logic [1:0][1:0]       slot_level,
  output logic                  ready,

  input  logic [7:0]            bank_en,
  input  logic [7:0][7:0]       bank_word,
  output logic [7:0]            request,
  output logic [7:0][7:0]       request_word,

  output logic [4:0]            retire_byte,
  output logic                  return_valid,
  output logic                  return_tag,
  output logic                  return_off,
  output logic [2:0]            return_bank
);

  localparam int SLOTS = (16 + LANES - 1) / LANES;

  typedef struct packed {
    logic       tag;
    logic       off;
    logic [2:0] bank;
    logic [7:0] addr;
    logic [4:0] column;
  } entry_t;

  logic [SLOTS-1:0][8:0]  in_x;
  logic [SLOTS-1:0][8:0]  in_y;
  logic [SLOTS-1:0]       in_far;
  logic [SLOTS-1:0]       in_valid;
  logic                   in_tag;
  logic                   drain;
  logic                   in_data_clk;
  logic                   in_valid_clk;

  logic signed [10:0]     offset_x;
  logic signed [10:0]     offset_y;
  logic signed [10:0]     low_bound;
  logic [1:0]             level;
  entry_t [SLOTS-1:0]     new_entry;

  entry_t [QUEUE_DEPTH-1:0] q_entry;
  logic [QUEUE_DEPTH-1:0]   q_valid;
  entry_t [QUEUE_DEPTH-1:0] fill_entry;
  logic [QUEUE_DEPTH-1:0]   fill_valid;
  entry_t [QUEUE_DEPTH-1:0] next_entry;
  logic [QUEUE_DEPTH-1:0]   next_valid;
  logic [QUEUE_DEPTH-1:0]   shift;
  logic [QUEUE_DEPTH-1:0]   first_free;
  logic                     queue_clk;

  logic [WINDOW-1:0]      hit;
  logic [WINDOW-1:0]      take;
  logic [WINDOW-1:0]      eligible;
  logic [WINDOW-1:0]      chosen;
  logic [WINDOW-1:0]      asking;
  logic [WINDOW-1:0]      next_asking;
  logic                   retire;
  entry_t                 taken;

  logic                   stage1_valid;
  logic                   stage1_tag;
  logic                   stage1_off;
  logic [2:0]             stage1_bank;
  logic                   stage1_clk;
  logic                   stage2_clk;

  // input register, one word's share of points
  assign drain = in_valid[0] & ready;

  always_comb begin
    ready = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (in_valid[s] && q_valid[QUEUE_DEPTH-1-s]) begin
        ready = 1'b0;
      end
    end
  end

  csm_clock_gate u_in_data_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  csm_clock_gate u_in_valid_gate (
    .clk         (clk),
    .enable      (rst | word_valid | drain),
    .test_enable (scan_en),
    .gated_clk   (in_valid_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_tag <= word_tag;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_in
    localparam int POSITION = LANE + s * LANES;

    if (POSITION < 16) begin : g_used
      logic [15:0] x_word;
      logic [15:0] y_word;
      logic [8:0]  x_q;
      logic [8:0]  y_q;
      logic        far_q;
      logic        valid_q;

      assign x_word = word_x[16*POSITION +: 16];
      assign y_word = word_y[16*POSITION +: 16];

      // only nine bits are kept: a coordinate outside -256..255 is off the
      // grid for every offset, so it is flagged here instead
      always_ff @(posedge in_data_clk) begin
        x_q <= x_word[8:0];
        y_q <= y_word[8:0];
        far_q <= ((x_word[15:8] != 8'h00) & (x_word[15:8] != 8'hff)) | ((y_word[15:8] != 8'h00) & (y_word[15:8] != 8'hff));
      end

      always_ff @(posedge in_valid_clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else if (word_valid) begin
          valid_q <= POSITION < word_points;
        end else begin
          valid_q <= 1'b0;
        end
      end

      assign in_x[s] = x_q;
      assign in_y[s] = y_q;
      assign in_far[s] = far_q;
      assign in_valid[s] = valid_q;
    end else begin : g_unused
      assign in_x[s] = '0;
      assign in_y[s] = '0;
      assign in_far[s] = 1'b0;
      assign in_valid[s] = 1'b0;
    end
  end

  // lookup of each incoming point
  assign level = slot_level[in_tag];
  assign offset_x = 11'(signed'(slot_dx[in_tag]));
  assign offset_y = 11'(signed'(slot_dy[in_tag]));

  always_comb begin
    case (level)
      2'd0: low_bound = -11'sd1;
      2'd1: low_bound = -11'sd2;
      2'd2: low_bound = -11'sd4;
      default: low_bound = -11'sd8;
    endcase
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_lookup
    logic signed [10:0] cell_x;
    logic signed [10:0] cell_y;
    logic [6:0]         column;
    logic [6:0]         row;
    logic               off_x;
    logic               off_y;

    assign cell_x = 11'(signed'(in_x[s])) + offset_x;
    assign cell_y = 11'(signed'(in_y[s])) + offset_y;
    assign off_x = (cell_x <= low_bound) | (cell_x > 11'sd127);
    assign off_y = (cell_y <= low_bound) | (cell_y > 11'sd127);
    assign column = cell_x[10] ? 7'd0 : cell_x[6:0];
    assign row = cell_y[10] ? 7'd0 : cell_y[6:0];
    assign new_entry[s].tag = in_tag;
    assign new_entry[s].off = in_far[s] | off_x | off_y;
    assign new_entry[s].bank = csm_pkg::bank_of(row, column[6:5]);
    assign new_entry[s].addr = csm_pkg::bank_address(level, row);
    assign new_entry[s].column = column[4:0];
  end

  // match against the words the banks read in this cycle
  for (genvar e = 0; e < WINDOW; e++) begin : g_match
    assign hit[e] = q_valid[e] & (q_entry[e].off | (bank_en[q_entry[e].bank] & (bank_word[q_entry[e].bank] == q_entry[e].addr)));
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < WINDOW; e++) begin
      take[e] = hit[e] & ~seen;
      seen = seen | hit[e];
    end
  end

  assign retire = |hit;

  always_comb begin
    taken = '0;
    for (int e = 0; e < WINDOW; e++) begin
      taken = taken | (q_entry[e] & {$bits(entry_t){take[e]}});
    end
  end

  // requests: the oldest entry on each bank that is neither retiring nor
  // already asking asks in the next cycle; the asking entries are the lane's
  // request register, so the banks decide on registered requests
  for (genvar e = 0; e < WINDOW; e++) begin : g_eligible
    assign eligible[e] = q_valid[e] & ~q_entry[e].off & ~take[e] & ~asking[e];
  end

  always_comb begin
    logic [7:0] claimed;
    claimed = '0;
    for (int e = 0; e < WINDOW; e++) begin
      chosen[e] = eligible[e] & ~claimed[q_entry[e].bank];
      if (eligible[e]) begin
        claimed[q_entry[e].bank] = 1'b1;
      end
    end
  end

  always_comb begin
    request = '0;
    request_word = '0;
    for (int e = 0; e < WINDOW; e++) begin
      if (asking[e]) begin
        request[q_entry[e].bank] = 1'b1;
        request_word[q_entry[e].bank] = request_word[q_entry[e].bank] | q_entry[e].addr;
      end
    end
  end

  // queue: append behind the valid entries, then close the gap of the retired one
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      first_free[e] = ~q_valid[e] & ((e == 0) | q_valid[(e == 0) ? 0 : e - 1]);
    end
  end

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      fill_entry[e] = q_entry[e];
      fill_valid[e] = q_valid[e];
      for (int s = 0; s < SLOTS; s++) begin
        if (e >= s && drain && in_valid[s] && first_free[(e >= s) ? e - s : 0]) begin
          fill_entry[e] = new_entry[s];
          fill_valid[e] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic below;
    below = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (e < WINDOW) begin
        below = below | take[e];
      end
      shift[e] = below;
    end
  end

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (e == QUEUE_DEPTH - 1) begin
        next_entry[e] = fill_entry[e];
        next_valid[e] = fill_valid[e] & ~shift[e];
      end else if (shift[e]) begin
        next_entry[e] = fill_entry[e+1];
        next_valid[e] = fill_valid[e+1];
      end else begin
        next_entry[e] = fill_entry[e];
        next_valid[e] = fill_valid[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      if (e == WINDOW - 1) begin
        next_asking[e] = chosen[e] & ~shift[e];
      end else if (shift[e]) begin
        next_asking[e] = chosen[e+1];
      end else begin
        next_asking[e] = chosen[e];
      end
    end
  end

  csm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst | drain | q_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      q_valid <= '0;
      asking <= '0;
    end else begin
      q_valid <= next_valid;
      asking <= next_asking;
    end
    q_entry <= next_entry;
  end

  // retired lookup: byte select during the read, bank select one cycle later
  csm_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (rst | q_valid[0] | stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= retire;
    end
    stage1_tag <= taken.tag;
    stage1_off <= taken.off;
    stage1_bank <= taken.bank;
    retire_byte <= taken.column;
  end

  csm_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (rst | stage1_valid | return_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= stage1_valid;
    end
    return_tag <= stage1_tag;
    return_off <= stage1_off;
    return_bank <= stage1_bank;
  end

endmodule
