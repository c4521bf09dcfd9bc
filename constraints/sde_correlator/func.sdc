# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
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
# Functional mode holds scan shift and the test-mode reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# A drive-4 buffer stands for the top's repeater at each pin, and 5 fF for the
# top's first buffer. The top's wire beyond it is in the budget. Timing views
# are written without drivers, because write_timing_model adds the clock
# port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.005 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# PORT BUDGETS
# Every port is registered inside the partition and meets a wire stage of the
# top in the spine. The side that launches across the edge has 2.5 ns from the
# clock to the pin, and the side that captures has the rest of the period.
# rst_n comes from a release flop of the top, so it is timed like the others.
# The input hold budget was revised once from flat timing of run r14 in all
# four contexts: inputs reached the pins up to 0.145 ns before the mean clock
# (u_corr3 ld_rsp_valid, slow). The outputs keep theirs: only u_corr1, whose
# clock led the others by 0.61 ns, needed them held longer (0.182 ns), and
# the top's tree now balances the partitions' clocks.
set partition_inputs [get_ports {rst_n job_valid job_data[*] ld_bank[*] ld_rsp_valid ld_rsp_data[*]}]
set partition_outputs [get_ports {job_error ld_req_valid ld_req_addr[*] res_valid res_data[*]}]
set_input_delay {*}$clk_reference -max 2.5 $partition_inputs
set_input_delay {*}$clk_reference -min -0.25 $partition_inputs
set_output_delay {*}$clk_reference -max 5.833 $partition_outputs
set_output_delay {*}$clk_reference -min 0.0 $partition_outputs

# SCAN PORTS
# The chain ends are wired to the top's scan pins with no register between.
# The top takes 1 ns at its pins and up to 4 ns across the die, so scan inputs
# may arrive 5 ns after the clock and scan outputs must leave within 3 ns.
set_input_delay {*}$clk_reference -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_reference -max 5.333 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]
