--- a/rtl/bluegill_csm.sv
+++ b/rtl/bluegill_csm.sv
@@ -255,6 +255,7 @@
 
   csm_sram_256x256 u_point_x (
     .clk     (core_clk),
+    .rst     (core_reset),
     .scan_en (scan_en),
     .ce      (sram_enable),
     .we      (sram_write),
@@ -265,6 +266,7 @@
 
   csm_sram_256x256 u_point_y (
     .clk     (core_clk),
+    .rst     (core_reset),
     .scan_en (scan_en),
     .ce      (sram_enable),
     .we      (sram_write),
--- a/rtl/csm_lookup.sv
+++ b/rtl/csm_lookup.sv
@@ -157,6 +157,7 @@
 
     csm_sram_256x256 u_sram (
       .clk     (clk),
+      .rst     (rst),
       .scan_en (scan_en),
       .ce      (sram_ce),
       .we      (sram_we),
--- a/rtl/csm_sram_256x256.sv
+++ b/rtl/csm_sram_256x256.sv
@@ -1,5 +1,6 @@
 module csm_sram_256x256 (
   input  logic         clk,
+  input  logic         rst,
   input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
@@ -8,12 +9,16 @@
   output logic [255:0] rdata
 );
 
+  logic clock_enable;
   logic gated_clk;
 
   // the macro draws its clock energy on every edge, so its clock runs only in cycles with an access
+  // the reset masks ce, so that the access presented in the cycle before a core reset is not completed
+  assign clock_enable = ce & ~rst;
+
   csm_clock_gate u_gate (
     .clk         (clk),
-    .enable      (ce),
+    .enable      (clock_enable),
     .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
--- a/tb/csm_sram_clocks.svh
+++ b/tb/csm_sram_clocks.svh
@@ -0,0 +1,75 @@
+// SRAM clock edges against the core reset, counted by the macro's simulation model
+
+// the core reset as the logic sees it: core_rst_n through the two cfg_clk synchronizer flops and one
+// more core_clk flop, or the pin itself while test_mode bypasses the synchronizers
+logic [1:0] core_pin_sync = 2'b00;
+logic       core_reset_seen = 1'b1;
+bit         reset_now;
+bit         reset_at_edge;
+
+always @(posedge cfg_clk)
+  core_pin_sync <= {core_pin_sync[0], core_rst_n};
+
+always @(posedge core_clk)
+  core_reset_seen <= ~core_pin_sync[1];
+
+// the values held just before this edge, since both flops above update after it
+always @(posedge core_clk)
+  reset_at_edge = test_mode ? !core_rst_n : core_reset_seen;
+
+localparam int SRAMS = 10;
+
+longint sram_edges_before [0:31] = '{default: 0};
+bit     sram_models_seen = 0;
+bit     sram_quiet = 1;
+int     core_resets_seen = 0;
+int     first_cycles_seen = 0;
+bit     first_cycle_point = 0;
+bit     first_cycle_grid = 0;
+
+function automatic longint sram_edges_total();
+  longint total;
+  total = 0;
+  for (int i = 0; i < SRAMS; i++)
+    total += fakeram7_clock_edges::edges[i];
+  return total;
+endfunction
+
+// mid-cycle: the edges of the last rising edge against the reset that the gates saw before it
+always @(negedge core_clk) begin
+  longint count [0:SRAMS-1];
+  for (int i = 0; i < SRAMS; i++) begin
+    count[i] = fakeram7_clock_edges::edges[i] - sram_edges_before[i];
+    sram_edges_before[i] = fakeram7_clock_edges::edges[i];
+  end
+  if ($realtime > reset_bound) begin
+    if (!sram_models_seen) begin
+      if (fakeram7_clock_edges::instances != SRAMS)
+        fail($sformatf("bench: %0d SRAM models count clock edges, expected %0d", fakeram7_clock_edges::instances, SRAMS));
+      sram_models_seen = 1;
+    end
+    for (int i = 0; i < SRAMS; i++) begin
+      if (count[i] != 0 && reset_at_edge)
+        fail($sformatf("SRAM %s: clock edge while the core reset is high (reset %0d)",
+                       fakeram7_clock_edges::names[i], core_resets_seen));
+      else if (count[i] != 0 && sram_quiet)
+        fail($sformatf("SRAM %s: clock edge after the core reset %0d ended, before any point or grid beat was taken",
+                       fakeram7_clock_edges::names[i], core_resets_seen));
+    end
+
+    // the first cycle after a core reset ends: what the senders offer in it
+    reset_now = test_mode ? !core_rst_n : core_reset_seen;
+    if (reset_at_edge && !reset_now) begin
+      first_cycle_point = point_valid && point_first;
+      first_cycle_grid = grid_tvalid;
+      first_cycles_seen++;
+    end
+    if (!reset_at_edge && reset_now)
+      core_resets_seen++;
+
+    if (reset_now)
+      sram_quiet = 1;
+    else if ((point_valid && point_ready) || (grid_tvalid && grid_tready))
+      sram_quiet = 0;
+  end
+end
--- a/tb/csm_tb.sv
+++ b/tb/csm_tb.sv
@@ -129,6 +129,7 @@
   endfunction
 
   `include "csm_ports.svh"
+  `include "csm_sram_clocks.svh"
   `include "csm_axi.svh"
   `include "csm_flows.svh"
   `include "csm_tests.svh"
--- a/tb/csm_tests.svh
+++ b/tb/csm_tests.svh
@@ -93,6 +93,7 @@
 task automatic test_idle();
   int quiet;
   realtime start_ns;
+  longint edges_before;
   quiet = 12000;
   void'($value$plusargs("idle_cycles=%d", quiet));
   watchdog_cycles = 40000 + quiet;
@@ -108,8 +109,11 @@
   check_settled("before the quiet stretch");
 
   start_ns = $realtime;
+  edges_before = sram_edges_total();
   $display("FIGURE idle_start_ns %0d", longint'(start_ns));
   wait_core(quiet);
+  if (sram_edges_total() != edges_before)
+    fail($sformatf("%0d SRAM clock edges in the quiet stretch, expected none", sram_edges_total() - edges_before));
   $display("FIGURE idle_end_ns %0d", longint'($realtime));
   if (matches_started != 1 || results_seen != 1)
     fail("the block did something in the quiet stretch");
@@ -200,6 +204,20 @@
   end
 endtask
 
+// one row of level 0 in the grid's first beat, and a scan along it
+function automatic void scene_first_beat();
+  csm_scene::grid_fill(0);
+  for (int x = 0; x < 32; x++)
+    csm_scene::scene_grid[0][0][x] = 8'(csm_scene::random_range(1, 255));
+  csm_scene::grid_pool();
+  csm_scene::config_sweep(1, 0, 0.0, 16, 0);
+  csm_scene::scene_count = 16;
+  for (int i = 0; i < 16; i++) begin
+    csm_scene::scene_x[i] = 16'((i - 8) * 256);
+    csm_scene::scene_y[i] = 16'd0;
+  end
+endfunction
+
 // after a core reset: grid, configuration and a scan offered in the first cycles
 task automatic recover_after_core_reset(int count, int angles, string what);
   int earlier;
@@ -393,6 +411,40 @@
   wait_core(8);
   test_mode = 1'b0;
   recover_after_core_reset(64, 4, "core reset in test_mode");
+
+  // core resets in mid-search, so that the SRAMs have accesses in the cycle before; a new load and
+  // scan are offered from the first cycle after each reset ends, and the load's first beat holds
+  // every cell that the next match can score
+  for (int k = 0; k < 6; k++) begin
+    int first_cycles;
+    csm_scene::grid_rooms();
+    load_grid(6000);
+    scene_rooms_scan(256, 15, 8);
+    write_config(csm_scene::scene_config, 0);
+    commit();
+    queue_scan(256, 1);
+    wait_match_running(8000);
+    wait_core(30 + 211 * k);
+    core_reset_assert(phase[(p + k) % 4] * core_period);
+    first_cycles = first_cycles_seen;
+    earlier = results_seen;
+    scene_first_beat();
+    queue_grid(-1, 0);
+    queue_scan(16, 1);
+    wait_cfg(4);
+    core_reset_release(phase[(q + k) % 4] * core_period);
+    write_config(csm_scene::scene_config, 0);
+    commit();
+    wait_results(earlier + 1, 20000);
+    if (first_cycles_seen != first_cycles + 1)
+      fail($sformatf("bench: %0d ends of the core reset seen, expected one", first_cycles_seen - first_cycles));
+    if (!first_cycle_grid || !first_cycle_point)
+      fail($sformatf("bench: grid_tvalid %b and point_valid with point_first %b in the first cycle after the core reset, expected both",
+                     first_cycle_grid, first_cycle_point));
+    if (last_result_word[47:32] == 16'd0)
+      fail("bench: the match after the reset scored nothing, so it did not read the first grid beat");
+    check_settled("first cycle after a core reset");
+  end
 endtask
 
 // writes and events across the half-rate crossing
