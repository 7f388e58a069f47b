set input_driver BUFx4_ASAP7_75t_L
set output_load 4

set scan_period 10000

# clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: both clock muxes pass scan_clk, clock gates are open and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds the functional clocks low while scan_clk shifts
set_case_analysis 0 [get_ports {core_clk hclk}]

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

# tester ports
# The tester drives and samples every data port on scan_clk with a fifth of the period on each side.
set tester [at_mean_arrival scan_clk]
set tester_budget [expr {$scan_period / 5}]
set data_in {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {core_clk hclk test_mode scan_en}} {
        lappend data_in $port
    }
}
set_input_delay {*}$tester -max $tester_budget $data_in
set_input_delay {*}$tester -min 0 $data_in
set_output_delay {*}$tester -max $tester_budget [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
