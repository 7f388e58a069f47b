set input_driver BUFx4_ASAP7_75t_L
set output_load 4

set core_period 666.6
set host_period 2500

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# functional mode: the clock muxes pass core_clk and hclk, and scan enables are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk low outside shift
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
set_load $output_load [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM models have a typical view only, so their arcs carry twice the usual margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# west sample bus
set core_outside [at_mean_arrival core_clk]
set sample_in [get_ports {sin_data[*] sin_site[*] sin_chan[*] sin_valid}]
set_input_delay {*}$core_outside -max 330 $sample_in
set_input_delay {*}$core_outside -min 0 $sample_in

# east sample bus
set sample_out [get_ports {sout_data[*] sout_site[*] sout_chan[*] sout_valid}]
set_output_delay {*}$core_outside -max 300 $sample_out
set_output_delay {*}$core_outside -min 0 $sample_out

# report stream
set report_out [get_ports {rpt_data[*] rpt_last rpt_valid}]
set_output_delay {*}$core_outside -max 370 $report_out
set_output_delay {*}$core_outside -min 0 $report_out
set_input_delay {*}$core_outside -max 370 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]

# ahb-lite
set host_outside [at_mean_arrival hclk]
set host_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$host_outside -max 1100 $host_in
set_input_delay {*}$host_outside -min 0 $host_in
set host_out [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$host_outside -max 1100 $host_out
set_output_delay {*}$host_outside -min 0 $host_out

# scan ports
# Each chain head and tail is an ordinary register of its domain here, and the tester gets half a period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$host_outside -max [expr {$host_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$host_outside -max [expr {$host_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[15]}]

# asynchronous inputs
# pps and core_rst_n enter through synchronisers; the bound keeps the wire to the first stage within one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {pps core_rst_n}]
set_false_path -hold -from [get_ports {pps core_rst_n}]

# core_clk and hclk crossings
# The two clocks are asynchronous and every crossing passes a synchroniser or a held handshake word, so each direction is bounded to one core_clk period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# hresetn reaches core_clk only as a flag through a synchroniser, so it may take its hclk budget and one core_clk period.
set_max_delay [expr {1100 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
