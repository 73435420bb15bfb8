# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 1241 [get_ports clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]

set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -setup 300 [get_clocks ts_clk]
set_clock_uncertainty -hold 8 [all_clocks]

set clk_period [get_property [get_clocks clk] period]
set ahb_period [get_property [get_clocks ahb_hclk] period]
set ts_period [get_property [get_clocks ts_clk] period]

# test controls
# scan_mode is low in every functional use, and the flow holds it too, since with it free
# the raw reset ports would be timed through the synchronizer bypass as one-cycle paths
set_case_analysis 0 [get_ports scan_mode]
# sign-off holds scan_en low in this mode, while the flow leaves it free so that shift
# paths get hold repair along with the functional ones
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# enqueue
set outside [at_mean_arrival clk]
set enqueue_in [get_ports {enq_valid enq_queue[*] enq_handle[*] enq_length[*] enq_time[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $enqueue_in
set_input_delay {*}$outside -min 0 $enqueue_in
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports enq_ready]
set_output_delay {*}$outside -min 0 [get_ports enq_ready]

# release lanes
set release_in [get_ports {rel0_ready rel1_ready}]
set release_out [get_ports {rel0_valid rel0_queue[*] rel0_handle[*] rel0_length[*] rel0_status[*]
                            rel1_valid rel1_queue[*] rel1_handle[*] rel1_length[*] rel1_status[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] $release_in
set_input_delay {*}$outside -min 0 $release_in
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] $release_out
set_output_delay {*}$outside -min 0 $release_out

# scan chains 0 to 7
set chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $chain_in
set_input_delay {*}$outside -min 0 $chain_in
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $chain_out
set_output_delay {*}$outside -min 0 $chain_out

# scan controls, timed on clk into every domain
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# AHB-Lite
set outside [at_mean_arrival ahb_hclk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$outside -max [expr {0.50 * $ahb_period}] $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set_output_delay {*}$outside -max [expr {0.50 * $ahb_period}] $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out

# scan chain 8
set_input_delay {*}$outside -max [expr {0.40 * $ahb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max [expr {0.40 * $ahb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

# time distribution
set outside [at_mean_arrival ts_clk]
set time_in [get_ports {ts_step_strobe ts_step_code[*] ts_time_load ts_time_ns[*] ts_time_frac[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $ts_period}] $time_in
set_input_delay {*}$outside -min 0 $time_in

# scan chain 9
set_input_delay {*}$outside -max [expr {0.40 * $ts_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max [expr {0.40 * $ts_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[9]}]

# resets
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ahb_hclk] -max [expr {0.50 * $ahb_period}] [get_ports ahb_hresetn]
set_input_delay {*}[at_mean_arrival ahb_hclk] -min 0 [get_ports ahb_hresetn]
set_input_delay {*}[at_mean_arrival ts_clk] -max [expr {0.40 * $ts_period}] [get_ports ts_rst_n]
set_input_delay {*}[at_mean_arrival ts_clk] -min 0 [get_ports ts_rst_n]

# rst_n is asynchronous and released through a synchronizer, so one clk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# rst_n is asserted with no relation to clk, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# ahb_hresetn is asynchronous and released through a synchronizer, so one ahb_hclk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports ahb_hresetn] $ahb_period
# ahb_hresetn is asserted with no relation to ahb_hclk, so it has no hold check
set_false_path -hold -from [get_ports ahb_hresetn]
# ts_rst_n is asynchronous and released through a synchronizer, so one ts_clk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports ts_rst_n] $ts_period
# ts_rst_n is asserted with no relation to ts_clk, so it has no hold check
set_false_path -hold -from [get_ports ts_rst_n]

# crossings
# AHB requests reach clk through a toggle synchronizer, and the held address and data settle within one clk period
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk] $clk_period
# ahb_hclk and clk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
# acknowledges and held read data return to ahb_hclk through a toggle synchronizer within one ahb_hclk period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk] $ahb_period
# clk and ahb_hclk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
# time steps and loads reach clk through a toggle synchronizer, and the held data settle within one clk period
set_max_delay -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk] $clk_period
# ts_clk and clk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
# the crossing reset and scan controls enter the ts_clk domain through synchronizers or as static levels
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ts_clk] $ts_period
# clk and ts_clk are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ts_clk]
