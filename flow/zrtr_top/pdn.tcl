# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, crossed by TopMetal2 straps that are the
# top's supply pins. The first TopMetal2 pair lies over the strip under the partitions,
# whose rails reach no other strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -spacing 2.0 -pitch 64.0 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps that pass over them
define_pdn_grid -name link -macro -cells zrtr_link -voltage_domains CORE
add_pdn_connect -grid link -layers {TopMetal1 TopMetal2}
