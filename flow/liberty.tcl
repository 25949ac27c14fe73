# Timing model of the final layout at one corner (VIEW_CORNER), from extracted wires

set corner $::env(VIEW_CORNER)
source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/final.odb

# Session of one corner
# With several corners loaded, an abstract writer can give the fast model the slow corner's
# clock-to-output, which hides hold misses at the chip top. corners.tcl loads VIEW_CORNER alone,
# and a cell library of the other corner stops the model here.
set other [dict get {slow FF fast SS} $corner]
foreach library [get_libs *] {
  if {[string match "*_${other}_*" [get_name $library]]} {
    error "liberty: library [get_name $library] of the other corner is loaded in the $corner session"
  }
}

# The model is written without port drivers, since a driver on clk would be counted into every arc.
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc $::env(FUNC_SDC)
read_spef $::env(VIEWS_DIR)/laoag_sidx.spef

write_timing_model -library_name laoag_sidx_$corner -corner $corner $::env(VIEWS_DIR)/laoag_sidx_$corner.lib
