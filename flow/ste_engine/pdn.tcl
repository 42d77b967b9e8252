# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows under topmetal1 straps, which are also the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# store banks: metal5 straps across their metal4 supply pins
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -halo {10.08 3.78} \
  -voltage_domains CORE
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.2 -pitch 22.68 -offset 8.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}
