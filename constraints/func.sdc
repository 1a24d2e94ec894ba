# functional mode, in ps and fF

# clocks
# the core period comes from the speed grade, 1000 ps for the 1.0 GHz part and 833 ps for the 1.2 GHz part, and
# the stream budgets are shares of it
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so their own delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# the scan inputs are tied low in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {lvl_* val_* res_*}]
set_load 10 [get_ports {clk rst_n hclk hresetn ahb_* scan_* test_mode}]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# page decoder streams, 40% of the core period in and 45% out
set stream_input_delay [expr {0.40 * $core_period}]
set stream_output_delay [expr {0.45 * $core_period}]
set stream_inputs [get_ports {lvl_valid lvl_data[*] lvl_column[*] lvl_count[*] lvl_last lvl_end
                              val_valid val_data[*] val_count[*] val_last}]
set_input_delay {*}$core_edge -max $stream_input_delay $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max $stream_output_delay [get_ports {lvl_ready val_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {lvl_ready val_ready}]

# result stream
set_input_delay {*}$core_edge -max $stream_input_delay [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_count[*] res_column[*] res_last}]
set_output_delay {*}$core_edge -max $stream_output_delay $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# configuration
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# scan outputs
# scan_out carries shift data only and nothing samples it in functional operation, so its paths are only bounded,
# to one core period of the 1.2 GHz grade
set_max_delay 833 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# nothing samples scan_out here, so it has no hold relation
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings
# the crossing is a toggle handshake whose data stays stable until the other side has synchronized the toggle, so
# its paths are bounded to one core period of the 1.2 GHz grade and not timed between the unrelated clocks
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, and the two-flop synchronizers absorb the arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# fabric reset
# AHB releases HRESETn synchronously to HCLK, and the first stage of its synchronizer clears the address-phase
# capture and drives ahb_hreadyout, so the release is timed as an AHB input with recovery and removal checked
set_input_delay {*}$fabric_edge -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]

# core reset
# rst_n asserts without a clock and is released through a two-flop synchronizer, so its paths are only bounded in
# length, to one core period of the 1.2 GHz grade
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# its arrival is asynchronous, so there is no hold relation with either clock
set_false_path -hold -from [get_ports rst_n]
