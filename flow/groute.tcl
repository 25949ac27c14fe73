# Global route on M2 to M7, congestion against the plan's track budget, repair on the routes

source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/hold_repair.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report $::env(LAYOUT_DIR)/groute_congestion.txt

# The route must end without overflow, so congestion stops the stage here.
global_route -congestion_report_file $::env(LAYOUT_DIR)/groute_overflow.rpt -verbose {*}$::tool_options(global_route)

# Track budget
# Demand is read from the route guides: each net counts once on each layer on which its guides
# cross a cut line. Supply is the tracks of that layer across the cut, less those under straps.
# Vertical demand is cut along the middle of the band; horizontal demand along the middle of
# the core, within each lane stripe.
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}
set lanes 0
while {[$block findBTerm "lkp_valid\[$lanes\]"] ne "NULL"} {
  incr lanes
}
set stripe [expr {($band_top - $band_bottom) / $lanes}]
# Cut lines sit one unit off the middle, so that they never fall on a gcell edge.
set x_cut [expr {([$core xMin] + [$core xMax]) / 2 + 1}]
set y_cut [expr {($band_bottom + $band_top) / 2 + 1}]

# Tracks of a layer between two coordinates across it, less those that a strap covers
proc tracks_across {layer low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count 0
  for {set pattern 0} {$pattern < [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]} {incr pattern} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $pattern] : [$grid getGridPatternX $pattern]}] origin lines step
    for {set line 0} {$line < $lines} {incr line} {
      set place [expr {$origin + $line * $step}]
      if {$place >= $low && $place <= $high} {
        incr count
      }
    }
  }
  set covered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {$horizontal ? [$box dy] : [$box dx]}]
        set from [expr {$horizontal ? [$box yMin] : [$box xMin]}]
        if {$from + $width >= $low && $from <= $high && ($horizontal ? [$box xMin] < $::x_cut && [$box xMax] > $::x_cut : [$box yMin] < $::y_cut && [$box yMax] > $::y_cut)} {
          incr covered [expr {int(ceil(double($width) / [$layer getPitch]))}]
        }
      }
    }
  }
  return [expr {max(0, $count - $covered)}]
}

array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      if {[$box yMin] < $y_cut && [$box yMax] > $y_cut} {
        set key "band,[$layer getName]"
      } else {
        continue
      }
    } else {
      if {[$box xMin] >= $x_cut || [$box xMax] <= $x_cut} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set lane [expr {int(($band_top - $centre) / $stripe)}]
      if {$centre < $band_bottom || $centre > $band_top || $lane >= $lanes} {
        continue
      }
      set key "lane$lane,[$layer getName]"
    }
    if {$key ni $seen} {
      lappend seen $key
      incr demand($key)
    }
  }
}

set file [open $report w]
puts $file [format "%-10s %-6s %8s %8s %7s" cut layer demand supply usage]
foreach {cut layers low high} [list band {M3 M5 M7} [$core xMin] [$core xMax]] {
  set total_demand 0
  set total_supply 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set supply [tracks_across $layer $low $high]
    set used [expr {[info exists demand($cut,$name)] ? $demand($cut,$name) : 0}]
    incr total_demand $used
    incr total_supply $supply
    puts $file [format "%-10s %-6s %8d %8d %6.1f%%" $cut $name $used $supply [expr {100.0 * $used / max($supply, 1)}]]
  }
  puts $file [format "%-10s %-6s %8d %8d %6.1f%%" $cut all $total_demand $total_supply [expr {100.0 * $total_demand / max($total_supply, 1)}]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set high [expr {round($band_top - $lane * $stripe)}]
  set low [expr {round($high - $stripe)}]
  set total_demand 0
  set total_supply 0
  foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    set supply [tracks_across $layer $low $high]
    set used [expr {[info exists demand(lane$lane,$name)] ? $demand(lane$lane,$name) : 0}]
    incr total_demand $used
    incr total_supply $supply
    puts $file [format "%-10s %-6s %8d %8d %6.1f%%" lane$lane $name $used $supply [expr {100.0 * $used / max($supply, 1)}]]
  }
  puts $file [format "%-10s %-6s %8d %8d %6.1f%%" lane$lane all $total_demand $total_supply [expr {100.0 * $total_demand / max($total_supply, 1)}]]
}
puts $file [format "plan: vertical across the band about 2,760 of 13,000 tracks; horizontal in one lane stripe about 830 of 1,600 to 1,900"]
close $file
puts [exec cat $report]

# Timing on the global routes, and repair where it is short
# The constraints are read again on these wires, so that the port budgets count from the
# register that is nearest the mean arrival on them.
estimate_parasitics -global_routing
source flow/constraints.tcl
estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "groute: worst setup %.1f ps, worst hold %.1f ps before repair" $setup $hold]
# Setup is aimed 20 ps past zero here. Detailed routing and the ECO round moved the worst slack
# by -14 to +10 ps from this stage's in the trials of release 1.2. Aimed at 30 ps, the repair
# stopped earlier, for the area that it would have cost, and sign-off read 7 ps less.
set setup_aim 20
if {$setup < $setup_aim || $hold < 0} {
  global_route -start_incremental
  repair_setup -setup_margin $setup_aim
  repair_hold -hold_margin 5

  # Hold buffers on late paths
  # The repairs can leave a hold buffer on a shared net that no hold path needs any more. One on
  # the hdr_ready tree cost 38.8 ps on the worst setup path and left 45 ps of hold. A hold buffer
  # on a path within 30 ps of setup goes again where its hold path keeps 10 ps without it.
  set spare {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    if {[get_property $output slack_max] > 30} {
      continue
    }
    set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins [$inst getName]/A] arrival_min_rise]}]
    if {[get_property $output slack_min] - $delay > 10} {
      lappend spare [$inst getName]
    }
  }
  puts "groute: [llength $spare] hold buffers taken out of paths near setup"
  if {[llength $spare]} {
    remove_buffers {*}$spare
    repair_hold -hold_margin 5
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/groute_overflow.rpt
  estimate_parasitics -global_routing
  source flow/constraints.tcl
  estimate_parasitics -global_routing
}
check_placement

set timing $::env(LAYOUT_DIR)/groute_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $timing
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $timing
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $timing
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $timing
report_clock_skew >> $timing
puts [exec head -4 $timing]
source flow/utilization.tcl

write_db $::env(LAYOUT_DIR)/groute.odb
