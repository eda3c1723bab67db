module csm_node_probe (
  input logic                 clk,
  input logic                 rst,

  input logic                 match_go,
  input logic                 result_load,
  input logic [63:0]          result_word,
  input logic [2:0]           search_state,
  input logic [1:0]           issue_level,
  input logic [1:0]           issue_mode,
  input logic                 cand_valid,
  input logic                 cand_ready,
  input logic [1:0]           cand_level,
  input logic                 score_valid,
  input logic [3:0]           angles_done,

  input logic                 rotator_read,
  input logic                 rotator_write,
  input logic [7:0]           rotator_address,

  input logic [7:0][7:0]      request,
  input logic [7:0][7:0][7:0] request_word,
  input logic [7:0][7:0]      grant_word,
  input logic [7:0]           bank_read,
  input logic [7:0]           lane_retire,
  input logic [7:0]           lane_queued,
  input logic                 point_read
);

  longint cycle = 0;
  longint go_cycle = 0;
  int     match = -1;
  bit     running = 0;
  longint refused;
  longint requests;
  longint conflict_cycles;
  longint reads;
  longint retires;
  longint stalled;
  longint scores;

  always @(posedge clk) begin
    int refused_now;
    cycle <= cycle + 1;
    if (!rst) begin
      if (match_go) begin
        match = match + 1;
        running = 1;
        go_cycle = cycle;
        refused = 0;
        requests = 0;
        conflict_cycles = 0;
        reads = 0;
        retires = 0;
        stalled = 0;
        scores = 0;
        $display("NODES go %0d %0d", match, cycle);
      end

      if (running) begin
        // a lane asking a bank for a word other than the one granted is refused
        refused_now = 0;
        for (int b = 0; b < 8; b++) begin
          for (int l = 0; l < 8; l++) begin
            if (request[b][l]) begin
              requests++;
              if (request_word[b][l] != grant_word[b]) refused_now++;
            end
          end
        end
        refused += refused_now;
        if (refused_now != 0) conflict_cycles++;
        reads += $countones(bank_read);
        retires += $countones(lane_retire);
        stalled += $countones(lane_queued & ~lane_retire);

        if (cand_valid && cand_ready)
          $display("NODES take %0d %0d", cycle - go_cycle, cand_level);
        if (score_valid) begin
          scores++;
          $display("NODES score %0d %0d %0d", cycle - go_cycle, search_state, issue_level);
        end
        if (match == 0 && rotator_read)
          $display("NODES rotator_read %0d %02h", cycle - go_cycle, rotator_address);
        if (match == 0 && rotator_write)
          $display("NODES rotator_write %0d %02h", cycle - go_cycle, rotator_address);
        // the first candidates of the first match, cycle by cycle
        if (match == 0 && cycle - go_cycle < 260 && (point_read || lane_retire != 0))
          $display("NODES early %0d read %0d retired %0d", cycle - go_cycle, point_read, $countones(lane_retire));
        if (result_load) begin
          running = 0;
          $display("NODES done %0d cycles %0d nodes %0d scores %0d requests %0d refused %0d conflict_cycles %0d bank_reads %0d retires %0d stalled_lane_cycles %0d result %016h",
                   match, cycle - go_cycle, result_word[63:48], scores, requests, refused, conflict_cycles,
                   reads, retires, stalled, result_word);
        end
      end
    end
  end

endmodule
