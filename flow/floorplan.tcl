# Outline, rows and tracks from the synthesized area

source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

read_verilog $::env(SYNTH_NETLIST)
link_design laoag_sidx

# Areas of the netlist, also by unit.
# A unit is the first level of the instance path, with the generate index dropped and
# the instance inside a generate block added (g_lane[2].u_req becomes g_lane.u_req).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set path [split [string map {\\ {}} [$inst getName]] .]
  set unit top
  if {[llength $path] > 1} {
    set unit [lindex $path 0]
    if {[regsub {\[[0-9]+\]$} $unit {} unit] && [llength $path] > 2} {
      append unit . [regsub {\[[0-9]+\]$} [lindex $path 1] {}]
    }
  }
  incr unit_cells($unit)
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
    set unit_flops($unit) 0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  if {[string match DFF* [$master getName]]} {
    incr unit_flops($unit)
  }
}

set report [open $::env(LAYOUT_DIR)/cells_by_unit.txt w]
puts $report [format "%-28s %9s %9s %11s" unit cells flops area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts $report [format "%-28s %9d %9d %11.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit)]
}
puts $report [format "%-28s %9d %9s %11.1f" total [llength [$block getInsts]] {} [expr {$cell_area + $macro_area}]]
close $report

# Core of 1.5 times its width at 66% of cells, taps and macros.
# The height steps by 2.16 um (8 rows) and the width by 0.432 um (8 sites), so that a macro
# flush with either edge sits on the 0.048 um grid of the M4 tracks that its pins use.
set utilization 0.66
set aspect 1.5
set row_height 0.27
# Taps stand 25 um apart in alternate rows, so 50 um apart in each row, with an endcap at each end.
set tap_area [expr {0.108 * $row_height}]
set tap_pitch 25.0
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
  set ideal_height [expr {sqrt($core_area * $aspect)}]
  set best 1e9
  foreach height_step {-2 -1 0 1 2} {
    set trial_height [expr {2.16 * (round($ideal_height / 2.16) + $height_step)}]
    foreach width_step {-4 -3 -2 -1 0 1 2 3 4} {
      set trial_width [expr {0.432 * (round($core_area / $trial_height / 0.432) + $width_step)}]
      set ratio_miss [expr {($trial_height / $trial_width / $aspect - 1.0) / 0.01}]
      set utilization_miss [expr {($core_area / ($trial_height * $trial_width) - 1.0) * $utilization / 0.01}]
      set miss [expr {max(abs($ratio_miss), abs($utilization_miss))}]
      if {$miss < $best} {
        set best $miss
        set height $trial_height
        set width $trial_width
      }
    }
  }
  set free_rows [expr {($height - 2 * 85.0) / $row_height}]
  set tap_estimate [expr {$free_rows * (2 + ceil($width / (2 * $tap_pitch))) * $tap_area}]
}

# The die, which chip integration reserves, holds the same ratio as the core. The margins at top
# and bottom stay at 2.16 um (8 rows), the least step that keeps the rows on the M2 and M4 track
# patterns, and the side margins take what is left of 1.5 times the width, in whole sites.
set margin_y 2.16
set die_height [expr {$height + 2 * $margin_y}]
set margin_x [expr {0.054 * round(($die_height / $aspect - $width) / 2 / 0.054)}]
if {$margin_x < 0.5} {
  error [format "side margins of %.3f um leave no room for the pins" $margin_x]
}
set die_width [expr {$width + 2 * $margin_x}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]
puts [format "floorplan: core %.3f x %.3f um (height/width %.4f), die %.3f x %.3f um (height/width %.4f)" \
  $width $height [expr {$height / $width}] $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "floorplan: expected utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($width * $height)}]]

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
