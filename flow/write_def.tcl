set_thread_count 8
read_db $::env(DATABASE)
write_def $::env(DEF)
