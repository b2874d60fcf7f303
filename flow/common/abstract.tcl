# Abstract view

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
file mkdir $build/views

# Block every layer that the level uses, because the parent routes over none
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
