# ECO 2 on a copy of the 1.6 GHz final database, in metal only on its spare cells
#
# Every cell of the start keeps its master and place. The patch takes spare cells, moves their
# inputs from the tie nets to logic nets, and cuts and joins the nets it changes; only those nets
# and the tie nets of the groups it uses are routed again, with every other net held as it was.
# Clock nets are never freed. ECO2_PLAN=1 stops after the edits and the timing of the patch on
# 22 um wires, before any routing, and writes nothing but the report.

set start $::env(ECO2_START)
set start_dir [file dirname $start]
set eco_dir $::env(ECO2_LAYOUT_DIR)
set plan_only [expr {[info exists ::env(ECO2_PLAN)] && $::env(ECO2_PLAN)}]
file mkdir $eco_dir

source flow/corners.tcl
read_db $start
set ::clock_tree_built 1
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set report $eco_dir/[expr {$plan_only ? "eco2_plan.txt" : "eco2_report.txt"}]
set file [open $report w]
close $file
proc note {text} {
  puts "eco2: $text"
  set file [open $::report a]
  puts $file $text
  close $file
}

# Start timing, on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
note [format "start: %s, setup %.1f ps at SS, hold %.1f ps at FF, func mode" $start $before_setup $before_hold]

# Registers by their RTL name, without the escapes of the database and the suffix of synthesis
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
proc data_root {inst} {
  set net [pin_net $inst D]
  while {1} {
    set source [driver $net]
    if {![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
}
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
# Registers store the true value and give its complement on QN.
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
# Every input port drives one buffer or inverter, so a port is taken behind it.
proc port_input {name} {
  set loads [lmap iterm [[port_net $name] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "port $name drives [llength $loads] cell pins, not one buffer"
  }
  set cell [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|INV)} [[$cell getMaster] getName] -> kind]} {
    error "port $name drives [[$cell getMaster] getName], not a buffer or inverter"
  }
  return [list [pin_net $cell Y] [expr {$kind eq "BUF"}]]
}

# Logic values on random patterns
# Synthesis shares the allocation terms in ways of its own, so the nets to cut are found by value:
# every net of a lane's logic is evaluated on 256 random patterns with each cell's Liberty
# function, and a net equal to an allocation, their OR or new_valid, or a complement, is a cut
# point. Equivalence with the reference proves the result.
set patterns 256
set mask [expr {(1 << $patterns) - 1}]
expr srand(20261226)
set functions {}
set values {}
set leaves {}
set forced {}
proc random_value {} {
  set value 0
  for {set word 0} {$word < $::patterns / 16} {incr word} {
    set value [expr {($value << 16) | int(rand() * 65536)}]
  }
  return $value
}
proc function_of {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set text [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {[dict get $inputs \1]} text
    dict set ::functions $key [string map {! ~ * & + | ^ ^} $text]
  }
  return [dict get $::functions $key]
}
proc value {net} {
  if {[dict exists $::forced $net]} {
    return [dict get $::forced $net]
  }
  if {[dict exists $::values $net]} {
    return [dict get $::values $net]
  }
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    set text [function_of [$master getName] [[$iterm getMTerm] getName]]
    if {$text eq ""} {
      break
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        dict set inputs [[$input getMTerm] getName] [value [$input getNet]]
      }
    }
    set result [expr {$text eq "1" ? $::mask : [expr "($text) & \$::mask"]}]
  }
  if {$result eq ""} {
    if {![dict exists $::leaves $net]} {
      dict set ::leaves $net [random_value]
    }
    set result [dict get $::leaves $net]
  }
  dict set ::values $net $result
  return $result
}
proc fan_in {registers} {
  set nets {}
  set stack [lmap inst $registers {pin_net $inst D}]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend stack [$input getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}
set depths {}
proc depth_of {net} {
  if {[dict exists $::depths $net]} {
    return [dict get $::depths $net]
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set depth [expr {max($depth, [depth_of [$input getNet]] + 1)}]
        }
      }
    }
  }
  dict set ::depths $net $depth
  return $depth
}
proc lane_registers {lane} {
  set found {}
  dict for {name inst} $::registers {
    if {[regexp "^g_lane\\\[$lane\\\]\\.(u_ctx|u_req|u_push)\\." $name] && [$inst findITerm D] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# The router follows the edits from here. The patch is routed on M1 to M6: the nets it joins
# had wire up to M6, which goes with them, so those masks change anyway, while V6 and M7 stay.
# A haul of 180 um on M2 to M4 took 190 ps in the second routed run.
set_routing_layers -signal M2-M6 -clock M4-M7
global_route -start_incremental

# Spare cells
# Free spares by master, each with its place; a gate of the patch takes the free spare of its
# kind nearest to the pins it joins. The tie nets and the spares are dont_touch, which the
# database also applies to connections, so that flag is lifted while a spare is rewired.
set kinds {
  INV INVx2_ASAP7_75t_SL NAND2 NAND2x1_ASAP7_75t_SL NOR2 NOR2x1_ASAP7_75t_SL AND2 AND2x2_ASAP7_75t_SL
  OR2 OR2x2_ASAP7_75t_SL XOR2 XOR2x1_ASAP7_75t_SL AOI22 AOI22x1_ASAP7_75t_SL OAI21 OAI21x1_ASAP7_75t_SL
  BUF BUFx4f_ASAP7_75t_SL
}
set free_spares {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_count
  set box [$inst getBBox]
  dict lappend free_spares [[$inst getMaster] getName] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {!$spare_count} {
  error "the start database holds no spare cells"
}
note "spares in the start: $spare_count"

set used {}
set touched {}
set touched_groups {}
set gate_index 0
proc touch {net} {
  dict set ::touched $net 1
}
proc centre_of {nets anchors} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  foreach inst $anchors {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "a gate of the patch has nothing placed to go near"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
proc take_spare {kind x y} {
  set master [dict get $::kinds $kind]
  set best -1
  set best_distance {}
  set index 0
  foreach entry [dict get $::free_spares $master] {
    lassign $entry inst sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no free spare $master is left"
  }
  set inst [lindex [dict get $::free_spares $master] $best 0]
  dict set ::free_spares $master [lreplace [dict get $::free_spares $master] $best $best]
  return $inst
}
# add_gate NAME KIND {PIN NET ...} ?ANCHORS? ?ANCHORS_ONLY?: the spare nearest to the drivers of
# its inputs and the anchor cells (or to the anchors alone, or to a point {x y}) moves its inputs
# from its tie net to the nets given, and its output drives a new net, which is returned. Inputs
# not given stay on the tie.
proc add_gate {name kind inputs {anchors {}} {anchors_only 0}} {
  set nets [lmap {pin net} $inputs {set net}]
  if {[llength $anchors] == 2 && [string is integer -strict [lindex $anchors 0]]} {
    lassign $anchors x y
  } else {
    lassign [centre_of [expr {$anchors_only ? {} : $nets}] $anchors] x y
  }
  set inst [take_spare $kind $x $y]
  regexp {^(spare_[^_]+)_} [$inst getName] -> group
  dict set ::touched_groups $group 1
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      touch $tie
    }
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] pin [[$iterm getMTerm] getName] is left without a net"
    }
  }
  set output [odb::dbNet_create $::block eco2_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch 1
  touch $output
  set box [$inst getBBox]
  dict set ::used $inst [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $nets]
  return $output
}
proc move_loads {old new {keep {}}} {
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $keep || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    $iterm disconnect
    $iterm connect $new
  }
  if {[llength [$old getBTerms]]} {
    error "net [$old getName] drives a port, which a cut net never does"
  }
  touch $old
  touch $new
}

# Places of drivers, in database units
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register bit is taken where it arrives best for the patch: at its own output or behind any
# of the buffers and inverters that it drives, whichever gives the earliest arrival plus 0.4 ps
# for each um to the place where the patch needs it. A bit placed far from its logic often has
# a buffered copy near it already.
proc tap {net sense target} {
  set best {}
  set best_score {}
  set queue [list [list $net $sense]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] candidate candidate_sense
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $candidate]} {
      continue
    }
    dict set seen $candidate 1
    set source [driver $candidate]
    set arrival [get_property [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]] arrival_max]
    set score [expr {$arrival + 0.4 * [distance [driver_point $candidate] $target] / double($::dbu)}]
    if {$best eq "" || $score < $best_score} {
      set best [list $candidate $candidate_sense]
      set best_score $score
    }
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName] -> kind]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$candidate_sense : $candidate_sense}]]
        }
      }
    }
  }
  return $best
}

