add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails along the rows, VSS on even row edges and VDD on odd ones
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M9 taps every rail by a via stack at each strap of its net. A large clock buffer at a rail end drops
# twice as much as one midway between two stacks, so the first and last strap of each net stand within
# a quarter of the pitch of the core edges. The straps are therefore narrow, in VDD and VSS pairs 0.52 um
# apart (M9 needs 0.5 beside a line over 0.5 um wide), VDD first on the west edge and VSS last on the
# east one, with the pairs spread evenly at no more than 7.5 um.
set core [[ord::get_db_block] getCoreArea]
set core_um [expr {double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_width 0.8
set pair_spacing 0.52
set pair_span [expr {2 * $strap_width + $pair_spacing}]
set pairs [expr {int(ceil(($core_um - $pair_span) / 7.5)) + 1}]
set strap_pitch [expr {floor(500.0 * ($core_um - $pair_span) / ($pairs - 1)) / 500.0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -spacing $pair_spacing \
  -offset [expr {$strap_width / 2}] -number_of_straps $pairs -starts_with POWER
puts "M9 straps: $pairs pairs at $strap_pitch um over a core of $core_um um"

# M8 runs along the rails, so it ties the M9 straps together and taps no rail. A strap over a rail
# would cut that rail off from M9, and vias along a whole rail would block M2 to M7, so each strap is
# narrow and lies in the gap between two rails (78 rows a pitch, 39 between the nets).
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 21.06 -spacing 10.45 -offset 5.535 -starts_with GROUND

# Wider cut pitches keep the V6 and V8 spacing. At most four cuts across an M9 strap keep the stack's
# landing pads under the 0.64 um that M7 allows across its direction (M7.W.2).
# Before detailed routing, flow/stacks_asap7.tcl moves each stack's M1-M2 via clear of the cells.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
