# Clock tree, timing repair on the tree and detailed placement

source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/detail.odb
source flow/timing.tcl
source flow/hold_repair.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net driver, as an instance pin or NULL for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock gates
# Every lane and every bank must have its own gate, and no arbitration register may sit behind one.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
set lanes [llength [lsearch -all -regexp $gates {^g_lane\\?\[[0-9]+\\?\]\.u_gate\.}]]
set banks [llength [lsearch -all -regexp $gates {^g_bank\\?\[[0-9]+\\?\]\.u_bank\.u_gate\.}]]
set lane_count 0
while {[$block findBTerm "lkp_valid\[$lane_count\]"] ne "NULL"} {
  incr lane_count
}
if {$lanes != $lane_count || $banks != 16} {
  error "clock gates: $lanes lane gates for $lane_count lanes, $banks bank gates for 16 banks"
}

set arbiter_flops 0
foreach inst [$block getInsts] {
  if {![regexp {arbiter_(state|copy)} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      error "arbitration register [$inst getName] is behind the clock gate [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  incr arbiter_flops
}
puts "cts: [llength $gates] clock gates ($lanes lanes, $banks banks), $arbiter_flops arbitration registers on the free clock"

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, balanced against their
# internal delay, and clock them far from their registers. They join the register tree of
# their bank once it is built.
set macro_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clock $inst [$pin getNet]
  $pin disconnect
}

# Core tree
# Clock wires are estimated as M5, where the tree is routed, not at the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::tool_options(clock_tree)

# SRAM clock pins onto the register tree
# Each macro gets a clock buffer of its own beside its clock pin, at the level of the leaf
# buffers of its bank's gated tree: it copies the leaf buffer nearest the pin and hangs on the
# same net. A 25 fF macro pin on a leaf net would slow that leaf's registers too.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [leaf_buffers [[$inst findITerm Y] getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}

set db [ord::get_db]
set row_height [expr {round(0.27 * $dbu)}]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
dict for {inst root} $macro_clock {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest NULL
  set nearest_distance 1e18
  foreach leaf [leaf_buffers $root] {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no clock tree under [$root getName] for [$inst getName]"
  }

  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  # The buffer and its net take different names, since a netlist writer merges them otherwise.
  set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Below the pin, in the first row clear of its macro column
  set box [$inst getBBox]
  set inward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {round($pin_x + $inward * 1.0 * $dbu)}]
  set north [expr {$pin_y > $core_middle}]
  set row_edge [expr {$north ? [$box yMin] : [$box yMax]}]
  dict for {other unused} $macro_clock {
    set other_box [$other getBBox]
    if {[$other_box xMin] < $pin_x && [$other_box xMax] > $pin_x && ([$other_box yMin] > $core_middle) == $north} {
      set row_edge [expr {$north ? min($row_edge, [$other_box yMin]) : max($row_edge, [$other_box yMax])}]
    }
  }
  set y [expr {$north ? $row_edge - round(1.0 * $dbu) - $row_height : $row_edge + round(1.0 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, a copy of %s (%.1f um from the pin)" [$inst getName] [$buffer getName] \
    [[$nearest getMaster] getName] [expr {$nearest_distance / $dbu}]]
}
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the clocks propagated.
# They count from the register nearest the mean clock arrival when they are read, so they are
# read once the wires are estimated, as sign-off reads them after the SPEF. Read before, they
# once took an SRAM clock pin that the wires then made 45 ps late. The wires are estimated again
# for the port loads that the constraints set.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/constraints.tcl
estimate_parasitics -placement

set report $::env(LAYOUT_DIR)/cts_timing.txt
set file [open $report w]
close $file
proc note {title command} {
  set file [open $::report a]
  puts $file "== $title"
  close $file
  uplevel 1 [list {*}$command >> $::report]
}

note "tree before repair" {report_clock_skew -setup}
note "latency before repair" {report_clock_latency}

# Setup, then hold at the fast corner
repair_design
repair_timing -setup
set cells_before [llength [$block getInsts]]
# The SRAM inputs need about 63 ps of hold at FF. The margin covers the step from estimated
# to extracted wires.
repair_hold -hold_margin 10
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement

estimate_parasitics -placement
source flow/constraints.tcl
estimate_parasitics -placement
note "tree" {report_clock_skew -setup}
note "tree, hold" {report_clock_skew -hold}
note "latency" {report_clock_latency}
note "setup" {report_worst_slack -max}
note "setup TNS" {report_tns -max}
note "hold" {report_worst_slack -min}
note "hold TNS" {report_tns -min}
note "setup at SS, by group" {report_checks -path_delay max -corner slow -group_path_count 1 -format end}
note "hold at FF, by group" {report_checks -path_delay min -corner fast -group_path_count 1 -format end}
note "worst setup" {report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1}
note "worst hold" {report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1}
# scan_en tree, as repair buffered it
proc scan_enable_tree {net level} {
  global tree_buffers tree_sinks tree_depth tree_fanout
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      scan_enable_tree [[$inst findITerm Y] getNet] [expr {$level + 1}]
    } else {
      incr tree_sinks
      set tree_depth [expr {max($tree_depth, $level)}]
    }
  }
  set tree_fanout [expr {max($tree_fanout, $fanout)}]
}
set tree_buffers 0
set tree_sinks 0
set tree_depth 0
set tree_fanout 0
scan_enable_tree [[$block findBTerm scan_en] getNet] 0

set file [open $report a]
puts $file "hold cells $hold_cells"
puts $file "scan_en tree: $tree_buffers buffers and inverters, $tree_sinks sinks, $tree_depth levels, largest fanout $tree_fanout"
close $file
puts "cts: $hold_cells cells added by hold repair"
source flow/utilization.tcl

write_db $::env(LAYOUT_DIR)/cts.odb
write_def $::env(LAYOUT_DIR)/cts.def