# Nearest pairs first, so that a gate joins inputs that lie close together
proc nearest_pairs {items} {
  set pairs {}
  while {[llength $items] > 1} {
    set best {}
    for {set i 0} {$i < [llength $items]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
        set d [distance [driver_point [lindex $items $i 0]] [driver_point [lindex $items $j 0]]]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $i $j]
        }
      }
    }
    lassign $best d i j
    lappend pairs [list [lindex $items $i] [lindex $items $j]]
    set items [lreplace [lreplace $items $j $j] $i $i]
  }
  return [list $pairs $items]
}

# Literals in groups whose drivers lie within reach of one another
proc clusters {literals reach} {
  set groups {}
  foreach literal $literals {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {[distance [driver_point [lindex $member 0]] [driver_point [lindex $literal 0]]] <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $literal]]]]
  }
  return $groups
}

# AND of literals, on NAND2, NOR2 and INV spares
# A literal is {net true}: true when the net carries the literal, false when it carries its
# complement. Nearby pairs of like sense join in a NAND2 (true inputs) or a NOR2 (complements),
# whose output is the AND in the other sense; an inverter mends a pair of mixed sense. Returns
# {net sense}. With anchors, every gate sits by them.
proc local_tree {name literals {anchors {}} {wanted {}}} {
  set level 0
  while {[llength $literals] > 1} {
    # The last gate gives the sense asked for: an AND2 or OR2 in place of a NAND2 or NOR2 costs
    # less than an inverter after it.
    if {[llength $literals] == 2 && $wanted ne "" && [lindex $literals 0 1] == [lindex $literals 1 1]} {
      set both [lindex $literals 0 1]
      set kind [expr {$both ? ($wanted ? "AND2" : "NAND2") : ($wanted ? "NOR2" : "OR2")}]
      set net [add_gate ${name}_l${level}_[incr ::gate_index] $kind [list A [lindex $literals 0 0] B [lindex $literals 1 0]] \
        $anchors [llength $anchors]]
      return [list $net $wanted]
    }
    set next {}
    set trues [lmap literal $literals {expr {[lindex $literal 1] ? $literal : [continue]}}]
    set falses [lmap literal $literals {expr {[lindex $literal 1] ? [continue] : $literal}}]
    if {[llength $trues] % 2 && [llength $falses] % 2} {
      set odd [lindex $trues end]
      set trues [lrange $trues 0 end-1]
      lappend falses [list [add_gate ${name}_l${level}_[incr ::gate_index] INV [list A [lindex $odd 0]] $anchors [llength $anchors]] 0]
    }
    foreach {kind group sense} [list NAND2 $trues 0 NOR2 $falses 1] {
      lassign [nearest_pairs $group] pairs left
      foreach pair $pairs {
        lassign $pair a b
        lappend next [list [add_gate ${name}_l${level}_[incr ::gate_index] $kind [list A [lindex $a 0] B [lindex $b 0]] \
          $anchors [llength $anchors]] $sense]
      }
      set next [concat $next $left]
    }
    set literals $next
    incr level
  }
  return [lindex $literals 0]
}

