set_thread_count 4
read_db $::env(DATABASE)

# pins as placed, and every layer in use blocked
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
