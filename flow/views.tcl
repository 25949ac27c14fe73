# Hand-off views of the final layout, with the constraints of one mode (VIEW_MODE)

set mode $::env(VIEW_MODE)
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/final.odb
source $platform/setRC.tcl

set views $::env(VIEWS_DIR)
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/laoag_sidx.lef
  write_verilog $views/laoag_sidx.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/laoag_sidx.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $views/laoag_sidx.spef
}

# Constraints as they resolve on the final tree
# The source SDC takes its port references from the sign-off's clock arrival helper, which an
# integrator's tools lack. Read after the parasitics, it picks the register nearest the mean
# arrival of the routed tree at both corners, and write_sdc keeps only the plain commands.
set ::clock_tree_built 1
read_sdc $sdc
write_sdc $views/laoag_sidx_$mode.sdc