# The literals of each group of nearby drivers are joined where they lie, and the groups' results
# by the logic that the result feeds (the anchors). A result with more than 40 um to go there is
# driven by a strong buffer beside its source. The result is given in the sense asked for.
proc and_tree {name literals wanted {anchors {}}} {
  set reach [expr {40 * $::dbu}]
  if {![llength $anchors]} {
    lassign [local_tree $name $literals {} $wanted] net sense
  } else {
    set target [centre_of {} $anchors]
    set results {}
    set index 0
    foreach group [clusters $literals $reach] {
      lassign [local_tree ${name}_g$index $group] net sense
      set source [driver_point $net]
      if {[distance $source $target] > $reach} {
        set net [add_gate ${name}_haul$index BUF [list A $net]]
      }
      lappend results [list $net $sense]
      incr index
    }
    lassign [local_tree $name $results $anchors $wanted] net sense
  }
  if {$sense != $wanted} {
    set net [add_gate ${name}_sense INV [list A $net] $anchors [llength $anchors]]
  }
  return $net
}
proc ttl_live {prefix target} {
  set literals {}
  for {set bit 1} {$bit < 8} {incr bit} {
    lappend literals [tap [inverted "$prefix\[$bit\]"] 1 $target]
  }
  return $literals
}

# Start slacks at the pins the patch joins, before any edit
set start_slacks {}
proc start_slack {pin} {
  if {![dict exists $::start_slacks $pin]} {
    dict set ::start_slacks $pin [get_property [get_pins $pin] slack_max]
  }
  return [dict get $::start_slacks $pin]
}

