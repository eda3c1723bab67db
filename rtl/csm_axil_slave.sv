module csm_axil_slave (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cfg_reset,
  input  logic        core_reset_cfg,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq,

  output logic        write_phase,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_seen,
  input  logic        write_error,

  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error,
  input  logic        irq_request
);

  logic        closed;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        address_full;
  logic        data_full;
  logic        write_issued;
  logic        bvalid_q;
  logic        berror_q;
  logic        read_pending;
  logic        rvalid_q;
  logic        rerror_q;
  logic        irq_q;
  logic [31:0] rdata_q;

  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        ar_take;
  logic        r_take;
  logic        write_issue;
  logic        write_answer;
  logic        address_full_next;
  logic        data_full_next;
  logic        read_busy_next;

  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        r_clk;

  // a reset of either domain closes the ready outputs in the cycle it is seen
  assign closed = cfg_reset | core_reset_cfg;

  assign axil_awready = awready_q & ~closed;
  assign axil_wready = wready_q & ~closed;
  assign axil_arready = arready_q & ~closed;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign b_take = bvalid_q & axil_bready;
  assign ar_take = axil_arvalid & axil_arready;
  assign r_take = rvalid_q & axil_rready;

  // write handshake with the core domain
  assign write_issue = address_full & data_full & ~write_issued & (write_phase == write_seen) & ~closed;
  assign write_answer = write_issued & ~bvalid_q & (write_phase == write_seen);

  assign address_full_next = (address_full & ~b_take) | aw_take;
  assign data_full_next = (data_full & ~b_take) | w_take;

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      write_issued <= 1'b0;
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
    end else begin
      address_full <= address_full_next;
      data_full <= data_full_next;
      if (write_issue) begin
        write_issued <= 1'b1;
      end else if (b_take) begin
        write_issued <= 1'b0;
      end
      if (write_answer) begin
        bvalid_q <= 1'b1;
        berror_q <= write_error;
      end else if (b_take) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closed) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      awready_q <= ~address_full_next;
      wready_q <= ~data_full_next;
    end
  end

  // the phase bit follows only the core reset, so that a cfg reset alone never fakes a write
  always_ff @(posedge clk) begin
    if (core_reset_cfg) begin
      write_phase <= 1'b0;
    end else if (write_issue) begin
      write_phase <= ~write_phase;
    end
  end

  csm_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_address <= axil_awaddr[11:2];
  end

  csm_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    write_data <= axil_wdata;
    write_strobe <= axil_wstrb;
  end

  assign axil_bvalid = bvalid_q;
  assign axil_bresp = {berror_q, 1'b0};

  // read channel
  assign read_busy_next = ar_take | read_pending | (rvalid_q & ~r_take);

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      read_pending <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_pending <= ar_take;
      if (read_pending) begin
        rvalid_q <= 1'b1;
      end else if (r_take) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closed) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= ~read_busy_next;
    end
  end

  csm_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    read_address <= axil_araddr[11:2];
  end

  csm_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (read_pending | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (cfg_reset) begin
      rdata_q <= '0;
      rerror_q <= 1'b0;
    end else begin
      rdata_q <= read_data;
      rerror_q <= read_error;
    end
  end

  assign axil_rvalid = rvalid_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = {rerror_q, 1'b0};

  // interrupt
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_request;
    end
  end

  assign irq = irq_q;

endmodule
