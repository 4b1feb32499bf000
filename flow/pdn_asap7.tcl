add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails along the rows, VSS on even row edges and VDD on odd ones
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M9 taps every rail by a via stack, every 15 um for each net. The straps stand in pairs, VDD and
# VSS 3.6 um apart, placed so that the rails at both core edges run at most 6.4 um to a strap of
# their net. At 20 um a leaf clock buffer halfway between two taps saw 3.3% of drop at full load.
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 15.0 -spacing 2.0 -offset 2.0

# M8 runs along the rails, so it ties the M9 straps together and taps no rail. A strap over a rail
# would cut that rail off from M9, and vias along a whole rail would block M2 to M7, so each strap is
# narrow and lies in the gap between two rails (78 rows a pitch, 39 between the nets).
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 21.06 -spacing 10.45 -offset 5.535 -starts_with GROUND

# Wider cut pitches keep the V6 and V8 spacing. At most four cuts across an M9 strap keep the stack's
# landing pads under the 0.64 um that M7 allows across its direction (M7.W.2).
# Before detailed routing, flow/stacks_asap7.tcl moves each stack's M1-M2 via clear of the cells.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
