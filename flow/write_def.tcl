# A stage's database as DEF, for the sign-off's early checks
read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
