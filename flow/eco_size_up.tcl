# Size-up ECO on a copy of the routed final database (ECO_DIR)

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
foreach suffix {odb spef} {
  file copy -force $::env(LAYOUT_DIR)/final.$suffix $eco_dir/routed.$suffix
}

source flow/corners.tcl
read_db $eco_dir/routed.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/eco_route.tcl

# The flow leaves scan_en free for hold repair. Sign-off's functional mode holds it low.
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Figures of the loaded design, on the parasitics read last
proc figures {drc_report} {
  foreach {key side corner} {setup max slow hold_slow min slow hold_fast min fast} {
    dict set result $key [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner \
      -group_path_count 1 -sort_by_slack] 0] slack]
  }
  set tns 0.0
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000] {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  dict set result tns $tns
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr length [[$net getWire] getLength]
    }
  }
  dict set result wire [expr {double($length) / $::dbu}]
  set file [open $drc_report]
  dict set result violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  dict set result connected [design_is_routed -verbose]
  return $result
}

foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/routed.spef
}
drt::check_drc -output_file $eco_dir/routed_check.rpt
set before [figures $eco_dir/routed_check.rpt]

# Next stronger cell of the same function and threshold voltage, or none
proc drive {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_([A-Z]+)$} $name -> base strength vt]} {
    return {}
  }
  set value [expr {[string index $strength 0] eq "p" ? "0.[string range $strength 1 end]" : [string map {p .} $strength]}]
  return [list $base $value $vt]
}
proc stronger {name} {
  lassign [drive $name] base value vt
  if {$base eq ""} {
    return ""
  }
  set cell [lindex [get_lib_cells */$name] 0]
  set best ""
  foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {get_name $lib_cell}]] {
    lassign [drive $candidate] candidate_base candidate_value
    set lib_cell [lindex [get_lib_cells */$candidate] 0]
    if {$candidate_base eq $base && $candidate_value > $value && ($best eq "" || $candidate_value < $best_value) &&
        ![get_property $lib_cell dont_use] && [sta::equiv_cells $cell $lib_cell]} {
      set best $candidate
      set best_value $candidate_value
    }
  }
  return $best
}

# One cell on each of the 20 worst setup paths at SS. On each path every cell that has a stronger
# one and was not taken for an earlier path is tried on the parasitics at hand, and the one that
# gives the path most slack is kept, as long as setup WNS does not fall and hold WNS stays at or
# above zero, or above its start where it already fails. A larger cell loads the stage before it,
# so a trial can lose slack. Where every trial on a path loses, the one that loses least is kept,
# as long as setup WNS stays at or above zero, so that each of the 20 paths still gets its cell.
set picks {}
set trials 0
set losses 0
foreach end [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -sort_by_slack] 0 19] {
  set endpoint [get_property $end endpoint]
  set start_slack [get_property $end slack]
  set setup [sta::worst_slack -max]
  set hold [expr {min([sta::worst_slack -min], 0.0)}]
  set choice {}
  set best $start_slack
  set fallback {}
  set fallback_slack -1e9
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [[$block findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $picks $cell]} {
      continue
    }
    set old [$master getName]
    set new [stronger $old]
    if {$new eq ""} {
      continue
    }
    replace_cell $cell $new
    set slack [get_property $endpoint slack_max]
    incr trials
    if {$slack < $start_slack} {
      incr losses
    }
    set held [expr {[sta::worst_slack -min] >= $hold}]
    if {$slack > $best && [sta::worst_slack -max] >= $setup && $held} {
      set choice [list $cell $old $new $start_slack $slack [get_full_name $endpoint]]
      set best $slack
    }
    if {$slack > $fallback_slack && [sta::worst_slack -max] >= min($setup, 0.0) && $held} {
      set fallback [list $cell $old $new $start_slack $slack [get_full_name $endpoint]]
      set fallback_slack $slack
    }
    replace_cell $cell $old
  }
  if {$choice eq ""} {
    set choice $fallback
    if {$choice ne ""} {
      puts [format "eco: no larger cell gains slack on the path to %s, %s kept at %+.1f ps" \
        [get_full_name $endpoint] [get_full_name [lindex $choice 0]] [expr {[lindex $choice 4] - $start_slack}]]
    }
  }
  if {$choice eq ""} {
    error "no larger cell on the path to [get_full_name $endpoint] keeps setup WNS met and hold WNS"
  }
  replace_cell [lindex $choice 0] [lindex $choice 2]
  dict set picks [lindex $choice 0] [lrange $choice 1 end]
}
set predicted [sta::worst_slack -max]
puts [format "eco: %d trials, %d of them lost slack on their path, setup WNS %.1f ps on the old parasitics" \
  $trials $losses $predicted]

# The trials are taken back, so that the incremental session sees only the chosen cells.
dict for {cell pick} $picks {
  replace_cell $cell [lindex $pick 0]
}

eco_begin
dict for {cell pick} $picks {
  replace_cell $cell [lindex $pick 1]
}
set result [eco_route $eco_dir/final_drc.rpt]

# Extraction drops the router's patches, so the database is written first.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def

drt::check_drc -output_file $eco_dir/final_check.rpt
set file [open $eco_dir/final_check.rpt]
set fresh [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {[dict get $result violations] || $fresh || ![dict get $result connected]} {
  error [format "the ECO route left %d router violations (%d in a fresh check) and %d unrouted nets, design %s" \
    [dict get $result violations] $fresh [dict get $result unrouted] \
    [expr {[dict get $result connected] ? "routed" : "not routed"}]]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}
set after [figures $eco_dir/final_check.rpt]

# Report
set report $eco_dir/eco_size_up_report.txt
set file [open $report w]
puts $file "Size-up ECO on a copy of $::env(LAYOUT_DIR)/final.odb, functional mode, extracted parasitics"
puts $file ""
puts $file [format "%-34s %12s %12s" "" before after]
foreach {key label} {setup "setup WNS at SS (ps)" tns "setup TNS at SS (ps)" hold_slow "hold WNS at SS (ps)"
                     hold_fast "hold WNS at FF (ps)"} {
  puts $file [format "%-34s %12.1f %12.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts $file [format "%-34s %12d %12d" "router violations (fresh check)" [dict get $before violations] [dict get $after violations]]
puts $file [format "%-34s %12s %12d" "router violations (ECO route)" "" [dict get $result violations]]
puts $file [format "%-34s %12s %12d" "nets left unrouted" "" [dict get $result unrouted]]
puts $file [format "%-34s %12s %12s" "every net routed to its pins" \
  [expr {[dict get $before connected] ? "yes" : "no"}] [expr {[dict get $after connected] ? "yes" : "no"}]]
puts $file [format "%-34s %12.1f %12.1f" "signal wire length (um)" [dict get $before wire] [dict get $after wire]]
puts $file ""
puts $file "[dict size $picks] cells sized up, [llength [dict get $result cells]] cells changed, [llength [dict get $result nets]] nets routed again"
puts $file ""
puts $file [format "%-32s %-22s %-22s %7s %7s  %s" cell "old master" "new master" before trial "path endpoint"]
dict for {cell pick} $picks {
  lassign $pick old new slack trial endpoint
  puts $file [format "%-32s %-22s %-22s %7.1f %7.1f  %s" [get_full_name $cell] $old $new $slack $trial $endpoint]
}
close $file
puts [exec cat $report]
