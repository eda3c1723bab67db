module bluegill_csm (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         point_valid,
  output logic         point_ready,
  input  logic [31:0]  point_data,
  input  logic         point_first,
  input  logic         point_last,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  input  logic         grid_tvalid,
  output logic         grid_tready,
  input  logic [255:0] grid_tdata,
  input  logic         grid_tlast,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic cfg_reset;
  logic core_reset_cfg;
  logic core_reset;

  // configuration
  logic              write_phase;
  logic [9:0]        write_address;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic              write_seen;
  logic              write_error;
  logic [9:0]        read_address;
  logic [31:0]       read_data;
  logic              read_error;
  logic              irq_request;
  logic              cfg_pending;
  logic [3:0]        work_angles;
  logic [3:0]        work_prior_angle;
  logic [31:0]       work_prior_cell;
  logic [14:0][31:0] work_table;

  // match control
  logic              match_start;
  logic              match_go;
  logic              match_busy;
  logic              grid_loaded;
  logic              grid_loading;
  logic              event_grid_done;
  logic              event_grid_error;
  logic              event_scan_overflow;
  logic              event_scan_restart;

  // point input and store
  logic              input_request;
  logic [3:0]        input_group;
  logic [255:0]      input_x;
  logic [255:0]      input_y;
  logic              input_grant;
  logic              scan_waiting;
  logic [8:0]        match_points;
  logic              raw_release;
  logic              sram_enable;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [255:0]      sram_write_x;
  logic [255:0]      sram_write_y;
  logic [255:0]      sram_read_x;
  logic [255:0]      sram_read_y;

  // rotator
  logic              rotator_slot;
  logic              rotator_request;
  logic              rotator_write;
  logic [7:0]        rotator_address;
  logic [255:0]      rotator_x;
  logic [255:0]      rotator_y;
  logic              rotator_stall;
  logic [3:0]        angles_done;

  // lookup engine
  logic              grid_write_enable;
  logic [2:0]        grid_write_bank;
  logic [7:0]        grid_write_address;
  logic [255:0]      grid_write_data;
  logic              cand_valid;
  logic              cand_ready;
  logic [3:0]        cand_angle;
  logic [1:0]        cand_level;
  logic signed [4:0] cand_dx;
  logic signed [4:0] cand_dy;
  logic              lookup_read;
  logic [7:0]        lookup_address;
  logic              score_valid;
  logic [15:0]       score;

  // result
  logic              result_load;
  logic [63:0]       result_word;
  logic              result_free;

  csm_reset_control u_resets (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_reset      (cfg_reset),
    .core_reset_cfg (core_reset_cfg),
    .core_reset     (core_reset)
  );

  csm_axil_slave u_axil (
    .clk            (cfg_clk),
    .scan_en        (scan_en),
    .cfg_reset      (cfg_reset),
    .core_reset_cfg (core_reset_cfg),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .irq            (irq),
    .write_phase    (write_phase),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_seen     (write_seen),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error),
    .irq_request    (irq_request)
  );

  csm_registers u_registers (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .write_phase         (write_phase),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_seen          (write_seen),
    .write_error         (write_error),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_error          (read_error),
    .irq_request         (irq_request),
    .grid_loaded         (grid_loaded),
    .grid_loading        (grid_loading),
    .match_busy          (match_busy),
    .scan_waiting        (scan_waiting),
    .result_valid        (result_valid),
    .result_word         (result_data),
    .event_done          (result_load),
    .event_grid_error    (event_grid_error),
    .event_scan_overflow (event_scan_overflow),
    .event_scan_restart  (event_scan_restart),
    .event_grid_done     (event_grid_done),
    .match_start         (match_start),
    .match_points        (match_points),
    .cfg_pending         (cfg_pending),
    .work_angles         (work_angles),
    .work_prior_angle    (work_prior_angle),
    .work_prior_cell     (work_prior_cell),
    .work_table          (work_table)
  );

  csm_point_input u_point_input (
    .clk            (core_clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .block          (core_reset_cfg),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_data     (point_data),
    .point_first    (point_first),
    .point_last     (point_last),
    .write_request  (input_request),
    .write_group    (input_group),
    .write_x        (input_x),
    .write_y        (input_y),
    .write_grant    (input_grant),
    .match_start    (match_start),
    .raw_release    (raw_release),
    .scan_waiting   (scan_waiting),
    .match_points   (match_points),
    .event_overflow (event_scan_overflow),
    .event_restart  (event_scan_restart)
  );

  // point store: one port shared by lookup reads, the rotator and the point input
  csm_point_port u_point_port (
    .clk             (core_clk),
    .rst             (core_reset),
    .lookup_read     (lookup_read),
    .lookup_address  (lookup_address),
    .rotator_slot    (rotator_slot),
    .rotator_request (rotator_request),
    .rotator_write   (rotator_write),
    .rotator_address (rotator_address),
    .rotator_x       (rotator_x),
    .rotator_y       (rotator_y),
    .rotator_stall   (rotator_stall),
    .input_request   (input_request),
    .input_group     (input_group),
    .input_x         (input_x),
    .input_y         (input_y),
    .input_grant     (input_grant),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_x          (sram_write_x),
    .sram_y          (sram_write_y)
  );

  csm_sram_256x256 u_point_x (
    .clk     (core_clk),
    .rst     (core_reset),
    .scan_en (scan_en),
    .ce      (sram_enable),
    .we      (sram_write),
    .addr    (sram_address),
    .wdata   (sram_write_x),
    .rdata   (sram_read_x)
  );

  csm_sram_256x256 u_point_y (
    .clk     (core_clk),
    .rst     (core_reset),
    .scan_en (scan_en),
    .ce      (sram_enable),
    .we      (sram_write),
    .addr    (sram_address),
    .wdata   (sram_write_y),
    .rdata   (sram_read_y)
  );

  csm_rotator u_rotator (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .start         (match_go),
    .angles        (work_angles),
    .prior_angle   (work_prior_angle),
    .prior_cell    (work_prior_cell),
    .table_entries (work_table),
    .point_count   (match_points),
    .port_slot     (rotator_slot),
    .port_request  (rotator_request),
    .port_write    (rotator_write),
    .port_address  (rotator_address),
    .port_x        (rotator_x),
    .port_y        (rotator_y),
    .port_stall    (rotator_stall),
    .read_x        (sram_read_x),
    .read_y        (sram_read_y),
    .angles_done   (angles_done),
    .raw_release   (raw_release)
  );

  csm_grid_loader u_grid_loader (
    .clk                (core_clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .block              (core_reset_cfg),
    .grid_tvalid        (grid_tvalid),
    .grid_tready        (grid_tready),
    .grid_tdata         (grid_tdata),
    .grid_tlast         (grid_tlast),
    .grid_write_enable  (grid_write_enable),
    .grid_write_bank    (grid_write_bank),
    .grid_write_address (grid_write_address),
    .grid_write_data    (grid_write_data),
    .scan_waiting       (scan_waiting),
    .cfg_pending        (cfg_pending),
    .match_end          (result_load),
    .match_start        (match_start),
    .match_go           (match_go),
    .match_busy         (match_busy),
    .grid_loaded        (grid_loaded),
    .grid_loading       (grid_loading),
    .event_grid_done    (event_grid_done),
    .event_grid_error   (event_grid_error)
  );

  csm_lookup u_lookup (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .grid_wr_en    (grid_write_enable),
    .grid_wr_bank  (grid_write_bank),
    .grid_wr_addr  (grid_write_address),
    .grid_wr_data  (grid_write_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_angle    (cand_angle),
    .cand_level    (cand_level),
    .cand_dx       (cand_dx),
    .cand_dy       (cand_dy),
    .point_count   (match_points),
    .point_rd_en   (lookup_read),
    .point_rd_addr (lookup_address),
    .point_rd_x    (sram_read_x),
    .point_rd_y    (sram_read_y),
    .score_valid   (score_valid),
    .score         (score),
    .idle          ()
  );

  csm_search u_search (
    .clk         (core_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .match_go    (match_go),
    .angles      (work_angles),
    .prior_angle (work_prior_angle),
    .angles_done (angles_done),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_angle  (cand_angle),
    .cand_level  (cand_level),
    .cand_dx     (cand_dx),
    .cand_dy     (cand_dy),
    .score_valid (score_valid),
    .score       (score),
    .result_free (result_free),
    .result_load (result_load),
    .result_word (result_word)
  );

  csm_result_port u_result (
    .clk          (core_clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .block        (core_reset_cfg),
    .load         (result_load),
    .word         (result_word),
    .free         (result_free),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
