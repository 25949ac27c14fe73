# Scan chains stitched by location after global placement

read_db $::env(LAYOUT_DIR)/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chains 48
set tie_net [$block findNet scan_si_tie]
$tie_net setDoNotTouch 0

# Driver of a net: an instance pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# A flop's clock domain follows its clock back through clock gates and buffers. The core
# clock comes straight from the clk port; the APB clock comes from the clock mux.
proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  if {[$driver getTypeName] eq "dbBTerm"} {
    set domain [expr {[$driver getName] eq "clk" ? "core" : "apb"}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set domain [clock_domain [[$inst findITerm A] getNet]]
    } else {
      set domain apb
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# Flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  dict set domain_of $inst $domain
  lappend flops [list $inst $x $y]
}

# A synchronizer's first stage takes its data from an asynchronous input (the two resets) or
# from a flop of the other domain, through buffers at most. No chain may end on one. The
# registers behind the clocked ports are no synchronizers, and since the chains run by clock
# branch, a whole part of a chain can consist of lane input registers.
proc first_stage {flop} {
  global domain_of
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [expr {[$driver getName] in {rst_n presetn}}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[dict get $domain_of $inst] ne [dict get $domain_of $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# A part of a chain must not end on a first stage: what follows the end is a lockup latch or
# scan_out, and a first stage may feed one flip-flop of its own clock and nothing else. The
# nearest earlier flop that is no first stage moves to the end.
proc settle_end {part} {
  set last [expr {[llength $part] - 1}]
  if {$last < 0 || ![first_stage [lindex $part $last]]} {
    return [list $part 0]
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $part $index]]} {
      set kept [lindex $part $index]
      set part [lreplace $part $index $index]
      lappend part $kept
      return [list $part 1]
    }
  }
  error "a chain part of [llength $part] flops holds only first stages"
}

# Clock branch of a flop: the clock gate that drives its clock pin, or the free clock
proc branch_of {inst} {
  global branch_of_flop
  if {![info exists branch_of_flop($inst)]} {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    set branch_of_flop($inst) [expr {[$driver getTypeName] eq "dbBTerm" ? "free" : [[$driver getInst] getName]}]
  }
  return $branch_of_flop($inst)
}

# Chains by clock branch
# Two flops behind different clock gates share their clock only down to the split above the
# gates, so a scan hop between them carries the derates of both gated trees with no logic to
# cover them, and most such hops took a hold buffer. The flops of each branch are therefore
# visited together, column by column over the branch's own area, and the branches follow
# each other from north to south, each tour starting at the end nearer the last one. The walk
# is cut into 48 balanced chains, which take the scan pins west to east in order of where they
# start and end. The APB flops of a chain sit between the two halves of its core flops, with a
# lockup latch each way. No chain starts on an APB flop, because in shift the APB tree runs
# about 45 ps behind the core registers that the scan_in budgets count from, and the port path
# has no logic to cover that. None ends on one either, since its scan_out would then cross from
# the APB clock to the core clock's budget in func.

# Tour of one branch
# A branch of the context buffer spans its lane's band, which is far wider than tall, so its tour
# runs in columns: it then crosses the band's horizontal tracks once, where rows would cross them
# once for each row. Columns of this width make the tour shortest for flops spread evenly.
proc serpentine {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $left, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set column_width [expr {max(sqrt(3.0 * $width * $height / [llength $entries]), 270.0)}]
  set keyed {}
  foreach entry $entries {
    set column [expr {int(([lindex $entry 1] - $left) / $column_width)}]
    set y [lindex $entry 2]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

set members [dict create]
foreach entry $flops {
  dict lappend members [branch_of [lindex $entry 0]] $entry
}
set tours {}
dict for {branch entries} $members {
  set centre_y 0.0
  foreach entry $entries {
    set centre_y [expr {$centre_y + [lindex $entry 2]}]
  }
  lappend tours [list $branch [expr {$centre_y / [llength $entries]}] [serpentine $entries]]
}
set walk {}
foreach tour [lsort -real -decreasing -index 1 [lsort -index 0 $tours]] {
  set entries [lindex $tour 2]
  if {[llength $walk] && [distance [lindex $walk end] [lindex $entries end]] < [distance [lindex $walk end] [lindex $entries 0]]} {
    set entries [lreverse $entries]
  }
  lappend walk {*}$entries
}

set total [llength $walk]
set shortest [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set start 0
set pieces {}
for {set piece 0} {$piece < $chains} {incr piece} {
  set length [expr {$shortest + ($piece < $longer ? 1 : 0)}]
  set entries [lrange $walk $start [expr {$start + $length - 1}]]
  incr start $length
  set anchor [expr {([lindex $entries 0 1] + [lindex $entries end 1]) / 2}]
  lappend pieces [list $anchor $entries]
}
set chain 0
foreach piece [lsort -integer -index 0 $pieces] {
  set apb_parts($chain) {}
  set core_parts($chain) {}
  foreach entry [lindex $piece 1] {
    set inst [lindex $entry 0]
    if {[dict get $domain_of $inst] eq "apb"} {
      lappend apb_parts($chain) $inst
    } else {
      lappend core_parts($chain) $inst
    }
  }
  incr chain
}
set lockups 0
set moved_ends 0
set crossings 0
set hop_length 0
set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $report "chain flops lockups first last"

# An APB part of first stages alone has no flop to end on. Its flops go to the start of the
# nearest chain whose APB part has another flop, and as many core flops come back from the
# start of that chain's core part, so every chain keeps its length.
proc has_other_flop {part} {
  foreach flop $part {
    if {![first_stage $flop]} {
      return 1
    }
  }
  return 0
}
set exchanged 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set part $apb_parts($chain)
  if {[llength $part] == 0 || [has_other_flop $part]} {
    continue
  }
  set host -1
  for {set distance 1} {$distance < $chains && $host < 0} {incr distance} {
    foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
      if {$other >= 0 && $other < $chains && [has_other_flop $apb_parts($other)] &&
          [llength $core_parts($other)] >= [llength $part]} {
        set host $other
        break
      }
    }
  }
  if {$host < 0} {
    error "no chain can take the APB first stages of chain $chain"
  }
  set count [llength $part]
  set apb_parts($host) [concat $part $apb_parts($host)]
  set apb_parts($chain) {}
  set core_parts($chain) [concat [lrange $core_parts($host) 0 [expr {$count - 1}]] $core_parts($chain)]
  set core_parts($host) [lrange $core_parts($host) $count end]
  incr exchanged $count
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set apb_part $apb_parts($chain)
  set core_part $core_parts($chain)
  set length [expr {[llength $apb_part] + [llength $core_part]}]

  # Move a first stage off the end of each part, where a lockup latch or scan_out follows.
  set half [expr {[llength $apb_part] ? [llength $core_part] / 2 : [llength $core_part]}]
  if {$half == 0} {
    error "chain $chain has too few core flops to hold its APB flops between them"
  }
  set order {}
  foreach part [list [lrange $core_part 0 [expr {$half - 1}]] $apb_part [lrange $core_part $half end]] {
    lassign [settle_end $part] part moved
    incr moved_ends $moved
    lappend order {*}$part
  }

  # Stitch from scan_in to scan_out, with a lockup latch on the launching clock where the
  # domain changes.
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  set chain_lockups 0
  foreach flop $order {
    if {$previous ne "NULL"} {
      incr crossings [expr {[branch_of $previous] ne [branch_of $flop]}]
      set from [$previous getBBox]
      set to [$flop getBBox]
      incr hop_length [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
    }
    if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      set name "scan_lockup_$chain\_$chain_lockups"
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] $name]
      set from_box [$previous getBBox]
      set to_box [$flop getBBox]
      $latch setLocation [expr {([$from_box xMin] + [$to_box xMin]) / 2}] \
        [expr {([$from_box yMin] + [$to_box yMin]) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "$name\_q"]
      [$latch findITerm Q] connect $source
      incr chain_lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $source
    }
    set previous $flop
  }

  # The last flop drives scan_out in place of the tie cell of synthesis.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $port disconnect
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  $port connect $source

  incr lockups $chain_lockups
  puts $report [format "%d %d %d %s %s" $chain $length $chain_lockups \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# The SI tie of the swap is no longer read.
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_si_tie still has readers"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net

global_connect
puts [format "scan_stitch: %d flops in %d chains of %d to %d, %d lockup latches, %d part ends moved off a first stage, %d first stages exchanged between chains" \
  $total $chains $shortest [expr {$shortest + ($longer > 0)}] $lockups $moved_ends $exchanged]
puts [format "scan_stitch: %d hops between clock branches, %.0f um from flop to flop" $crossings \
  [expr {double($hop_length) / [$block getDbUnitsPerMicron]}]]

write_db $::env(LAYOUT_DIR)/scan_stitch.odb
write_def $::env(LAYOUT_DIR)/scan_stitch.def
