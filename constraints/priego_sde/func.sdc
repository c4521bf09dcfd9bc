# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name hclk -period 16.667 [get_ports hclk]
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
# Functional mode holds scan shift and the test-mode reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# A drive-4 buffer stands for the repeater that the SoC puts at each pin, and
# 5 fF for the next block's first buffer. The wire beyond it is in the budget.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# PIXEL PORT
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sol pix_sof pix_fid}]
set_input_delay {*}$clk_reference -max 3.3 $pixel_inputs
set_input_delay {*}$clk_reference -min 0.0 $pixel_inputs

# CORNER PORT
set corner_inputs [get_ports {crn_valid crn_data[*]}]
set_input_delay {*}$clk_reference -max 3.8 $corner_inputs
set_input_delay {*}$clk_reference -min 0.0 $corner_inputs
set_output_delay {*}$clk_reference -max 3.8 [get_ports crn_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports crn_ready]

# RESULT PORT
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_reference -max 4.5 $result_outputs
set_output_delay {*}$clk_reference -min 0.0 $result_outputs

# CORE RESET
# rst_n is asserted and released without a clock and reaches only the clears
# of the reset synchronizer. Its path is bounded to one core period, and its
# hold check is cut because the synchronizer takes a release at any time.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB-LITE SLAVE
# hresetn is released on an hclk edge and a transfer may follow in the next
# cycle, so it takes the AHB input budget and the fabric clears are timed for
# recovery and removal from it.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_reference -max 8.3 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 8.3 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# SCAN PORTS
# The scan ports are idle in functional mode. A 1 ns budget keeps them timed
# and leaves the rest of the period for the wire across the die to each
# partition's chain ends. Chains 0 to 18 hold core flops, chain 19 fabric flops.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_reference -max 1.0 $core_scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$clk_reference -max 1.0 $core_scan_outputs
set_output_delay {*}$clk_reference -min 0.0 $core_scan_outputs

set_input_delay {*}$hclk_reference -max 1.0 [get_ports {scan_in[19]}]
set_input_delay {*}$hclk_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$hclk_reference -max 1.0 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_reference -min 0.0 [get_ports {scan_out[19]}]

# CLK AND HCLK CROSSINGS
# Every crossing is a two-flop synchronizer or data held behind a four-phase
# handshake. Its path is bounded to one core period, and its hold check is cut
# because the clocks have no phase relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
