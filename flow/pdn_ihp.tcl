add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# rails along the rows
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# straps; TopMetal2 lines over 5 um wide keep 5 um to their neighbours (TM2.bR), here 31.8 um
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# TopMetal2 is the top layer, so the chip can reach these straps only at their ends, and they run to
# the west and east die edges
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