# Classifier of each lane
# The active LSE's TTL is in_desc[7:0] of the input register; TTL 0 or 1 has bits 7 to 1 clear.
# The allocations, and every net that synthesis made equal to one of them, to their OR or to
# new_valid, are gated by it; the range hits and the index select stay as they are. Cut points
# are found first in every lane, before any gate is added.
set lane_cuts {}
set net_timing {}
for {set lane 0} {$lane < 4} {incr lane} {
  set values {}
  set depths {}
  set binding [slot_root $lane slot_binding]
  set adjacency [slot_root $lane slot_adjacency]
  set nets [fan_in [lane_registers $lane]]
  foreach net $nets {
    value $net
  }
  set in_valid [expr {~[value [inverted "g_lane\[$lane\].u_in.in_valid"]] & $mask}]
  set old_binding [value $binding]
  set old_adjacency [value $adjacency]
  set terms [list $old_binding $old_adjacency [expr {$old_binding | $old_adjacency}] [expr {$in_valid & ($old_binding | $old_adjacency)}]]
  foreach term $terms {
    set ones [llength [lsearch -all [split [format %llb $term] ""] 1]]
    if {$ones < $patterns / 32 || $ones > $patterns - $patterns / 32} {
      error "lane $lane: an allocation term is 1 in $ones of $patterns patterns, too few to tell nets apart"
    }
  }
  set cuts {}
  foreach net $nets {
    set source [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$source eq "" || [[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
      continue
    }
    set value [dict get $values $net]
    foreach term $terms {
      if {$value == $term} {
        lappend cuts [list [depth_of $net] $net $term 1]
        break
      } elseif {$value == (~$term & $mask)} {
        lappend cuts [list [depth_of $net] $net $term 0]
        break
      }
    }
  }
  foreach cut $cuts {
    set cell [[driver [lindex $cut 1]] getInst]
    foreach iterm [$cell getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        start_slack [$cell getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  dict set lane_cuts $lane $cuts
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut depth net term positive
    set pin [get_pins [[[driver $net] getInst] getName]/[[[driver $net] getMTerm] getName]]
    set arrival [get_property $pin arrival_max]
    set slack [get_property $pin slack_max]
    dict set net_timing $net [list $arrival $slack]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
    note [format "lane %d candidate %-40s depth %2d %s slack %7.1f arrival %7.1f loads %d" $lane [$net getName] $depth \
      [expr {$positive ? "true      " : "complement"}] $slack $arrival $loads]
  }
}

# Start slacks of the output buffer and ID pins that the patch joins, before any edit
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bit {0 2} {
    start_slack [[register "g_lane\[$lane\].u_push.merge_result\[$bit\]"] getName]/QN
  }
}
start_slack [[register "u_apb.apb_prdata\[8\]"] getName]/D

# Values of nets with the given cut points gated, the term on where HALF is 0, as forced values
proc gated_values {cuts live half} {
  set ::values {}
  set ::forced {}
  set olds {}
  foreach cut $cuts {
    dict set olds [lindex $cut 1] [value [lindex $cut 1]]
  }
  set ::values {}
  set ::forced [dict create $live $half]
  foreach cut $cuts {
    lassign $cut depth net term positive
    dict set ::forced $net [expr {$positive ? [dict get $olds $net] & $half : ([dict get $olds $net] | ~$half) & $::mask}]
  }
  return $::forced
}
# Nets at the ends of the logic that the given nets reach: register data inputs, macro inputs
# and output ports, wherever they lie, since synthesis shares logic across units
proc fan_out_ends {nets} {
  set ends {}
  set seen {}
  set stack $nets
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      dict set ends $net 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getName] ni {SI SE}} {
          dict set ends $net 1
        }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}
# A candidate is covered by the chosen cut points when it is one of them, or when every path
# from it to a register, macro or port passes through one of them.
proc dominated {net cuts} {
  if {$net in $cuts} {
    return 1
  }
  set seen {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    if {[llength [$current getBTerms]]} {
      return 0
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getName] ni {SI SE}} {
          return 0
        }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $cuts} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return 1
}
# The chosen cut points cover every candidate and bring the ends to the aim.
proc covers {chosen candidate_nets lane_data live half aim} {
  set nets [lmap entry $chosen {lindex $entry 1 1}]
  foreach net $candidate_nets {
    if {![dominated $net $nets]} {
      return 0
    }
  }
  return [expr {[register_values [gated_values [lmap entry $chosen {lindex $entry 1}] $live $half] $lane_data] eq $aim}]
}
# Values of the given nets under forced values
proc register_values {forced nets} {
  set ::values {}
  set ::forced $forced
  set result [lmap net $nets {value $net}]
  set ::values {}
  set ::forced {}
  return $result
}

# The classifier's expiry in true sense, made once a lane needs it
proc expired_net {lane live} {
  if {$::expired eq ""} {
    set ::expired [add_gate lane${lane}_expired INV [list A $live] [list [[driver $live] getInst]] 1]
  }
  return $::expired
}

