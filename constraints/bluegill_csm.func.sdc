# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name cfg_clk -period 1886 -waveform {0 943} [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the functional mode runs with scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# test_mode is raised only for scan capture, where it bypasses the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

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

# point input
set point_inputs [get_ports {point_valid point_data[*] point_first point_last}]
set_input_delay {*}$core_outside -max 380 $point_inputs
set_input_delay {*}$core_outside -min 0 $point_inputs
set_output_delay {*}$core_outside -max 380 [get_ports point_ready]
set_output_delay {*}$core_outside -min 0 [get_ports point_ready]

# result
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core_outside -max 425 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 425 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# grid stream
set grid_inputs [get_ports {grid_tvalid grid_tdata[*] grid_tlast}]
set_input_delay {*}$core_outside -max 515 $grid_inputs
set_input_delay {*}$core_outside -min 0 $grid_inputs
set_output_delay {*}$core_outside -max 515 [get_ports grid_tready]
set_output_delay {*}$core_outside -min 0 [get_ports grid_tready]

# configuration and interrupt
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                            axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                             axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}$cfg_outside -max 940 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 940 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# scan ports
# the tester samples the chains only in shift, so here they get a fifth of the period to stay timed. Chain 7
# starts on cfg_clk and ends on core_clk, so its input belongs to cfg_clk and its output to core_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 189 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 189 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 189 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]

# resets
# the input delay only makes the synchronizers' first stages endpoints of the timer, and the bound below sets the budget
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$cfg_outside -max 0 $reset_pins
set_input_delay {*}$cfg_outside -min 0 $reset_pins
# the resets are asynchronous at the pins and enter only two-flop synchronizers, so their timing is a bound of one core period, not a clocked budget
set_max_delay 943 -ignore_clock_latency -from $reset_pins
# a synchronizer's first stage resolves whatever edge arrives, so the resets have no hold requirement
set_false_path -hold -from $reset_pins
