# Outline, rows and tracks of both grades: release 1.3's, fixed at RTL freeze

source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

read_verilog $::env(SYNTH_NETLIST)
link_design laoag_sidx

# Die and core as the 1.45 GHz floorplan derived them from the 1.1 netlist. The outline is not
# derived again from later netlists (625 ps, the function patches and the fixes), so macros,
# pins and the power grid, which place from the core, land where they are in 1.3.
set die_width 203.040
set die_height 304.560
set margin_x 1.728
set margin_y 2.160
set width 199.584
set height 300.240
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $platform/openRoad/make_tracks.tcl

# Areas of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "floorplan: %d cells of %.1f um2, macros %.1f um2" $cells $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, fixed" $width $height $die_width $die_height]
puts [format "floorplan: cells and macros take %.2f%% of the core before taps, against the 66%% the outline was sized at" \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