set hooks {}
set patched_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  set values {}
  set prefix "g_lane\[$lane\].u_in.in_desc"
  set cut_cells [lsort -unique [lmap cut [dict get $lane_cuts $lane] {[driver [lindex $cut 1]] getInst}]]
  set live [and_tree lane${lane}_ttl [ttl_live $prefix [centre_of {} $cut_cells]] 0 $cut_cells]
  set expired {}

  # Choice of cut points
  # Every candidate, gated, gives the registers, macro inputs and ports that the candidates reach
  # their new values; that is the aim, on random patterns with the term on half of them.
  # Candidates are then taken by the setup slack
  # that the cut would leave, the lower of the old path's less a gate and the new path's (the
  # candidate's required time less the term's arrival and a gate), until every candidate is
  # covered and the ends reach the aim; a cut that the others make needless is dropped again.
  set gate_delay 35.0
  set live_pin [driver $live]
  set live_arrival [get_property [get_pins [[$live_pin getInst] getName]/[[$live_pin getMTerm] getName]] arrival_max]
  set half [random_value]
  set lane_data [fan_out_ends [lmap cut [dict get $lane_cuts $lane] {lindex $cut 1}]]
  set candidates [dict get $lane_cuts $lane]
  set aim [register_values [gated_values $candidates $live $half] $lane_data]
  set scored {}
  foreach cut $candidates {
    lassign [dict get $net_timing [lindex $cut 1]] arrival slack
    set new_slack [expr {$arrival + $slack - $live_arrival - $gate_delay}]
    lappend scored [list [expr {min($slack - $gate_delay, $new_slack)}] $cut]
  }
  set candidate_nets [lmap cut $candidates {lindex $cut 1}]
  set chosen {}
  foreach entry [lsort -real -decreasing -index 0 $scored] {
    lappend chosen $entry
    if {[covers $chosen $candidate_nets $lane_data $live $half $aim]} {
      break
    }
  }
  if {![covers $chosen $candidate_nets $lane_data $live $half $aim]} {
    error "lane $lane: the candidates gated one by one never reach the aim"
  }
  foreach entry [lsort -real -increasing -index 0 $chosen] {
    set rest [lmap other $chosen {expr {$other eq $entry ? [continue] : $other}}]
    if {[covers $rest $candidate_nets $lane_data $live $half $aim]} {
      set chosen $rest
    }
  }
  foreach entry $chosen {
    note [format "lane %d cut chosen: %s, estimated slack %.1f ps (term at %.1f ps)" $lane [[lindex $entry 1 1] getName] [lindex $entry 0] $live_arrival]
  }

  # The term reaches cut points tens of um apart, which a NAND2 alone drives with slews of over
  # 200 ps (275 ps through lane 1's last gate in the first routed run), so a spare buffer by the
  # cut points drives it.
  if {[llength $chosen] > 1} {
    set live [add_gate lane${lane}_ttl_drive BUF [list A $live] \
      [lsort -unique [lmap entry $chosen {[driver [lindex $entry 1 1]] getInst}]] 1]
  }


  # Cut points from the registers outward. Each is evaluated with the term forced off and on:
  # off, it must keep its old value; on, a net that already shows its new value takes it from a
  # cut upstream and is passed over.
  set taken {}
  set made {}
  foreach cut [lsort -integer -index 0 [lmap entry $chosen {lindex $entry 1}]] {
    lassign $cut depth net term positive
    set values {}
    set forced [dict create $live $mask]
    set old_value [value $net]
    set values {}
    set forced [dict create $live 0]
    set on_value [value $net]
    set values {}
    set forced {}
    if {$old_value != ($positive ? $term : (~$term & $mask))} {
      error "lane $lane: net [$net getName] lost its old value under the cuts before it"
    }
    set wanted [expr {$positive ? 0 : $mask}]
    if {$on_value == $wanted} {
      continue
    }
    set name lane${lane}_cut[llength $made]

    # The cut goes onto the input of the net's driving cell with most setup slack among those
    # that alone force the new value, so that no gate joins the paths through its other inputs.
    set source [[driver $net] getInst]
    set text [function_of [[$source getMaster] getName] [[[driver $net] getMTerm] getName]]
    set base {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set base [[$iterm getMTerm] getName] [value [$iterm getNet]]
      }
    }
    set values {}
    set choice {}
    set choice_slack {}
    dict for {pin pin_value} $base {
      foreach level {0 1} {
        set inputs $base
        dict set inputs $pin [expr {$level ? $mask : 0}]
        if {[expr "($text) & \$mask"] == $wanted} {
          set slack [start_slack [$source getName]/$pin]
          if {$choice eq "" || $slack > $choice_slack} {
            set choice [list $pin $level]
            set choice_slack $slack
          }
        }
      }
    }
    if {$choice ne ""} {
      lassign $choice pin level
      set iterm [$source findITerm $pin]
      set input [$iterm getNet]
      if {$level} {
        set gated [add_gate $name OR2 [list A $input B [expired_net $lane $live]] [list $source]]
      } else {
        set gated [add_gate $name AND2 [list A $input B $live] [list $source]]
      }
      $iterm disconnect
      $iterm connect $gated
      touch $input
      lappend taken [format "%s (%s, on pin %s of %s, %.1f ps)" [$net getName] [expr {$positive ? "allocation" : "complement"}] \
        $pin [$source getName] $choice_slack]
      lappend made [list $net $net $term $positive]
      lappend patched_pins [list $name [$source getName]/$pin $choice_slack]
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
    if {$positive} {
      set gated [add_gate $name AND2 [list A $net B $live] $loads]
    } else {
      set gated [add_gate $name OR2 [list A $net B [expired_net $lane $live]] $loads]
    }
    set gate [lindex [dict keys $used] end]
    move_loads $net $gated [list $gate]
    lappend taken "[$net getName] ([expr {$positive ? "allocation" : "complement"}], output gated)"
    lappend made [list $net $gated $term $positive]
    set pin [[[driver $net] getInst] getName]/[[[driver $net] getMTerm] getName]
    lappend patched_pins [list $name $pin [start_slack $pin]]
  }

  # Every cut once more, with the term off and on
  foreach entry $made {
    lassign $entry net gated term positive
    foreach case {off on} {
      set values {}
      set forced [dict create $live [expr {$case eq "off" ? $mask : 0}]]
      set result [value $gated]
      set wanted [expr {$case eq "off" ? ($positive ? $term : (~$term & $mask)) : ($positive ? 0 : $mask)}]
      if {$result != $wanted} {
        error "lane $lane: the cut of [$net getName] does not give its new value with the term $case"
      }
    }
    set forced {}
  }
  set values {}
  lappend hooks "lane $lane classifier: [join $taken {, }]"
}

