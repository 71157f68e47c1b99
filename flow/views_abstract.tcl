read_db $::env(RESULTS_DIR)/6_final.odb

# The layers in use are closed over the whole block. M8 and M9 carry no shape of the
# block, so they stay free for the chip's power straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/guahayona_ce.lef
