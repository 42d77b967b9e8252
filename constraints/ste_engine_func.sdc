create_clock -name clk -period 8.695 [get_ports clk]

# functional mode: scan off, reset synchronizer in circuit
set_case_analysis 0 [get_ports test_mode]

# the flow leaves scan_en free so that shift paths get hold repair as well
if {![info exists ::env(STE_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/ste_engine.sdc