# Output buffer of each lane
# MERGE1 holds the result, count and active LSE of the descriptor that the output buffer takes
# next. Where the result is PASS, the count is not 0 and the TTL is 0 or 1, the buffer's data input
# takes EXPIRED (5): result bits 0 and 2 are set, which on QN means that their complements are
# cleared. The TTL bits often lie far from the result registers, so their AND arrives last and
# goes straight into the recode, an AOI22 whose fourth input stays on its TIEHI:
# ~(result_pass_and_count & ttl_out | result_bit) is the new complement of the bit. The scan
# path from each QN stays as it is.
for {set lane 0} {$lane < 4} {incr lane} {
  set push "g_lane\[$lane\].u_push"
  set result_cells [list [register "$push.merge_result\[0\]"] [register "$push.merge_result\[2\]"]]
  set target [centre_of {} $result_cells]
  set result_low {}
  foreach bit {0 1 2} {
    lappend result_low [tap [inverted "$push.merge_result\[$bit\]"] 1 $target]
  }
  set count_any [and_tree lane${lane}_count [lmap bit {0 1 2} {tap [inverted "$push.merge_count\[$bit\]"] 1 $target}] 0]
  set passing [and_tree lane${lane}_pass [concat $result_low [list [list $count_any 1]]] 1 $result_cells]
  set ttl_out [and_tree lane${lane}_ttl_out [ttl_live "$push.merge_lse" $target] 1 $result_cells]
  set gates {}
  foreach bit {0 2} {
    set old [inverted "$push.merge_result\[$bit\]"]
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SI SE} ? [continue] : [$iterm getInst]}}]
    set bit_true [add_gate lane${lane}_result${bit}_true INV [list A $old] [list [register "$push.merge_result\[$bit\]"]]]
    set new [add_gate lane${lane}_result$bit AOI22 [list A1 $passing A2 $ttl_out B1 $bit_true] $loads]
    set own [lmap inst [dict keys $used] {set inst}]
    move_loads $old $new $own
    lappend patched_pins [list lane${lane}_result$bit [[register "$push.merge_result\[$bit\]"] getName]/QN \
      [start_slack [[register "$push.merge_result\[$bit\]"] getName]/QN]]
    lappend gates [$old getName]
  }
  lappend hooks "lane $lane output buffer: result QN nets [join $gates {, }]"
}

# ID read
# The ID word is read at address 0 by a pending read that owns no handshake; version 3 sets bit
# 8 as well as bit 9. Where such a read is answered, the new bit 8 takes bit 9's data input, which
# is then 1 but for the port reset, so every other read keeps bit 8 as it was.
set literals {}
for {set bit 0} {$bit < 12} {incr bit} {
  lassign [port_input "apb_paddr\[$bit\]"] net true
  lappend literals [list $net [expr {!$true}]]
}
lassign [port_input apb_psel] net true
lappend literals [list $net $true]
lassign [port_input apb_pwrite] net true
lappend literals [list $net [expr {!$true}]]
lassign [port_input apb_penable] net true
set setup_or_wait [add_gate id_setup_or_wait OR2 [list A [expr {$true ? [add_gate id_penable_low INV [list A $net]] : $net}] B [inverted u_apb.ready]]]
lappend literals [list $setup_or_wait 1]
set own [add_gate id_no_handshake XOR2 [list A [inverted "u_apb.hs_state\[0\]"] B [inverted "u_apb.hs_state\[1\]"]]]
lappend literals [list $own 0]
set data8 [pin_net [register "u_apb.apb_prdata\[8\]"] D]
set data9 [pin_net [register "u_apb.apb_prdata\[9\]"] D]
lappend literals [list $data9 1]
set id_low [and_tree id_read $literals 0 [list [register "u_apb.apb_prdata\[8\]"]]]
set data8_low [add_gate id_bit8_low INV [list A $data8]]
set data8_new [add_gate id_bit8 NAND2 [list A $data8_low B $id_low]]
set bit8 [[register "u_apb.apb_prdata\[8\]"] findITerm D]
$bit8 disconnect
$bit8 connect $data8_new
touch $data8
lappend patched_pins [list id_bit8 [[register "u_apb.apb_prdata\[8\]"] getName]/D [start_slack [[register "u_apb.apb_prdata\[8\]"] getName]/D]]
lappend hooks "apb: bit 8 data input [$data8 getName], bit 9 data input [$data9 getName]"

foreach hook $hooks {
  note "cut points, $hook"
}

# Spares used
set types {}
dict for {inst entry} $used {
  dict incr types [[$inst getMaster] getName]
}
note "spares used: [dict size $used] ([join [lmap {type count} $types {format "%s %d" $type $count}] {, }]), in [dict size $touched_groups] groups"

# Distance from each spare used to the pins of the nets it joined, in um along x and y
proc distances {inst} {
  lassign [dict get $::used $inst] name x y
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # an input from its driver, the output to its farthest load
    set far 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
        continue
      }
      set box [[$other getInst] getBBox]
      set far [expr {max($far, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    }
    lappend result [[$iterm getMTerm] getName] [expr {$far / double($::dbu)}]
  }
  return $result
}

