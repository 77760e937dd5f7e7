read_db $::env(HANDOFF_ODB)
set name $::env(HANDOFF_NAME)
set folder $::env(HANDOFF_DIR)

# ABSTRACT
# Each layer that holds a shape becomes one obstruction over the whole die,
# so the abstract gives the outline and the bond pads and no route across.
write_abstract_lef -bloat_occupied_layers $folder/$name.lef

# NETLISTS
write_verilog $folder/$name.v
write_verilog -include_pwr_gnd $folder/${name}_pg.v
