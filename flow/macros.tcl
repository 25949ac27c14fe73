# Bank macros in two rows, flush with the north and south core edges

read_db $::env(LAYOUT_DIR)/floorplan.odb

source flow/macro_placement.tcl
laoag_sidx::place_macros

write_db $::env(LAYOUT_DIR)/macros.odb
write_def $::env(LAYOUT_DIR)/macros.def