# Timing of the patch before routing
# Each new net is given the load of 22 um of wire, the reach to a spare that the plan allows, or
# of its pins' half-perimeter where that is longer; the old nets keep their extracted wires.
# Setup at SS through each spare used.
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
proc spare_slacks {} {
  set result {}
  foreach inst [dict keys $::used] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict set result $inst [list [get_property $pin slack_max] [get_property $pin slack_min]]
      }
    }
  }
  return $result
}
set wires_note "on the unrouted nets' pins alone; make eco2-plan times them on 22 um wires"
if {$plan_only} {
  set wires_note "on 22 um wires"
  set long_nets 0
  foreach net [dict keys $touched] {
    if {[string match eco2_* [$net getName]]} {
      set length [expr {max(22.0, [half_perimeter $net])}]
      if {$length > 22.0} {
        incr long_nets
      }
      set_load [expr {$length * 0.173323}] [get_nets [$net getName]]
    }
  }
  set planned [spare_slacks]
  note "new nets longer than 22 um, given their half-perimeter: $long_nets"
  note [format "patch on 22 um wires: design setup %.1f ps at SS, hold %.1f ps at FF; worst through the spares setup %.1f, hold %.1f" \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [tcl::mathfunc::min {*}[lmap {inst pair} $planned {lindex $pair 0}]] [tcl::mathfunc::min {*}[lmap {inst pair} $planned {lindex $pair 1}]]]
} else {
  set planned [spare_slacks]
}
note "spares used, setup / hold $wires_note (ps), and the distance of each pin to its driver or farthest load (um):"
dict for {inst entry} $used {
  lassign $entry name
  lassign [dict get $planned $inst] setup hold
  note [format "  %-34s %-22s %-26s %7.1f %7.1f  %s" $name [[$inst getMaster] getName] [$inst getName] $setup $hold \
    [join [lmap {pin far} [distances $inst] {format "%s %.1f" $pin $far}] {, }]]
}
note "patched pins and their start slack at SS (ps):"
foreach entry $patched_pins {
  note [format "  %-24s %-60s %7.1f" {*}$entry]
}
set worst_spare [lindex [lsort -real -index 1 [lmap {inst pair} $planned {list $inst [lindex $pair 0]}]] 0 0]
note "worst path through the spares $wires_note:"
report_checks -path_delay max -through [get_pins [$worst_spare getName]/Y] -fields {fanout cap slew} -digits 1 >> $report
set patch_nets [lmap net [dict keys $touched] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
note "nets the patch touches: [llength $patch_nets], of which [llength [lmap net $patch_nets {expr {[regexp {^spare_.*_(lo|hi)$} [$net getName]] ? $net : [continue]}}]] tie nets"

if {$plan_only} {
  exit
}
# Wiring of a net by layer, as text, to tell which layers an ECO changed
proc wiring_of {net} {
  set result {}
  if {[$net getWire] eq "NULL"} {
    return $result
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
      set layer [string map {M V} $layer]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    dict lappend result $layer "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  dict for {layer boxes} $result {
    dict set result $layer [lsort $boxes]
  }
  return $result
}

# Clock nets and their wiring at the start
set clock_wiring {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wiring $net [wiring_of $net]
  }
}
if {![dict size $clock_wiring]} {
  error "no clock net in the start database"
}
foreach net [dict keys $touched] {
  if {[dict exists $clock_wiring $net]} {
    error "the patch touches clock net [$net getName]"
  }
}

