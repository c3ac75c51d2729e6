# a stand-in abstract of the partition from its floorplan, until its own views are written
read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
