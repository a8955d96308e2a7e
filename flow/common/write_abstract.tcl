# Abstract LEF of a placed block: pins, supply pins and blocked layers

read_db $::env(STAGE_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
