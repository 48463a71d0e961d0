read_db $::env(VIEWS_ODB)

# The whole outline is obstructed on every occupied layer, met5 included, so the chip routes no
# signal over the block and meets its supply only on the met5 strap pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
