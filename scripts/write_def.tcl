# DEF of a saved layout, for the picture

read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
