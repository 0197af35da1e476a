# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, TopMetal1 and TopMetal2 straps; the TopMetal2 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50 -offset 10
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50 -offset 10
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $::env(PARTITION_CELL) -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# banks, turned so that their Metal4 supply pins run east to west: stacked vias
# from the TopMetal1 straps that cross them
define_pdn_grid -name bank -macro -cells $::env(SRAM_CELL) -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid bank -layers {Metal4 TopMetal1}
