# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the tester holds scan_en high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {grid_* axil_* irq}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, and the kit's own cells are 1.34 to 1.54 times slower at SS than at TT,
# so it is derated by 40%, early and late
set_timing_derate -early 0.60 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.40 -cell_delay [get_lib_cells */fakeram7_256x256]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core_clk ports
set core_inputs [get_ports {point_valid point_data[*] point_first point_last result_ready
                            grid_tvalid grid_tdata[*] grid_tlast test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {point_ready result_valid result_data[*] grid_tready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# cfg_clk ports
set cfg_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                           axil_bready axil_arvalid axil_araddr[*] axil_rready scan_in[7]}]
set cfg_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                            axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}$cfg_outside -max 2500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets
# the input delay only makes the synchronizers' first stages endpoints of the timer, and the bound below sets the budget
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$cfg_outside -max 2500 $reset_pins
set_input_delay {*}$cfg_outside -min 0 $reset_pins
# the tester holds the resets steady while the chains shift, so their bound is the shift period less the output budget
set_max_delay 7500 -ignore_clock_latency -from $reset_pins
# the synchronizers and the bypassed reset logic take whatever edge arrives, so the resets have no hold requirement
set_false_path -hold -from $reset_pins
