# Worst setup path of each group at SS on one stage's database (PATH_STAGE), for the run records

set stage $::env(PATH_STAGE)
set ::env(VIEW_CORNER) slow
source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/$stage.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Wires as the stage knows them: estimated from placement, from global routes, or extracted
if {$stage eq "final"} {
  read_spef -corner slow $::env(LAYOUT_DIR)/final.spef
} elseif {$stage eq "route"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "groute"} {
  global_route
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Func mode as sign-off times it, with scan_en held at 0
if {$stage ni {place scan_stitch detail}} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)

# Groups by port, macro pin and pipeline stage, then by the unit of the capturing register
set flops [get_cells -hierarchical -filter "is_sequential == true"]
proc stage_flops {pattern} {
  return [get_cells -hierarchical -filter "is_sequential == true" $pattern]
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set groups [list \
  "lkp_ inputs"              [list -from [get_ports {lkp_valid* lkp_desc*}]] \
  "lkp_ready output"         [list -to [get_ports lkp_ready*]] \
  "hdr_ready input"          [list -from [get_ports hdr_ready*]] \
  "hdr_ outputs"             [list -to [get_ports {hdr_valid* hdr_desc*}]] \
  "apb_ ports"               [list -through [get_ports apb_*]] \
  "into macros"              [list -to $macros] \
  "out of macros (to BRD)"   [list -from $macros] \
  "arbiter into BADDR"       [list -to [stage_flops g_bank*.u_bank.address_*]] \
  "return crossbar to LRET"  [list -to [stage_flops g_lane*.u_req.lret_*]] \
  "LRET to MERGE1"           [list -from [stage_flops g_lane*.u_req.lret_*] -to [stage_flops g_lane*.u_push.merge_*]] \
  "into MERGE1"              [list -to [stage_flops g_lane*.u_push.merge_*]] \
  "into OUT"                 [list -to [stage_flops g_lane*.u_push.buffer*]] \
]
foreach unit {g_lane*.u_in g_lane*.u_ctx g_lane*.u_req g_lane*.u_push g_bank*.u_bank u_xbar_ret u_core_regs u_apb u_range_hold} {
  lappend groups "unit $unit" [list -to [stage_flops $unit.*]]
}

set report [open $::env(LAYOUT_DIR)/path_groups_$stage.txt w]
puts $report [format "%-26s %8s  %s" group slack_ps "start -> end"]
foreach {name selection} $groups {
  set paths [find_timing_paths -path_delay max -scenes slow {*}$selection -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report [format "%-26s %8s  %s" $name - "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-26s %8.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
