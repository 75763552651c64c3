# the routed 1.0 database before fill, as the ECO's cone search and its frozen check read it
read_db $::env(ECO_START)
write_def $::env(ECO_BUILD)/start.def
