# scan shift mode, in ps and fF

# clocks
# both clock ports carry the 100 MHz scan clock, chains 0 to 14 shifting on clk and chain 15 on hclk
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# the tester holds both high for the whole shift, which opens every clock gate and selects the scan inputs
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# core ports
set core_inputs [get_ports {lvl_valid lvl_data[*] lvl_column[*] lvl_count[*] lvl_last lvl_end
                            val_valid val_data[*] val_count[*] val_last res_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {lvl_ready val_ready res_valid res_data[*] res_count[*] res_column[*] res_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                             scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                              scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric_edge -max 3000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 3000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# crossings
# the crossing is a toggle handshake whose data stays stable until the other side has synchronized the toggle, so
# its paths keep the functional bound of one core period of the 1.2 GHz grade
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the tester drives the two clock ports apart, so hold has no meaning between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and hresetn assert without a clock and are released through two-flop synchronizers, so their paths are
# only bounded in length, to one core period of the 1.2 GHz grade
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# their arrival is asynchronous, so there is no hold relation with either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]
