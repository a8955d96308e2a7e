# DEF of a saved stage, for the checks and the picture

read_db $::env(STAGE_DB)
write_def $::env(OUT_DEF)