# Blockages over the inputs of the spares used go for good.
set used_pin_boxes {}
foreach inst [dict keys $used] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend used_pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc inside {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set removed_blockages 0
foreach obstruction [$block getObstructions] {
  if {[inside [$obstruction getBBox] $used_pin_boxes]} {
    odb::dbObstruction_destroy $obstruction
    incr removed_blockages
  }
}
note "blockages: $removed_blockages removed over the inputs of the spares used"

# Routing of the touched nets alone
# Every other net keeps its wires and is held as a special net, which the router takes as fixed
# metal. The logic nets are routed first, with the blockages over the unused spares in place;
# a held net that the router's markers name, or that passes within a micron of one, is freed and
# routed again in at most three more rounds, but never a clock net or a tie net. The tie nets of
# the groups used are then routed alone, as in the route stage but one tie sense at a time:
# the blockages over that sense's pins are lifted, every other net is held, and the blockages go
# back cut around the new wires.
set drc_report $eco_dir/route_drc.rpt
source flow/eco_route.tcl
source flow/spare_ties.tcl
set wiring_before {}
set rerouted {}
foreach net [dict keys $touched] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set wiring_before $net [wiring_of $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $net 1
}
global_route -end_incremental
set tie_nets [lmap net [dict keys $rerouted] {expr {[regexp {^spare_.*_(lo|hi)$} [$net getName]] ? $net : [continue]}}]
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
foreach net $tie_nets {
  $net setSpecial
}
set freed_neighbours {}
set reach [expr {round(1.0 * $dbu)}]
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M6 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1 {*}$::tool_options(detailed_route)
  set named [lmap net [eco_marker_nets $drc_report] {expr {[dict exists $held $net] ? $net : [continue]}}]
  set freed [lsort -unique [concat $named [eco_held_near $held [eco_marker_boxes $drc_report] $reach]]]
  set freed [lmap net $freed {expr {[dict exists $clock_wiring $net] || [regexp {^spare_.*_(lo|hi)$} [$net getName]] ? [continue] : $net}}]
  if {![llength $freed] || $round > 3} {
    break
  }
  foreach net $freed {
    $net clearSpecial
    dict set wiring_before $net [wiring_of $net]
    odb::dbWire_destroy [$net getWire]
    dict unset held $net
    dict set rerouted $net 1
    dict set freed_neighbours $net 1
  }
  note "route round $round: markers on [llength $named] held nets, [expr {[llength $freed] - [llength $named]}] more within a micron; freed and routed again: [join [lmap net $freed {$net getName}] {, }]"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

# Tie nets of the groups used, alone, the TIELO nets first and then the TIEHI nets
# Each pass lifts only the blockages over the pins of its own tie nets, so that a tie net keeps
# off the pins of the other sense; in one pass under all lifted blockages, two TIELO wires ran
# over TIEHI pins and left them without a blockage. Each pass puts its blockages back within
# their old boxes, which every held wire already clears, cut around the wires routed so far.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    $net setSpecial
    dict set held $net 1
  }
}
set tie_violations 0
set lifted_count 0
set carved 0
foreach sense {lo hi} {
  set pass_nets [lmap net $tie_nets {expr {[string match *_$sense [$net getName]] ? $net : [continue]}}]
  if {![llength $pass_nets]} {
    continue
  }
  set pin_boxes {}
  foreach net $pass_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set lifted {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[inside $box $pin_boxes]} {
      lappend lifted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach net $pass_nets {
    $net clearSpecial
  }
  set tie_report $eco_dir/route_ties_${sense}_drc.rpt
  detailed_route -output_drc $tie_report -bottom_routing_layer M1 -top_routing_layer M6 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1 {*}$::tool_options(detailed_route)
  set file [open $tie_report]
  incr tie_violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  foreach net $pass_nets {
    $net setSpecial
    dict set held $net 1
  }
  set wires {}
  foreach net [dict keys $rerouted] {
    set wires [concat $wires [spare_wire_boxes $net]]
  }
  incr carved [spare_blockages_cut $lifted $wires]
  incr lifted_count [llength $lifted]
}
foreach net [dict keys $held] {
  $net clearSpecial
}
note "tie nets: [llength $tie_nets] routed alone in two passes under $lifted_count lifted blockages, $tie_violations router violations; $carved blockages put back, cut around the wires routed here"
incr violations $tie_violations

set unrouted [lmap net [dict keys $rerouted] {expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}}]
set connected [design_is_routed -verbose]
note [format "routing: %d nets routed again (%d freed neighbours), %d router violations, %d left unrouted, design %s" \
  [dict size $rerouted] [dict size $freed_neighbours] $violations [llength $unrouted] [expr {$connected ? "routed" : "not routed"}]]
if {[dict size $freed_neighbours]} {
  note "freed neighbour nets: [join [lmap net [dict keys $freed_neighbours] {$net getName}] {, }]"
}

# Layers changed, each a mask
set changed_layers {}
dict for {net before} $wiring_before {
  set after [wiring_of $net]
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} {
      dict incr changed_layers $layer
    }
  }
}
note "layers changed (nets changed on each): [join [lmap {layer count} [lsort -stride 2 $changed_layers] {format "%s %d" $layer $count}] {, }]"

# Clock nets as at the start
set clock_changed 0
dict for {net wiring} $clock_wiring {
  if {[wiring_of $net] ne $wiring} {
    incr clock_changed
  }
}
note "clock nets: [dict size $clock_wiring], wiring changed on $clock_changed"

# Outputs. Extraction drops the router's patches, so the database is written first.
set file [open $eco_dir/used_spares.txt w]
foreach inst [dict keys $used] {
  puts $file [$inst getName]
}
close $file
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

# Timing after, func mode
set after [spare_slacks]
note [format "timing (func, extracted): setup %.1f ps at SS (start %.1f), hold %.1f ps at FF (start %.1f); through the spares setup %.1f, hold %.1f" \
  [sta::worst_slack -max] $before_setup [sta::worst_slack -min] $before_hold \
  [tcl::mathfunc::min {*}[lmap {inst pair} $after {lindex $pair 0}]] [tcl::mathfunc::min {*}[lmap {inst pair} $after {lindex $pair 1}]]]
note "spares used, setup / hold after routing (ps):"
dict for {inst entry} $used {
  lassign $entry name
  note [format "  %-34s %7.1f %7.1f" $name {*}[dict get $after $inst]]
}
note "patched pins, setup slack at SS before and after (ps):"
foreach entry $patched_pins {
  lassign $entry name pin slack
  note [format "  %-24s %-60s %7.1f %7.1f" $name $pin $slack [get_property [get_pins $pin] slack_max]]
}
note "router violations in a fresh check of the written layout: $fresh"
if {$violations || $fresh || !$connected || [llength $unrouted] || $clock_changed} {
  error "the ECO left $violations router violations ($fresh in a fresh check), [llength $unrouted] unrouted nets, $clock_changed clock nets changed"
}
