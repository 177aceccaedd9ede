set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(DATABASE)
write_def $::env(DEF)
