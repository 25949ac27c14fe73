# ECO stage of the 1.6 GHz grade: flow/eco.tcl, then a second repair round where the first
# leaves setup short
#
# On the first spare layout the round ended at -3.4 ps on the repair's own estimate and at
# -6.2 ps once the changed nets were routed and extracted, and sign-off failed setup at SS by
# 2.5 ps on hdr_ready[0] into lane 0's output buffer. The second round starts from those
# extracted wires.

source flow/eco.tcl

set first_setup [sta::worst_slack -max]
if {$first_setup < 0} {
  eco_begin
  repair_setup
  repair_hold
  set result [eco_route $::env(LAYOUT_DIR)/final_drc.rpt]
  set file [open $report a]
  puts $file [format "second repair: %d cells changed, %d nets routed again, %d router violations, %d unrouted, design %s" \
    [llength [dict get $result cells]] [llength [dict get $result nets]] [dict get $result violations] \
    [dict get $result unrouted] [expr {[dict get $result connected] ? "routed" : "not routed"}]]
  close $file
  check_placement

  write_db $::env(LAYOUT_DIR)/final.odb
  write_def $::env(LAYOUT_DIR)/final.def
  write_verilog $::env(LAYOUT_DIR)/final.v
  drt::check_drc -output_file $::env(LAYOUT_DIR)/final_check.rpt
  extract_parasitics -ext_model_file $rules
  write_spef $::env(LAYOUT_DIR)/final.spef
  source flow/constraints.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
  }
  set file [open $report a]
  puts $file [format "final after the second round: setup %.1f ps, hold %.1f ps (extracted), %d router violations, %d in a fresh check" \
    [sta::worst_slack -max] [sta::worst_slack -min] [llength [router_markers $::env(LAYOUT_DIR)/final_drc.rpt]] \
    [llength [router_markers $::env(LAYOUT_DIR)/final_check.rpt]]]
  close $file
  report_tns -max >> $report
  report_tns -min >> $report
  report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $report
  report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
  puts [exec cat $report]
}
