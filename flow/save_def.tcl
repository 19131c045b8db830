# Database to DEF

read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
puts "save_def: wrote $::env(DEF_FILE)"
