# Writes a database as DEF, for checks that read DEF.
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
