# Writes the database DEF_DB as the DEF DEF_OUT.
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
