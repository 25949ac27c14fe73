# ECO 1 on a copy of the release 1.2 final database: reserved labels and ID version 2
#
# The change is combinational and cuts in where the RTL patch does: the binding and adjacency
# allocations of each lane, the second entry's invalid term of each lane, and bits 8 and 9 of the
# APB read data. Every hook is found from the registers, whose names the layout keeps. New cells
# go into free sites next to their logic, no start cell moves, and only the nets that the edit
# touches are routed again.

set start $::env(ECO1_START)
set start_dir [file dirname $start]
set eco_dir $::env(ECO1_LAYOUT_DIR)
file mkdir $eco_dir

source flow/corners.tcl
read_db $start
set ::clock_tree_built 1
source flow/timing.tcl
source flow/eco_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set report $eco_dir/eco1_report.txt
set file [open $report w]
close $file
proc note {text} {
  puts "eco1: $text"
  set file [open $::report a]
  puts $file $text
  close $file
}

# Timing of the start, on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
note [format "start: %s, setup %.1f ps at SS, hold %.1f ps, func mode" $start $before_setup $before_hold]

# Hook queries
# Registers by their RTL name, without the escapes of the database and the cell suffix of synthesis
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name "" name
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# The logic net behind a register's D input, through any repair and hold buffers
proc data_root {inst} {
  set net [pin_net $inst D]
  while {1} {
    set source [driver $net]
    set master [[$source getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
}

# The net that every slot register of a field takes, which must be one for all eight slots
proc slot_root {lane field} {
  set roots {}
  for {set slot 0} {$slot < 8} {incr slot} {
    dict set roots [data_root [register "g_lane\[$lane\].u_ctx.$field\[$slot\]"]] 1
  }
  if {[dict size $roots] != 1} {
    error "lane $lane: the $field registers take [dict size $roots] different logic nets"
  }
  return [lindex [dict keys $roots] 0]
}

# The complement of a register bit, from its QN output (registers store the true value)
proc inverted {name} {
  return [pin_net [register $name] QN]
}
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Edits
# Each new cell gets its inputs and a new output net. Loads are moved from an old net to a new one
# by reconnecting their pins.
set new_cells {}
set touched_nets {}
proc touch {net} {
  dict set ::touched_nets $net 1
}
proc add_cell {name master inputs} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master eco1_$name]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block eco1_${name}_y]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  touch $output
  lappend ::new_cells $inst
  return $output
}
proc move_loads {old new {keep {}}} {
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $new
  }
  foreach bterm [$old getBTerms] {
    error "net [$old getName] drives a port, which an allocation net never does"
  }
  touch $old
  touch $new
}

# AND of sixteen register complements: high when all sixteen bits are 0
proc all_clear {prefix register first} {
  set groups {}
  for {set group 0} {$group < 4} {incr group} {
    set inputs {}
    foreach pin {A B C D} index [list 0 1 2 3] {
      set bit [expr {$first + 4 * $group + $index}]
      lappend inputs $pin [inverted "$register\[$bit\]"]
    }
    lappend groups [add_cell ${prefix}_$group AND4x1_ASAP7_75t_R $inputs]
  }
  return [add_cell $prefix AND4x1_ASAP7_75t_R [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]]
}

global_route -start_incremental

# Lanes
# The active label is in_desc[31:12] of the input register, and labels 0 to 15 have bits 19 to 4
# clear. Both allocations are gated; the range hits and the index select stay as they are.
# The second entry's binding label is lret_word[119:100] of the return register, and its
# continue bit is lret_word[86]. Its invalid term takes a reserved binding label on a continuing
# entry.
set hooks {}
for {set lane 0} {$lane < 4} {incr lane} {
  set binding [slot_root $lane slot_binding]
  set adjacency [slot_root $lane slot_adjacency]
  set second_bad [slot_root $lane slot_b_bad]
  if {$binding eq $adjacency} {
    error "lane $lane: binding and adjacency share one net"
  }

  set reserved [all_clear lane${lane}_reserved "g_lane\[$lane\].u_in.in_desc" 16]
  set unreserved [add_cell lane${lane}_unreserved INVx1_ASAP7_75t_R [list A $reserved]]
  set binding_new [add_cell lane${lane}_binding AND2x2_ASAP7_75t_R [list A $binding B $unreserved]]
  set adjacency_new [add_cell lane${lane}_adjacency AND2x2_ASAP7_75t_R [list A $adjacency B $unreserved]]
  move_loads $binding $binding_new [list [$block findInst eco1_lane${lane}_binding]]
  move_loads $adjacency $adjacency_new [list [$block findInst eco1_lane${lane}_adjacency]]

  set bind_reserved [all_clear lane${lane}_bind_reserved "g_lane\[$lane\].u_req.lret_word" 104]
  set continues [add_cell lane${lane}_continues INVx1_ASAP7_75t_R [list A [inverted "g_lane\[$lane\].u_req.lret_word\[86\]"]]]
  set second_bad_new [add_cell lane${lane}_second_bad AO21x1_ASAP7_75t_R \
    [list A1 $bind_reserved A2 $continues B $second_bad]]
  move_loads $second_bad $second_bad_new [list [$block findInst eco1_lane${lane}_second_bad]]

  lappend hooks [list $lane [$binding getName] [$adjacency getName] [$second_bad getName]]
}

