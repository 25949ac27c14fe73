# Detailed routing and filler cells, for a layout with spare cells
#
# As flow/route.tcl, but the tie nets of the spares are passed over by the main routing and routed
# last, alone, with every other net held (flow/spare_ties.tcl).

source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/groute.odb
set ::clock_tree_built 1
source flow/timing.tcl

set block [ord::get_db_block]

source flow/spare_ties.tcl
spare_ties_hold

# Vias onto M1 pins stay inside the pin. Otherwise the router may reach a pin by two vias on the
# tracks above and below its access point, and the M1 stubs between them run over the cell's own
# V0 both ways, which the kit's deck fails (V0.M1.AUX.3) and the router's check does not know.
detailed_route -output_drc $::env(LAYOUT_DIR)/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1 {*}$::tool_options(detailed_route)
spare_ties_route $::env(LAYOUT_DIR)/route_ties_drc.rpt

# Every row is filled, as the rule deck asks. A filler must match the threshold implant of its
# neighbours, so all three flavours are offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
write_db $::env(LAYOUT_DIR)/route.odb
write_def $::env(LAYOUT_DIR)/route.def

set report $::env(LAYOUT_DIR)/route_report.txt
set violations 0
if {[file exists $::env(LAYOUT_DIR)/route_drc.rpt]} {
  set file [open $::env(LAYOUT_DIR)/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr length [$wire getLength]
  }
}
set file [open $report w]
puts $file "router violations $violations"
puts $file [format "signal wire length %.0f um" [expr {double($length) / [$block getDbUnitsPerMicron]}]]
close $file

# A short left by the router stops extraction, so the timing here then rests on the global routes.
# The timer takes extracted parasitics only through SPEF. The ECO stage reads this file too,
# since extracting in its own session would drop the patches before it routes again.
file delete -force $::env(LAYOUT_DIR)/route.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
} else {
  write_spef $::env(LAYOUT_DIR)/route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/route.spef
  }
}

# Port budgets from the register nearest the mean arrival on these wires
source flow/constraints.tcl
if {[file exists $::env(LAYOUT_DIR)/route.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/route.spef
  }
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_clock_skew >> $report
puts [exec cat $report]
source flow/utilization.tcl
