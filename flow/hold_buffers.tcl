# Hold buffers of one stage's database, by the pin that they drive and by unit, and the clock
# arrivals at both ends of every scan hop, by the relation of the two flops' clock branches.
# HOLD_STAGE names the stage (cts reads estimated wires, final the final SPEF); the session
# loads the fast corner alone (VIEW_CORNER=fast), where hold binds.

set stage $::env(HOLD_STAGE)
set layout_dir $::env(LAYOUT_DIR)
set out [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$layout_dir/hold_buffers_$stage.txt"}]

source flow/corners.tcl
read_db $layout_dir/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/timing.tcl
if {$stage eq "final"} {
  read_spef $layout_dir/final.spef
} elseif {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  error "hold_buffers: no parasitics for stage $stage"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Unit of a cell, from its hierarchical name
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern unit} {
    {^g_lane\[[0-9]+\]\.u_ctx\.} "context buffer"
    {^g_lane\[[0-9]+\]\.u_push\.} "push and output buffer"
    {^g_lane\[[0-9]+\]\.u_in\.} "lane input register"
    {^g_lane\[[0-9]+\]\.u_req\.} "request port"
    {^g_lane\[[0-9]+\]\.} "lane, other"
    {^g_bank\[[0-9]+\]\.} "bank"
    {^u_xbar_ret\.} "return crossbar"
    {^u_xbar_req\.} "request crossbar"
    {^u_regs\.} "core registers"
    {^u_apb\.} "APB"
    {^scan_lockup_} "lockup latch"
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> top]} {
    return $top
  }
  return "top level"
}

# Clock branch of a clock pin: the chain of gates (and the clock mux) above it, root first
proc gates_above {net} {
  global gates_of_net
  if {[info exists gates_of_net($net)]} {
    return $gates_of_net($net)
  }
  set chain {}
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set chain [gates_above [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set chain [concat [gates_above [[$inst findITerm CLK] getNet]] [list [string map {\\ {}} [$inst getName]]]]
    } else {
      set chain [list "mux [$inst getName]"]
    }
  }
  set gates_of_net($net) $chain
  return $chain
}
proc lane_of {gate} {
  if {[regexp {^g_lane\[([0-9]+)\]} $gate -> lane]} {
    return $lane
  }
  return ""
}
proc kind_of {gate} {
  foreach {pattern kind} {
    {u_ctx\.g_slot\[[0-9]+\]\.u_[a-z]+_gate} slot
    {u_push\.u_merge_gate} merge
    {^g_lane\[[0-9]+\]\.u_gate} lane
    {^g_bank} bank
    {^mux} apb
  } {
    if {[regexp $pattern $gate]} {
      return $kind
    }
  }
  return other
}

# Relation of two flops' clock branches
proc relation {from to} {
  if {$from eq $to} {
    return "same branch"
  }
  set a [expr {[llength $from] ? [lindex $from end] : "free"}]
  set b [expr {[llength $to] ? [lindex $to end] : "free"}]
  set ka [expr {$a eq "free" ? "free" : [kind_of $a]}]
  set kb [expr {$b eq "free" ? "free" : [kind_of $b]}]
  if {"apb" in [list $ka $kb]} {
    return "APB and core"
  }
  if {$ka eq "free" || $kb eq "free"} {
    set other [expr {$ka eq "free" ? $kb : $ka}]
    return "free clock and $other gate"
  }
  set la [lane_of $a]
  set lb [lane_of $b]
  if {$la ne "" && $lb ne "" && $la eq $lb} {
    if {$ka eq "slot" && $kb eq "slot"} {
      return "sibling slot gates"
    }
    return "slot, merge and lane gates of one lane"
  }
  if {$la ne "" && $lb ne ""} {
    return "two lanes"
  }
  if {($la ne "") != ($lb ne "")} {
    return "lane and bank"
  }
  return "two banks"
}

proc late {pin_name} {
  set pin [get_pins $pin_name]
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "hold_buffers: no clock arrival at $pin_name"
  }
  return $value
}

# Hold buffers by the pin that their chain ends on
set by_class [dict create]
set by_unit [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  # Follow the buffer's output through further buffers to the pins that read it
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set reader [$iterm getInst]
      if {[is_buffer $reader]} {
        lappend nets [[$reader findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
  }
  set classes {}
  set units {}
  foreach sink $sinks {
    if {$sink eq "port"} {
      lappend classes "output port"
      lappend units "top level"
      continue
    }
    set reader [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[[$reader getMaster] isBlock]} {
      lappend classes "SRAM input"
    } elseif {$pin eq "SI"} {
      lappend classes "scan input"
    } elseif {[string match DLL* [[$reader getMaster] getName]]} {
      lappend classes "lockup latch input"
    } elseif {$pin in {D} && [string match SDFH* [[$reader getMaster] getName]]} {
      lappend classes "data input"
    } elseif {$pin eq "SE"} {
      lappend classes "scan enable"
    } elseif {[string match ICG* [[$reader getMaster] getName]]} {
      lappend classes "clock gate enable"
    } else {
      lappend classes "logic input"
    }
    lappend units [unit_of [$reader getName]]
  }
  set classes [lsort -unique $classes]
  set units [lsort -unique $units]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "several kinds"}]
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several units"}]
  dict incr by_class $class
  dict incr by_unit "$class|$unit"
}