# ID read
# The read of ID at address 0 answers a pending read that owns no handshake. Its bit 8 is now
# clear and bit 9 set; every other read keeps bits 8 and 9 as they were. The old bit 8 carries
# the port reset, so the new bit 9 takes it from there.
set data8 [pin_net [register "u_apb.apb_prdata\[8\]"] D]
set data9 [pin_net [register "u_apb.apb_prdata\[9\]"] D]
set address_high {}
foreach group {0 1 2} {
  set inputs {}
  foreach pin {A B C D} index {0 1 2 3} {
    lappend inputs $pin [port_net "apb_paddr\[[expr {4 * $group + $index}]\]"]
  }
  lappend address_high [add_cell id_address_$group OR4x1_ASAP7_75t_R $inputs]
}
set id_select [add_cell id_select NOR3x1_ASAP7_75t_R [list A [lindex $address_high 0] B [lindex $address_high 1] C [lindex $address_high 2]]]
set enable_low [add_cell id_enable_low INVx1_ASAP7_75t_R [list A [port_net apb_penable]]]
set waiting [add_cell id_setup_or_wait OR2x2_ASAP7_75t_R [list A $enable_low B [inverted u_apb.ready]]]
set no_handshake [add_cell id_no_handshake XNOR2x1_ASAP7_75t_R [list A [inverted "u_apb.hs_state\[0\]"] B [inverted "u_apb.hs_state\[1\]"]]]
set reading [add_cell id_reading INVx1_ASAP7_75t_R [list A [port_net apb_pwrite]]]
set id_selected [add_cell id_selected AND2x2_ASAP7_75t_R [list A $id_select B [port_net apb_psel]]]
set id_read [add_cell id_read AND4x1_ASAP7_75t_R [list A $id_selected B $waiting C $no_handshake D $reading]]
set id_read_low [add_cell id_read_low INVx1_ASAP7_75t_R [list A $id_read]]
set data8_new [add_cell id_bit8 AND2x2_ASAP7_75t_R [list A $data8 B $id_read_low]]
set data9_new [add_cell id_bit9 AO21x1_ASAP7_75t_R [list A1 $data8 A2 $id_read B $data9]]
[[register "u_apb.apb_prdata\[8\]"] findITerm D] disconnect
[[register "u_apb.apb_prdata\[8\]"] findITerm D] connect $data8_new
[[register "u_apb.apb_prdata\[9\]"] findITerm D] disconnect
[[register "u_apb.apb_prdata\[9\]"] findITerm D] connect $data9_new
touch $data8
touch $data9
lappend hooks [list apb [$data8 getName] [$data9 getName]]
note "hooks: [join $hooks {; }]"

