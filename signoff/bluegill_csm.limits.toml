kind = "block"
kit = "asap7"

# a ceiling at twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3
# the SRAMs have a typical view only, and the kit's own cells are 1.34 to 1.54 times slower at SS than at TT
typical_view_derate_percent = 40

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM read every cycle, for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# point filter, abutting on the west
[[timing.port]]
name = ["point_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# grid stream from the DMA across the die
[[timing.port]]
name = ["grid_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
load_ff = 10.0

# result to the pose engine on the west
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# configuration and interrupt from the fabric
[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
load_ff = 10.0

# every port against the 100 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_lookup_rate_pct"
min = 70

# outline fixed at RTL freeze: 309.96 x 221.40 um at 53% starting utilization, 1.4:1
[[goal]]
figure = "die_area_um2"
min = 68600
max = 68650

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