# Scan hops: every flop's scan input, traced back to the flop or latch that drives it
set hops [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set source ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set source port
      break
    }
    set up [$driver getInst]
    if {[is_buffer $up] || [string match INV* [[$up getMaster] getName]]} {
      incr buffers [is_hold $up]
      set net [[$up findITerm A] getNet]
      continue
    }
    set source $up
    break
  }
  if {$source eq "port"} {
    set rel "scan_in port"
    set skew 0.0
  } elseif {[$source findITerm CLK] eq "NULL"} {
    set rel "from a logic cell"
    set skew 0.0
    puts "hold_buffers: the scan input of [$inst getName] comes from [$source getName] ([[$source getMaster] getName])"
  } else {
    set from [gates_above [[$source findITerm CLK] getNet]]
    set to [gates_above [[$inst findITerm CLK] getNet]]
    set rel [relation $from $to]
    if {[string match DLL* [[$source getMaster] getName]]} {
      set rel "from a lockup latch"
    }
    set skew [expr {[late "[$inst getName]/CLK"] - [late "[$source getName]/CLK"]}]
  }
  set key "$rel|[expr {$buffers > 0}]"
  dict lappend hops $key [list $skew $buffers [unit_of [$inst getName]]]
}

set file [open $out w]
puts $file "Hold buffers of the $stage database at FF: $total"
puts $file ""
puts $file [format "%-22s %7s" "pin driven" buffers]
foreach class [lsort [dict keys $by_class]] {
  puts $file [format "%-22s %7d" $class [dict get $by_class $class]]
}
puts $file ""
puts $file [format "%-22s %-26s %7s" "pin driven" unit buffers]
foreach key [lsort [dict keys $by_unit]] {
  lassign [split $key |] class unit
  puts $file [format "%-22s %-26s %7d" $class $unit [dict get $by_unit $key]]
}
puts $file ""
puts $file "Scan hops of $flops flops: clock arrival at the capturing flop less that at the launching one"
puts $file "(late arrivals at FF, ps), by relation of their clock branches, with and without hold buffers"
puts $file [format "%-40s %6s %6s %8s %7s %7s %7s %7s" relation buffered hops buffers "mean" "p10" "p90" "max"]
set relations [lsort -unique [lmap key [dict keys $hops] {lindex [split $key |] 0}]]
foreach rel $relations {
  foreach buffered {1 0} {
    set key "$rel|$buffered"
    if {![dict exists $hops $key]} {
      continue
    }
    set list [dict get $hops $key]
    set skews [lsort -real [lmap hop $list {lindex $hop 0}]]
    set count [llength $skews]
    set sum 0.0
    set buffers 0
    foreach hop $list {
      set sum [expr {$sum + [lindex $hop 0]}]
      incr buffers [lindex $hop 1]
    }
    puts $file [format "%-40s %6s %6d %8d %+7.1f %+7.1f %+7.1f %+7.1f" $rel [lindex {no yes} $buffered] $count $buffers \
      [expr {$sum / $count}] [lindex $skews [expr {$count / 10}]] [lindex $skews [expr {($count * 9) / 10}]] [lindex $skews end]]
  }
}
puts $file ""
puts $file "Buffered scan hops by unit of the capturing flop"
set hop_units [dict create]
dict for {key list} $hops {
  lassign [split $key |] rel buffered
  foreach hop $list {
    dict incr hop_units "[lindex $hop 2]|$buffered|hops"
    dict incr hop_units "[lindex $hop 2]|$buffered|buffers" [lindex $hop 1]
  }
}
puts $file [format "%-26s %8s %8s %8s" unit hops buffered buffers]
foreach unit [lsort -unique [lmap key [dict keys $hop_units] {lindex [split $key |] 0}]] {
  set with [expr {[dict exists $hop_units "$unit|1|hops"] ? [dict get $hop_units "$unit|1|hops"] : 0}]
  set without [expr {[dict exists $hop_units "$unit|0|hops"] ? [dict get $hop_units "$unit|0|hops"] : 0}]
  set buffers [expr {[dict exists $hop_units "$unit|1|buffers"] ? [dict get $hop_units "$unit|1|buffers"] : 0}]
  puts $file [format "%-26s %8d %8d %8d" $unit [expr {$with + $without}] $with $buffers]
}
close $file
puts [exec cat $out]
