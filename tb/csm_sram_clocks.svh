// SRAM clock edges against the core reset, counted by the macro's simulation model

// the core reset as the logic sees it: core_rst_n through the two cfg_clk synchronizer flops and one
// more core_clk flop, or the pin itself while test_mode bypasses the synchronizers
logic [1:0] core_pin_sync = 2'b00;
logic       core_reset_seen = 1'b1;
bit         reset_now;
bit         reset_at_edge;

always @(posedge cfg_clk)
  core_pin_sync <= {core_pin_sync[0], core_rst_n};

always @(posedge core_clk)
  core_reset_seen <= ~core_pin_sync[1];

// the values held just before this edge, since both flops above update after it
always @(posedge core_clk)
  reset_at_edge = test_mode ? !core_rst_n : core_reset_seen;

localparam int SRAMS = 10;

longint sram_edges_before [0:31] = '{default: 0};
bit     sram_models_seen = 0;
bit     sram_quiet = 1;
int     core_resets_seen = 0;
int     first_cycles_seen = 0;
bit     first_cycle_point = 0;
bit     first_cycle_grid = 0;

function automatic longint sram_edges_total();
  longint total;
  total = 0;
  for (int i = 0; i < SRAMS; i++)
    total += fakeram7_clock_edges::edges[i];
  return total;
endfunction

// mid-cycle: the edges of the last rising edge against the reset that the gates saw before it
always @(negedge core_clk) begin
  longint count [0:SRAMS-1];
  for (int i = 0; i < SRAMS; i++) begin
    count[i] = fakeram7_clock_edges::edges[i] - sram_edges_before[i];
    sram_edges_before[i] = fakeram7_clock_edges::edges[i];
  end
  if ($realtime > reset_bound) begin
    if (!sram_models_seen) begin
      if (fakeram7_clock_edges::instances != SRAMS)
        fail($sformatf("bench: %0d SRAM models count clock edges, expected %0d", fakeram7_clock_edges::instances, SRAMS));
      sram_models_seen = 1;
    end
    for (int i = 0; i < SRAMS; i++) begin
      if (count[i] != 0 && reset_at_edge)
        fail($sformatf("SRAM %s: clock edge while the core reset is high (reset %0d)",
                       fakeram7_clock_edges::names[i], core_resets_seen));
      else if (count[i] != 0 && sram_quiet)
        fail($sformatf("SRAM %s: clock edge after the core reset %0d ended, before any point or grid beat was taken",
                       fakeram7_clock_edges::names[i], core_resets_seen));
    end

    // the first cycle after a core reset ends: what the senders offer in it
    reset_now = test_mode ? !core_rst_n : core_reset_seen;
    if (reset_at_edge && !reset_now) begin
      first_cycle_point = point_valid && point_first;
      first_cycle_grid = grid_tvalid;
      first_cycles_seen++;
    end
    if (!reset_at_edge && reset_now)
      core_resets_seen++;

    if (reset_now)
      sram_quiet = 1;
    else if ((point_valid && point_ready) || (grid_tvalid && grid_tready))
      sram_quiet = 0;
  end
end
