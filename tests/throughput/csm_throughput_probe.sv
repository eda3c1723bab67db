module csm_throughput_probe #(
  parameter int LANES = 8
) (
  input logic                  clk,
  input logic                  rst,

  input logic                  point_valid,
  input logic                  point_ready,
  input logic [31:0]           point_data,
  input logic                  point_first,
  input logic                  point_last,
  input logic                  grid_tvalid,
  input logic                  grid_tready,
  input logic [255:0]          grid_tdata,
  input logic                  grid_tlast,
  input logic                  result_valid,
  input logic                  result_ready,
  input logic [63:0]           result_data,

  input logic                  match_go,
  input logic                  match_busy,
  input logic                  result_load,
  input logic [3:0]            work_angles,
  input logic [3:0]            work_prior_angle,
  input logic [31:0]           work_prior_cell,
  input logic [14:0][31:0]     work_table,
  input logic [8:0]            match_points,
  input logic                  cfg_pending,
  input logic                  scan_waiting,

  input logic [3:0]            angles_done,
  input logic                  raw_release,
  input logic                  rotator_busy,
  input logic                  rotator_stall,

  input logic [2:0]            search_state,
  input logic [1:0]            issue_mode,
  input logic                  cand_valid,
  input logic                  cand_ready,
  input logic                  score_valid,
  input logic [2:0]            stack_count,

  input logic [1:0]            slot_valid,
  input logic [1:0]            slot_fed,
  input logic                  point_read,
  input logic                  odd_cycle,
  input logic [LANES-1:0]      lane_ready,
  input logic [7:0]            bank_read,

  input logic [LANES-1:0]      lane_retire,
  input logic [LANES-1:0]      lane_queued,
  input logic [LANES-1:0]      lane_asking,
  input logic [LANES-1:0]      lane_input,
  input logic [LANES-1:0]      lane_dropped
);

  longint cycle;
  bit     tracing;

  initial begin
    cycle = 0;
    tracing = 0;
  end

  // port transfers and match starts, then every core cycle from the first match start on;
  // the cycle count equals the testbench's at the result monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst) begin
      if (grid_tvalid && grid_tready)
        $display("PROBE beat %0d %0d %064h", cycle, grid_tlast, grid_tdata);
      if (point_valid && point_ready)
        $display("PROBE point %0d %0d %0d %08h", cycle, point_first, point_last, point_data);

      if (match_go) begin
        tracing <= 1;
        $display("PROBE match %0d %0d %0d %08h %0d %0h", cycle, work_angles, work_prior_angle,
                 work_prior_cell, match_points, work_table);
      end

      if (result_valid && result_ready)
        $display("PROBE result %0d %016h", cycle, result_data);

      if (tracing || match_go)
        $display("PROBE c %0d %02h %02h %02h %02h %02h %02h %02h %0d%0d%0d%0d%0d%0d%0d%0d %0d %0d %0d %0d %0d %0d%0d%0d %0d%0d%0d%0d%0d%0d",
                 cycle,
                 lane_retire, lane_queued, lane_asking, lane_input, lane_ready, bank_read, lane_dropped,
                 slot_valid[1], slot_valid[0], slot_fed[1], slot_fed[0], point_read, odd_cycle,
                 cand_valid, cand_ready,
                 search_state, issue_mode, score_valid, stack_count, angles_done,
                 match_busy, match_go, result_load,
                 rotator_busy, rotator_stall, raw_release,
                 cfg_pending, scan_waiting, result_valid && result_ready);
    end
  end

endmodule
