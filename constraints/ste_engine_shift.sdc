create_clock -name clk -period 40.0 [get_ports clk]

# scan shift: resets come straight from the pin and every scan flop shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ste_engine.sdc
