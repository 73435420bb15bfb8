# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set shift_period [get_property [get_clocks clk] period]

# test mode
# scan shift holds scan_en and scan_mode at 1 for the whole test
set_case_analysis 1 [get_ports scan_en]
# scan_mode bypasses the reset synchronizers and holds during shift
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set budget [expr {0.40 * $shift_period}]

# enqueue, release lanes and scan chains 0 to 7
set outside [at_mean_arrival clk]
set core_in [get_ports {rst_n enq_valid enq_queue[*] enq_handle[*] enq_length[*] enq_time[*] rel0_ready rel1_ready
                        scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {enq_ready
                         rel0_valid rel0_queue[*] rel0_handle[*] rel0_length[*] rel0_status[*]
                         rel1_valid rel1_queue[*] rel1_handle[*] rel1_length[*] rel1_status[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $budget $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max $budget $core_out
set_output_delay {*}$outside -min 0 $core_out

# AHB-Lite and scan chain 8
set outside [at_mean_arrival ahb_hclk]
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[8]}]
set_input_delay {*}$outside -max $budget $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set_output_delay {*}$outside -max $budget $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out

# time distribution and scan chain 9
set outside [at_mean_arrival ts_clk]
set time_in [get_ports {ts_rst_n ts_step_strobe ts_step_code[*] ts_time_load ts_time_ns[*] ts_time_frac[*] scan_in[9]}]
set_input_delay {*}$outside -max $budget $time_in
set_input_delay {*}$outside -min 0 $time_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[9]}]

# resets
# with scan_mode at 1 the resets bypass their synchronizers, and the tester holds them still during shift
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ahb_hresetn ts_rst_n}] $shift_period
# the resets are asserted with no relation to the shift clocks, so they have no hold check
set_false_path -hold -from [get_ports {rst_n ahb_hresetn ts_rst_n}]

# crossings
# every chain keeps to one clock and the three clocks stay asynchronous in shift, so a crossing is bounded by one period
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk] $shift_period
# ahb_hclk and clk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
# clk to ahb_hclk, bounded by one shift period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk] $shift_period
# clk and ahb_hclk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
# ts_clk to clk, bounded by one shift period
set_max_delay -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk] $shift_period
# ts_clk and clk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
# clk to ts_clk, bounded by one shift period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ts_clk] $shift_period
# clk and ts_clk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ts_clk]
