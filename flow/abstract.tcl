read_db $::env(BUILD)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUTPUT)
