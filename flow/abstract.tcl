# Every layer that the block uses is blocked over its whole outline, so the chip routes around it and
# reaches it only at the pins.
read_db $::env(VIEW_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
