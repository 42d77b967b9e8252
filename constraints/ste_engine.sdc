set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# top interface: a flip-flop in the spine at either end
set engine_inputs [get_ports -filter "direction == input" {in_* ctr_* sum_* ctl_*}]
set engine_outputs [get_ports -filter "direction == output" {in_* ctr_* sum_* ctl_*}]
set_input_delay {*}$outside -max 3.5 $engine_inputs
set_input_delay {*}$outside -min 0.0 $engine_inputs
set_output_delay {*}$outside -max 3.5 $engine_outputs
set_output_delay {*}$outside -min 0.0 $engine_outputs

# scan ports
set_input_delay {*}$outside -max 4.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_n is asserted asynchronously and its release is synchronized inside, so only its spread is bounded, to one clk period
set_max_delay 8.695 -from [get_ports rst_n]
# assertion has no hold relation to clk, and release is retimed by the synchronizer
set_false_path -hold -from [get_ports rst_n]
