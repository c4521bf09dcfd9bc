# CLOCKS
# Scan shift runs at the tester's 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode selects every scan input and opens every clock gate, and in test
# mode rst_n drives all clears directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# PORT BUDGETS
# The top gives the tester a quarter period at the pins and keeps another
# quarter for its wiring, so each side of the partition edge gets half.
# The other ports are held during shift and take the same budget, rst_n among
# them since it clears directly here.
# Hold is the same in both modes, so the data inputs keep the functional
# mode's revised hold budget (-0.25 ns).
set partition_inputs [get_ports {rst_n job_valid job_data[*] ld_bank[*] ld_rsp_valid ld_rsp_data[*] scan_in[*]}]
set partition_outputs [get_ports {job_error ld_req_valid ld_req_addr[*] res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$clk_reference -max 20.0 $partition_inputs
set_input_delay {*}$clk_reference -min -0.25 [get_ports {rst_n job_valid job_data[*] ld_bank[*] ld_rsp_valid ld_rsp_data[*]}]
set_input_delay {*}$clk_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_reference -max 20.0 $partition_outputs
set_output_delay {*}$clk_reference -min 0.0 $partition_outputs
