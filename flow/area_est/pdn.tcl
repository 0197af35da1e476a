# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50 -offset 10
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# grid banks, with Metal5 straps across their Metal4 supply pins; VDD! covers
# only the 39 um beside the pin edge, so the straps stand closer than that
define_pdn_grid -name bank -macro -cells $::env(SRAM_CELL) -voltage_domains CORE -halo 1
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 12.6 -offset 3
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
