# Abstract of one level for the floorplan above it
read_db $::env(VIEWS_ODB)

# Every routing layer that the level uses is covered whole, so the level above
# routes over the block only on layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
