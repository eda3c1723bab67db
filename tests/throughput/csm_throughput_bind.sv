// lane signals are listed one by one, so this bind matches the planned eight lanes and a window of four
bind bluegill_csm csm_throughput_probe #(
  .LANES (8)
) u_throughput_probe (
  .clk              (core_clk),
  .rst              (core_reset),
  .point_valid      (point_valid),
  .point_ready      (point_ready),
  .point_data       (point_data),
  .point_first      (point_first),
  .point_last       (point_last),
  .grid_tvalid      (grid_tvalid),
  .grid_tready      (grid_tready),
  .grid_tdata       (grid_tdata),
  .grid_tlast       (grid_tlast),
  .result_valid     (result_valid),
  .result_ready     (result_ready),
  .result_data      (result_data),
  .match_go         (match_go),
  .match_busy       (match_busy),
  .result_load      (result_load),
  .work_angles      (work_angles),
  .work_prior_angle (work_prior_angle),
  .work_prior_cell  (work_prior_cell),
  .work_table       (work_table),
  .match_points     (match_points),
  .cfg_pending      (cfg_pending),
  .scan_waiting     (scan_waiting),
  .angles_done      (angles_done),
  .raw_release      (raw_release),
  .rotator_busy     (u_rotator.busy),
  .rotator_stall    (rotator_stall),
  .search_state     (u_search.state),
  .issue_mode       (u_search.issue_mode),
  .cand_valid       (cand_valid),
  .cand_ready       (cand_ready),
  .score_valid      (score_valid),
  .stack_count      (u_search.stack_count),
  .slot_valid       (u_lookup.slot_valid),
  .slot_fed         (u_lookup.u_feed.slot_fed),
  .point_read       (lookup_read),
  .odd_cycle        (u_lookup.u_feed.odd_cycle),
  .lane_ready       (u_lookup.lane_ready),
  .bank_read        (u_lookup.bank_en),
  .lane_retire      ({u_lookup.u_lane[7].u_lane.retire, u_lookup.u_lane[6].u_lane.retire,
                      u_lookup.u_lane[5].u_lane.retire, u_lookup.u_lane[4].u_lane.retire,
                      u_lookup.u_lane[3].u_lane.retire, u_lookup.u_lane[2].u_lane.retire,
                      u_lookup.u_lane[1].u_lane.retire, u_lookup.u_lane[0].u_lane.retire}),
  .lane_queued      ({u_lookup.u_lane[7].u_lane.q_valid[0], u_lookup.u_lane[6].u_lane.q_valid[0],
                      u_lookup.u_lane[5].u_lane.q_valid[0], u_lookup.u_lane[4].u_lane.q_valid[0],
                      u_lookup.u_lane[3].u_lane.q_valid[0], u_lookup.u_lane[2].u_lane.q_valid[0],
                      u_lookup.u_lane[1].u_lane.q_valid[0], u_lookup.u_lane[0].u_lane.q_valid[0]}),
  .lane_asking      ({|u_lookup.u_lane[7].u_lane.asking, |u_lookup.u_lane[6].u_lane.asking,
                      |u_lookup.u_lane[5].u_lane.asking, |u_lookup.u_lane[4].u_lane.asking,
                      |u_lookup.u_lane[3].u_lane.asking, |u_lookup.u_lane[2].u_lane.asking,
                      |u_lookup.u_lane[1].u_lane.asking, |u_lookup.u_lane[0].u_lane.asking}),
  .lane_input       ({|u_lookup.u_lane[7].u_lane.in_valid, |u_lookup.u_lane[6].u_lane.in_valid,
                      |u_lookup.u_lane[5].u_lane.in_valid, |u_lookup.u_lane[4].u_lane.in_valid,
                      |u_lookup.u_lane[3].u_lane.in_valid, |u_lookup.u_lane[2].u_lane.in_valid,
                      |u_lookup.u_lane[1].u_lane.in_valid, |u_lookup.u_lane[0].u_lane.in_valid}),
  // a granted word that the lane could not retire in its read cycle
  .lane_dropped     ({(u_lookup.u_lane[7].u_lane.hit[0] & ~u_lookup.u_lane[7].u_lane.take[0] & ~u_lookup.u_lane[7].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[7].u_lane.hit[1] & ~u_lookup.u_lane[7].u_lane.take[1] & ~u_lookup.u_lane[7].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[7].u_lane.hit[2] & ~u_lookup.u_lane[7].u_lane.take[2] & ~u_lookup.u_lane[7].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[7].u_lane.hit[3] & ~u_lookup.u_lane[7].u_lane.take[3] & ~u_lookup.u_lane[7].u_lane.q_entry[3].off),
                      (u_lookup.u_lane[6].u_lane.hit[0] & ~u_lookup.u_lane[6].u_lane.take[0] & ~u_lookup.u_lane[6].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[6].u_lane.hit[1] & ~u_lookup.u_lane[6].u_lane.take[1] & ~u_lookup.u_lane[6].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[6].u_lane.hit[2] & ~u_lookup.u_lane[6].u_lane.take[2] & ~u_lookup.u_lane[6].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[6].u_lane.hit[3] & ~u_lookup.u_lane[6].u_lane.take[3] & ~u_lookup.u_lane[6].u_lane.q_entry[3].off),
                      (u_lookup.u_lane[5].u_lane.hit[0] & ~u_lookup.u_lane[5].u_lane.take[0] & ~u_lookup.u_lane[5].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[5].u_lane.hit[1] & ~u_lookup.u_lane[5].u_lane.take[1] & ~u_lookup.u_lane[5].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[5].u_lane.hit[2] & ~u_lookup.u_lane[5].u_lane.take[2] & ~u_lookup.u_lane[5].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[5].u_lane.hit[3] & ~u_lookup.u_lane[5].u_lane.take[3] & ~u_lookup.u_lane[5].u_lane.q_entry[3].off),
                      (u_lookup.u_lane[4].u_lane.hit[0] & ~u_lookup.u_lane[4].u_lane.take[0] & ~u_lookup.u_lane[4].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[4].u_lane.hit[1] & ~u_lookup.u_lane[4].u_lane.take[1] & ~u_lookup.u_lane[4].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[4].u_lane.hit[2] & ~u_lookup.u_lane[4].u_lane.take[2] & ~u_lookup.u_lane[4].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[4].u_lane.hit[3] & ~u_lookup.u_lane[4].u_lane.take[3] & ~u_lookup.u_lane[4].u_lane.q_entry[3].off),
                      (u_lookup.u_lane[3].u_lane.hit[0] & ~u_lookup.u_lane[3].u_lane.take[0] & ~u_lookup.u_lane[3].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[3].u_lane.hit[1] & ~u_lookup.u_lane[3].u_lane.take[1] & ~u_lookup.u_lane[3].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[3].u_lane.hit[2] & ~u_lookup.u_lane[3].u_lane.take[2] & ~u_lookup.u_lane[3].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[3].u_lane.hit[3] & ~u_lookup.u_lane[3].u_lane.take[3] & ~u_lookup.u_lane[3].u_lane.q_entry[3].off),
                      (u_lookup.u_lane[2].u_lane.hit[0] & ~u_lookup.u_lane[2].u_lane.take[0] & ~u_lookup.u_lane[2].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[2].u_lane.hit[1] & ~u_lookup.u_lane[2].u_lane.take[1] & ~u_lookup.u_lane[2].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[2].u_lane.hit[2] & ~u_lookup.u_lane[2].u_lane.take[2] & ~u_lookup.u_lane[2].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[2].u_lane.hit[3] & ~u_lookup.u_lane[2].u_lane.take[3] & ~u_lookup.u_lane[2].u_lane.q_entry[3].off),
                      (u_lookup.u_lane[1].u_lane.hit[0] & ~u_lookup.u_lane[1].u_lane.take[0] & ~u_lookup.u_lane[1].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[1].u_lane.hit[1] & ~u_lookup.u_lane[1].u_lane.take[1] & ~u_lookup.u_lane[1].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[1].u_lane.hit[2] & ~u_lookup.u_lane[1].u_lane.take[2] & ~u_lookup.u_lane[1].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[1].u_lane.hit[3] & ~u_lookup.u_lane[1].u_lane.take[3] & ~u_lookup.u_lane[1].u_lane.q_entry[3].off),
                      (u_lookup.u_lane[0].u_lane.hit[0] & ~u_lookup.u_lane[0].u_lane.take[0] & ~u_lookup.u_lane[0].u_lane.q_entry[0].off)
                       | (u_lookup.u_lane[0].u_lane.hit[1] & ~u_lookup.u_lane[0].u_lane.take[1] & ~u_lookup.u_lane[0].u_lane.q_entry[1].off)
                       | (u_lookup.u_lane[0].u_lane.hit[2] & ~u_lookup.u_lane[0].u_lane.take[2] & ~u_lookup.u_lane[0].u_lane.q_entry[2].off)
                       | (u_lookup.u_lane[0].u_lane.hit[3] & ~u_lookup.u_lane[0].u_lane.take[3] & ~u_lookup.u_lane[0].u_lane.q_entry[3].off)})
);
