# CLOCKS
# Both domains shift at the tester's 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode selects every scan input and opens every clock gate, and in test
# mode rst_n and hresetn drive all clears directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# The tester's pins are taken as strong as the SoC's repeaters.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# SCAN PORTS
# The tester drives scan_in and strobes scan_out a quarter period from the
# edge. The wire to a partition's pins takes another quarter, and the
# partition the half that remains.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_reference -max 10.0 $core_scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$clk_reference -max 10.0 $core_scan_outputs
set_output_delay {*}$clk_reference -min 0.0 $core_scan_outputs

set_input_delay {*}$hclk_reference -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$hclk_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$hclk_reference -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_reference -min 0.0 [get_ports {scan_out[19]}]

# CORE PORTS
# The tester holds the other pins during shift. They take the scan budget so
# that every path stays timed, rst_n among them since it clears directly here.
set core_inputs [get_ports {rst_n pix_valid pix_data[*] pix_sol pix_sof pix_fid crn_valid crn_data[*]}]
set core_outputs [get_ports {crn_ready res_valid res_data[*]}]
set_input_delay {*}$clk_reference -max 10.0 $core_inputs
set_input_delay {*}$clk_reference -min 0.0 $core_inputs
set_output_delay {*}$clk_reference -max 10.0 $core_outputs
set_output_delay {*}$clk_reference -min 0.0 $core_outputs

# AHB-LITE SLAVE
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_reference -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# CLK AND HCLK CROSSINGS
# Chains never mix the domains, and the functional crossings keep the bound
# of functional mode. Their hold check is cut because the clocks have no phase
# relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
