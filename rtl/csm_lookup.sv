module csm_lookup #(
  parameter int LANES = csm_pkg::LANES,
  parameter int QUEUE_DEPTH = 6,
  parameter int WINDOW = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                grid_wr_en,
  input  logic [2:0]          grid_wr_bank,
  input  logic [7:0]          grid_wr_addr,
  input  logic [255:0]        grid_wr_data,

  input  logic                cand_valid,
  output logic                cand_ready,
  input  logic [3:0]          cand_angle,
  input  logic [1:0]          cand_level,
  input  logic signed [4:0]   cand_dx,
  input  logic signed [4:0]   cand_dy,
  input  logic [8:0]          point_count,

  output logic                point_rd_en,
  output logic [7:0]          point_rd_addr,
  input  logic [255:0]        point_rd_x,
  input  logic [255:0]        point_rd_y,

  output logic                score_valid,
  output logic [15:0]         score,
  output logic                idle
);

  logic                       word_valid;
  logic                       word_tag;
  logic [4:0]                 word_points;
  logic [1:0]                 slot_valid;
  logic [1:0][4:0]            slot_dx;
  logic [1:0][4:0]            slot_dy;
  logic [1:0][1:0]            slot_level;
  logic                       accept;
  logic                       accept_tag;
  logic                       release_slot;
  logic                       release_tag;

  logic [LANES-1:0]           lane_ready;
  logic [LANES-1:0][7:0]      lane_request;
  logic [LANES-1:0][7:0][7:0] lane_request_word;
  logic [LANES-1:0][4:0]      lane_byte_select;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0]           lane_tag;
  logic [LANES-1:0]           lane_off;
  logic [LANES-1:0][2:0]      lane_bank;

  logic [7:0]                 bank_en;
  logic [7:0][7:0]            bank_word;
  logic [7:0][LANES-1:0][7:0] bank_byte;

  logic [LANES-1:0]           return_valid;
  logic [LANES-1:0]           return_tag;
  logic [LANES-1:0][7:0]      return_byte;

  // candidates and point words
  csm_point_feed #(
    .LANES (LANES)
  ) u_feed (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_angle    (cand_angle),
    .cand_level    (cand_level),
    .cand_dx       (cand_dx),
    .cand_dy       (cand_dy),
    .point_count   (point_count),
    .lanes_ready   (lane_ready),
    .point_rd_en   (point_rd_en),
    .point_rd_addr (point_rd_addr),
    .word_valid    (word_valid),
    .word_tag      (word_tag),
    .word_points   (word_points),
    .slot_valid    (slot_valid),
    .slot_dx       (slot_dx),
    .slot_dy       (slot_dy),
    .slot_level    (slot_level),
    .accept        (accept),
    .accept_tag    (accept_tag),
    .release_slot  (release_slot),
    .release_tag   (release_tag)
  );

  // gather lanes
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    csm_lane #(
      .LANES       (LANES),
      .LANE        (l),
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .WINDOW      (WINDOW)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .word_valid   (word_valid),
      .word_tag     (word_tag),
      .word_points  (word_points),
      .word_x       (point_rd_x),
      .word_y       (point_rd_y),
      .slot_dx      (slot_dx),
      .slot_dy      (slot_dy),
      .slot_level   (slot_level),
      .ready        (lane_ready[l]),
      .bank_en      (bank_en),
      .bank_word    (bank_word),
      .request      (lane_request[l]),
      .request_word (lane_request_word[l]),
      .retire_byte  (lane_byte_select[l]),
      .return_valid (lane_valid[l]),
      .return_tag   (lane_tag[l]),
      .return_off   (lane_off[l]),
      .return_bank  (lane_bank[l])
    );
  end

  // banks: arbiter, grid SRAM with the loader's write port, byte extract
  for (genvar b = 0; b < 8; b++) begin : u_bank
    logic [LANES-1:0]      request;
    logic [LANES-1:0][7:0] request_word;
    logic                  read_done;
    logic                  write_here;
    logic                  sram_ce;
    logic                  sram_we;
    logic [7:0]            sram_addr;
    logic [255:0]          sram_rdata;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = lane_request[l][b];
      assign request_word[l] = lane_request_word[l][b];
    end

    csm_bank_arbiter #(
      .LANES (LANES)
    ) u_arbiter (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .request      (request),
      .request_word (request_word),
      .read_en      (bank_en[b]),
      .read_word    (bank_word[b]),
      .read_done    (read_done)
    );

    assign write_here = grid_wr_en & (grid_wr_bank == b);
    assign sram_ce = grid_wr_en ? write_here : bank_en[b];
    assign sram_we = write_here;
    assign sram_addr = grid_wr_en ? grid_wr_addr : bank_word[b];

    csm_sram_256x256 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (sram_ce),
      .we      (sram_we),
      .addr    (sram_addr),
      .wdata   (grid_wr_data),
      .rdata   (sram_rdata)
    );

    csm_bank_extract #(
      .LANES (LANES)
    ) u_extract (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (read_done),
      .read_data   (sram_rdata),
      .byte_select (lane_byte_select),
      .lane_byte   (bank_byte[b])
    );
  end

  // return crossbar and score
  csm_return_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank_byte    (bank_byte),
    .lane_valid   (lane_valid),
    .lane_tag     (lane_tag),
    .lane_off     (lane_off),
    .lane_bank    (lane_bank),
    .return_valid (return_valid),
    .return_tag   (return_tag),
    .return_byte  (return_byte)
  );

  csm_score #(
    .LANES (LANES)
  ) u_score (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .return_valid (return_valid),
    .return_tag   (return_tag),
    .return_byte  (return_byte),
    .point_count  (point_count),
    .slot_valid   (slot_valid),
    .accept       (accept),
    .accept_tag   (accept_tag),
    .release_slot (release_slot),
    .release_tag  (release_tag),
    .score_valid  (score_valid),
    .score        (score)
  );

  assign idle = ~(|slot_valid);

endmodule