# Placement in free sites
# The fillers of each row form runs of free sites. Each new cell takes the run nearest to the
# pins it connects, in the order the cells were made, so that a cell sees where its inputs went.
# Only the fillers under a new cell are removed; the sites left over are filled again at the end.
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [list [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}
set removed_fillers 0

proc target_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] connects to nothing placed"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_new {inst} {
  lassign [target_of $inst] tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  set order [lsort -integer -index 0 [lmap y [dict keys $::fillers] {list [expr {abs($y - $ty)}] $y}]]
  foreach pair $order {
    lassign $pair dy y
    if {$best ne "" && $dy >= $best_cost} {
      break
    }
    set list [dict get $::fillers $y]
    lassign [dict get $::rows $y] orient row_x site
    # runs of abutting fillers
    set run_start {}
    set run_end {}
    foreach entry [concat $list [list {-1 -1 {}}]] {
      lassign $entry x0 x1
      if {$run_start ne "" && $x0 == $run_end} {
        set run_end $x1
        continue
      }
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        set x [expr {min(max($tx - $width / 2, $run_start), $run_end - $width)}]
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        if {$x < $run_start} {
          incr x $site
        }
        if {$x + $width <= $run_end} {
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if {$best eq ""} {
    error "no free run of [$inst getName]'s width in any row"
  }
  lassign $best x y orient

  # fillers under the cell
  set kept {}
  foreach entry [dict get $::fillers $y] {
    lassign $entry x0 x1 filler
    if {$x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy $filler
      incr ::removed_fillers
    } else {
      lappend kept $entry
    }
  }
  dict set ::fillers $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y [expr {$best_cost / double($::dbu)}]]
}

set placed {}
foreach inst $new_cells {
  dict set placed $inst [place_new $inst]
}
global_connect
check_placement
note [format "placement: %d cells in free sites, %d fillers removed under them, farthest %.1f um from its pins' centre" \
  [llength $new_cells] $removed_fillers [tcl::mathfunc::max {*}[lmap {inst where} $placed {lindex $where 2}]]]

# Routing of the touched nets alone
# Every other net keeps its wires and is held as a special net, which the router takes as fixed
# metal. A held net that the router's markers name, or that passes within a micron of one, is
# freed and routed again, in at most three more rounds.
set rerouted {}
foreach net [dict keys $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
global_route -end_incremental

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net setSpecial
    dict set held $net 1
  }
}
set drc_report $eco_dir/route_drc.rpt
set reach [expr {round(1.0 * $dbu)}]
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1 {*}$::tool_options(detailed_route)
  set named [lmap net [eco_marker_nets $drc_report] {expr {[dict exists $held $net] ? $net : [continue]}}]
  set freed [lsort -unique [concat $named [eco_held_near $held [eco_marker_boxes $drc_report] $reach]]]
  if {![llength $freed] || $round > 3} {
    break
  }
  foreach net $freed {
    $net clearSpecial
    odb::dbWire_destroy [$net getWire]
    dict unset held $net
    lappend rerouted $net
  }
  note "route round $round: markers on [llength $named] held nets, [expr {[llength $freed] - [llength $named]}] more within a micron, all routed again"
}
foreach net [dict keys $held] {
  $net clearSpecial
}

# The sites left over beside the new cells
set fillers_before [llength [lmap inst [$block getInsts] {expr {[string match FILLER* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
set fillers_after [llength [lmap inst [$block getInsts] {expr {[string match FILLER* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
check_placement

set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set unrouted [llength [lmap net $rerouted {expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $net : [continue]}}]]
set connected [design_is_routed -verbose]
note [format "routing: %d nets routed again, %d router violations, %d left unrouted, design %s; %d fillers put back in the leftover sites" \
  [llength $rerouted] $violations $unrouted [expr {$connected ? "routed" : "not routed"}] [expr {$fillers_after - $fillers_before}]]

# Extraction drops the router's patches, so the database is written first.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
drt::check_drc -output_file $eco_dir/final_check.rpt
set file [open $eco_dir/final_check.rpt]
set fresh [regexp -all -line {^\s*violation type} [read $file]]
close $file

extract_parasitics -ext_model_file $rules
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}

# Timing of the added logic
# Setup at SS and hold at FF through each new cell's output, and the worst of the whole
set worst_setup {}
set worst_hold {}
set lines {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      lappend lines [format "  %-32s %-22s setup %7.1f  hold %7.1f" [$inst getName] [[$inst getMaster] getName] $setup $hold]
      if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
      }
      if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
    }
  }
}
set after_setup [sta::worst_slack -max]
set after_hold [sta::worst_slack -min]
note [format "timing (func, extracted): setup %.1f ps at SS (start %.1f), hold %.1f ps (start %.1f); through the new cells setup %.1f, hold %.1f" \
  $after_setup $before_setup $after_hold $before_hold $worst_setup $worst_hold]
note "new cells, worst slack through each output (ps):"
note [join $lines \n]

# Cells added by type
set types {}
foreach inst $new_cells {
  dict incr types [[$inst getMaster] getName]
}
note "cells added by type: [join [lmap {type count} $types {format "%s %d" $type $count}] {, }]"
note "router violations in a fresh check of the written layout: $fresh"

if {$violations || $fresh || !$connected || $unrouted} {
  error "the ECO route left $violations router violations ($fresh in a fresh check), $unrouted unrouted nets"
}
