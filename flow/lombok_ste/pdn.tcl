# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine rows under topmetal1 straps, topmetal2 over the whole block as its supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# engines join from topmetal2 onto their topmetal1 pins
define_pdn_grid -name engine_grid -macro -cells ste_engine -voltage_domains CORE
add_pdn_connect -grid engine_grid -layers {TopMetal1 TopMetal2}

# prior table: metal5 straps across its metal4 supply pins
define_pdn_grid -name table_grid -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo {10.08 3.78} \
  -voltage_domains CORE
add_pdn_stripe -grid table_grid -layer Metal5 -width 2.2 -pitch 22.68 -offset 8.0
add_pdn_connect -grid table_grid -layers {Metal4 Metal5}
add_pdn_connect -grid table_grid -layers {Metal5 TopMetal1}
