# Environment: EXPORT_DATABASE (.odb), EXPORT_DEF (output)
read_db $::env(EXPORT_DATABASE)
write_def $::env(EXPORT_DEF)
