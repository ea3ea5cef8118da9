read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
