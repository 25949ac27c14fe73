# ECO on the routed database: the last setup, hold and router violations, incrementally

source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/route.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/hold_repair.tcl
source flow/eco_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set report $::env(LAYOUT_DIR)/final_report.txt
set file [open $report w]
close $file

# Router markers as {x0 y0 x1 y1} in database units
proc router_markers {path} {
  if {![file exists $path]} {
    error "no router report at $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
  }
  if {[llength $markers] != [regexp -all -line {^\s*violation type} $text]} {
    error "unread lines in $path"
  }
  return $markers
}

# Timing of the routed database from the route stage's parasitics. Extraction here would drop
# the router's patches before the repair round routes again. Without them (a short stopped the
# extraction) the timing rests on the global routes.
set spef $::env(LAYOUT_DIR)/route.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set basis "extracted"
} else {
  estimate_parasitics -global_routing
  set basis "global routes"
}

# Port budgets from the register nearest the mean arrival on these wires
source flow/constraints.tcl
if {$basis eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -global_routing
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set markers [router_markers $::env(LAYOUT_DIR)/route_drc.rpt]
set file [open $report a]
puts $file [format "routed: setup %.1f ps, hold %.1f ps (%s), %d router violations" $setup $hold $basis [llength $markers]]
close $file
puts [format "eco: routed database at setup %.1f ps, hold %.1f ps, %d router violations" $setup $hold [llength $markers]]

# Repair round
# Cells that the repair leaves as they were are locked while the new and resized ones are
# legalized, and only the nets of changed cells are routed again. Where the router left a knot,
# the cells within a micron of it get a site of room on each side, and their nets and those that
# the marker names are routed again.
# A grade may ask for hold above zero here (FINAL_HOLD_AIM, in ps), because the sign-off refers
# each port budget to a register of its own choice, which can sit a few ps from the flow's.
set hold_aim [expr {[info exists ::env(FINAL_HOLD_AIM)] && $::env(FINAL_HOLD_AIM) ne "" ? $::env(FINAL_HOLD_AIM) : 0.0}]
set hold_options [expr {$hold_aim > 0 ? [list -hold_margin $hold_aim] : {}}]
set drc_report $::env(LAYOUT_DIR)/final_drc.rpt
if {$setup < 0 || $hold < $hold_aim || [llength $markers]} {
  eco_begin
  if {$setup < 0 || $hold < $hold_aim} {
    repair_setup
    repair_hold {*}$hold_options
  }

  set reach [expr {round(1.0 * $dbu)}]
  set knot_cells {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] &&
          [$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
          [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach && $inst ni $knot_cells} {
        lappend knot_cells $inst
      }
    }
  }
  if {[llength $knot_cells]} {
    set_placement_padding -instances [lmap inst $knot_cells {$inst getName}] -left 1 -right 1
  }

  set result [eco_route $drc_report $knot_cells [eco_marker_nets $::env(LAYOUT_DIR)/route_drc.rpt]]
  set file [open $report a]
  puts $file [format "repair: %d cells changed, %d nets routed again, %d router violations, %d unrouted, design %s" \
    [llength [dict get $result cells]] [llength [dict get $result nets]] [dict get $result violations] \
    [dict get $result unrouted] [expr {[dict get $result connected] ? "routed" : "not routed"}]]
  close $file
  puts "eco: [llength [dict get $result cells]] cells new, resized or moved, [llength $knot_cells] of them near router markers"
} else {
  file copy -force $::env(LAYOUT_DIR)/route_drc.rpt $drc_report
}
check_placement

# Extraction drops the router's patches, so the database is written first.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

# A fresh check of the written layout, and its timing on extracted wires
drt::check_drc -output_file $::env(LAYOUT_DIR)/final_check.rpt
set basis "extracted"
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  puts "eco: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
  set basis "global routes"
} else {
  write_spef $::env(LAYOUT_DIR)/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
  }
}
source flow/constraints.tcl
if {$basis eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
  }
} else {
  estimate_parasitics -global_routing
}
set file [open $report a]
puts $file [format "final: setup %.1f ps, hold %.1f ps (%s), %d router violations, %d in a fresh check" \
  [sta::worst_slack -max] [sta::worst_slack -min] $basis [llength [router_markers $drc_report]] \
  [llength [router_markers $::env(LAYOUT_DIR)/final_check.rpt]]]
close $file
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $report
report_clock_skew >> $report
report_clock_latency >> $report
puts [exec cat $report]
source flow/utilization.tcl

# Router violations fail later in the routed check, which does not see a net left open at a pin.
if {[info exists result] && ![dict get $result connected]} {
  error "the repair round left the design not routed ([dict get $result unrouted] nets without wire)"
}
