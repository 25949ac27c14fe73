# ECO 1 on a copy of the release 1.2 final database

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
# A tapped register output often starts a tight path of its own, and a register's QN output is
# weak, so a register with less than 40 ps of setup slack at QN gives its bit through a buffer
# of its own beside it. The bits are taken in four groups of four registers along the longer side
# of their spread, and each group's AND goes to the middle of its sources.
set anchors {}
set anchor_cells {}
set tap_slack 40.0
set start_slacks {}
proc start_slack {pin} {
  if {![dict exists $::start_slacks $pin]} {
    error "no slack of $pin was taken before the edits"
  }
  return [dict get $::start_slacks $pin]
}
proc all_clear {prefix register first} {
  set bits {}
  for {set bit $first} {$bit < $first + 16} {incr bit} {
    set inst [register "$register\[$bit\]"]
    lassign [$inst getLocation] x y
    lappend bits [list $bit $x $y $inst]
  }
  set xs [lmap entry $bits {lindex $entry 1}]
  set ys [lmap entry $bits {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  set bits [lsort -integer -index $axis $bits]
  set groups {}
  for {set group 0} {$group < 4} {incr group} {
    set inputs {}
    set sources {}
    foreach pin {A B C D} entry [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
      lassign $entry bit x y inst
      set source [inverted "$register\[$bit\]"]
      if {[start_slack [$inst getName]/QN] < $::tap_slack} {
        set source [add_cell ${prefix}_bit$bit BUFx2_ASAP7_75t_R [list A $source]]
        dict set ::anchors [lindex $::new_cells end] [list [pin_net $inst QN]]
      }
      lappend inputs $pin $source
      lappend sources $source
    }
    lappend groups [add_cell ${prefix}_$group AND4x1_ASAP7_75t_R $inputs]
    dict set ::anchors [lindex $::new_cells end] $sources
  }
  return $groups
}

global_route -start_incremental

# Logic values on random patterns
# Synthesis shares the allocation terms in ways of its own, so the request port's count may read
# a net that equals new_valid without reading the allocation nets themselves. The cut points are
# therefore found by value: every net in a lane's logic is evaluated on 256 random patterns of
# the registers and ports, with each cell's Liberty function, and a net that equals one of the
# terms that the change gates, or its complement, is a cut point. A net that already takes its
# new value from a cut point upstream is left as it is. Equivalence proves the result.
set patterns 256
set mask [expr {(1 << $patterns) - 1}]
expr srand(20261225)
set functions {}
set values {}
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
    set text [string map {! ~ * & + |} $text]
    dict set ::functions $key $text
  }
  return [dict get $::functions $key]
}
set leaves {}
set forced {}
proc value {net} {
  if {[dict exists $::forced $net]} {
    return [dict get $::forced $net]
  }
  if {[dict exists $::values $net]} {
    return [dict get $::values $net]
  }
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  set result {}
  if {$source ne ""} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      set text [function_of [$master getName] [[$source getMTerm] getName]]
      if {$text ne ""} {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [value [$iterm getNet]]
          }
        }
        set result [expr {$text eq "1" ? $::mask : [expr "($text) & \$::mask"]}]
      }
    }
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

# Nets of the combinational fan-in of the given registers' D inputs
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

# Logic depth of a net from the registers, for the order in which cut points are taken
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

# Lane registers whose next state can read the gated terms
proc lane_registers {lane} {
  set found {}
  dict for {name inst} $::registers {
    if {[regexp "^g_lane\\\[$lane\\\]\\.(u_ctx|u_req|u_push)\\." $name] && [$inst findITerm D] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Lanes
# The active label is in_desc[31:12] of the input register, and labels 0 to 15 have bits 19 to 4
# clear. The allocations, and every net that synthesis made equal to one of them, to their OR or
# to new_valid, are gated by it; the range hits and the index select stay as they are. The second
# entry's binding label is lret_word[119:100] of the return register and its continue bit
# lret_word[86]; the second entry's invalid term, and every net equal to it, takes a reserved
# binding label on a continuing entry.
# Cut points of every lane are found first, and the slacks that the edits choose by are taken
# on the start's timing, before any cell is added.
set hooks {}
set lane_cuts {}
for {set lane 0} {$lane < 4} {incr lane} {
  set binding [slot_root $lane slot_binding]
  set adjacency [slot_root $lane slot_adjacency]
  set second_bad [slot_root $lane slot_b_bad]
  if {$binding eq $adjacency} {
    error "lane $lane: binding and adjacency share one net"
  }

  # terms before the change
  set values {}
  set depths {}
  set nets [fan_in [lane_registers $lane]]
  foreach net $nets {
    value $net
  }
  set in_valid [expr {~[value [inverted "g_lane\[$lane\].u_in.in_valid"]] & $mask}]
  set old_binding [value $binding]
  set old_adjacency [value $adjacency]
  set old_second_bad [value $second_bad]
  set terms [list allocation $old_binding allocation $old_adjacency allocation [expr {$old_binding | $old_adjacency}] \
    allocation [expr {$in_valid & ($old_binding | $old_adjacency)}] second $old_second_bad]
  foreach {family term} $terms {
    set ones [llength [lsearch -all [split [format %llb $term] ""] 1]]
    if {$ones < $patterns / 32 || $ones > $patterns - $patterns / 32} {
      error "lane $lane: a $family term is 1 in $ones of $patterns patterns, too few to tell nets apart"
    }
  }
  set cuts {}
  foreach net $nets {
    set driver_cell [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver_cell eq "" || [[$driver_cell getMaster] isSequential] || [[$driver_cell getMaster] isBlock]} {
      continue
    }
    set value [dict get $values $net]
    foreach {family term} $terms {
      if {$value == $term} {
        lappend cuts [list [depth_of $net] $net $family $term 1]
      } elseif {$value == (~$term & $mask)} {
        lappend cuts [list [depth_of $net] $net $family $term 0]
      }
    }
  }

  dict set lane_cuts $lane $cuts
}
set slack_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach cut [dict get $lane_cuts $lane] {
    set cell [[driver [lindex $cut 1]] getInst]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend slack_pins [$cell getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  foreach {register first} {u_in.in_desc 16 u_req.lret_word 104} {
    for {set bit $first} {$bit < $first + 16} {incr bit} {
      lappend slack_pins [[register "g_lane\[$lane\].$register\[$bit\]"] getName]/QN
    }
  }
}
foreach pin [lsort -unique $slack_pins] {
  dict set start_slacks $pin [get_property [get_pins $pin] slack_max]
}

for {set lane 0} {$lane < 4} {incr lane} {
  set cuts [dict get $lane_cuts $lane]
  set values {}

  # new terms
  # The second entry's term takes the continue bit into its last AND, which saves a gate on the
  # path to the bypass of the oldest slot, the tightest that it joins.
  lassign [all_clear lane${lane}_reserved "g_lane\[$lane\].u_in.in_desc" 16] g0 g1 g2 g3
  set reserved [add_cell lane${lane}_reserved AND4x1_ASAP7_75t_R [list A $g0 B $g1 C $g2 D $g3]]
  set unreserved [add_cell lane${lane}_unreserved INVx1_ASAP7_75t_R [list A $reserved]]
  lassign [all_clear lane${lane}_bind_reserved "g_lane\[$lane\].u_req.lret_word" 104] g0 g1 g2 g3
  set continues [add_cell lane${lane}_continues INVx1_ASAP7_75t_R [list A [inverted "g_lane\[$lane\].u_req.lret_word\[86\]"]]]
  set second_term [add_cell lane${lane}_second_term AND5x1_ASAP7_75t_R [list A $g0 B $g1 C $g2 D $g3 E $continues]]
  set second_term_low {}

  # Cut points from the registers outward. Each net is evaluated on the edited lane twice, with
  # the new term forced off and on: off, it must keep its old value; on, a net that already shows
  # its new value takes it from a cut upstream and is passed over.
  set taken {}
  set made {}
  set index 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut depth net family term positive
    set off [dict create $reserved 0 $unreserved $mask $second_term 0]
    set on [dict create $reserved [expr {$family eq "allocation" ? $mask : 0}] \
                        $unreserved [expr {$family eq "allocation" ? 0 : $mask}] \
                        $second_term [expr {$family eq "second" ? $mask : 0}]]
    set values {}
    set forced $off
    set old_value [value $net]
    set values {}
    set forced $on
    set on_value [value $net]
    set values {}
    set forced {}
    if {$old_value != ($positive ? $term : (~$term & $mask))} {
      error "lane $lane: net [$net getName] lost its old value under the cuts before it"
    }
    set wanted [expr {($family eq "allocation") == $positive ? 0 : $mask}]
    if {$on_value == $wanted} {
      continue
    }
    set name lane${lane}_cut$index
    incr index

    # The cut goes onto the input of the net's driving cell that has most setup slack among those
    # that alone force the cell's output to the new value, so that no gate is added on the path
    # through its other inputs. A cell without such an input has its output gated.
    set driver_cell [[driver $net] getInst]
    set driver_pin [[[driver $net] getMTerm] getName]
    set text [function_of [[$driver_cell getMaster] getName] $driver_pin]
    set base {}
    foreach iterm [$driver_cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set base [[$iterm getMTerm] getName] [value [$iterm getNet]]
      }
    }
    set choice {}
    set choice_slack {}
    dict for {pin pin_value} $base {
      foreach level {0 1} {
        set inputs $base
        dict set inputs $pin [expr {$level ? $mask : 0}]
        if {[expr "($text) & \$mask"] == $wanted} {
          set slack [start_slack [$driver_cell getName]/$pin]
          if {$choice eq "" || $slack > $choice_slack} {
            set choice [list $pin $level]
            set choice_slack $slack
          }
        }
      }
    }
    if {$choice ne ""} {
      lassign $choice pin level
      set iterm [$driver_cell findITerm $pin]
      set input [$iterm getNet]
      if {$family eq "allocation"} {
        set on_term $reserved
        set off_term $unreserved
      } else {
        if {!$level && $second_term_low eq ""} {
          set second_term_low [add_cell lane${lane}_second_term_low INVx1_ASAP7_75t_R [list A $second_term]]
        }
        set on_term $second_term
        set off_term $second_term_low
      }
      if {$level} {
        set forced_input [add_cell $name OR2x2_ASAP7_75t_R [list A $input B $on_term]]
      } else {
        set forced_input [add_cell $name AND2x2_ASAP7_75t_R [list A $input B $off_term]]
      }
      dict set anchor_cells [lindex $new_cells end] [list $driver_cell]
      $iterm disconnect
      $iterm connect $forced_input
      touch $net
      lappend taken [format "%s (%s%s, on pin %s of %s, %.1f ps)" [$net getName] $family [expr {$positive ? "" : ", complement"}] \
        $pin [$driver_cell getName] $choice_slack]
      lappend made [list $net $net $family $term $positive]
      continue
    }

    if {$family eq "allocation" && $positive} {
      set gated [add_cell $name AND2x2_ASAP7_75t_R [list A $net B $unreserved]]
    } elseif {$family eq "allocation"} {
      set gated [add_cell $name OR2x2_ASAP7_75t_R [list A $net B $reserved]]
    } elseif {$positive} {
      set gated [add_cell $name OR2x2_ASAP7_75t_R [list A $net B $second_term]]
    } else {
      if {$second_term_low eq ""} {
        set second_term_low [add_cell lane${lane}_second_term_low INVx1_ASAP7_75t_R [list A $second_term]]
      }
      set gated [add_cell $name AND2x2_ASAP7_75t_R [list A $net B $second_term_low]]
    }
    set gate [$block findInst eco1_$name]
    set sides [list [[driver $net] getInst]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $gate} {
        lappend sides [$iterm getInst]
      }
    }
    dict set anchor_cells $gate $sides
    move_loads $net $gated [list $gate]
    lappend taken "[$net getName] ($family[expr {$positive ? "" : ", complement"}])"
    lappend made [list $net $gated $family $term $positive]
  }

  # A cell that reads a cut net and drives another cut net has its output gated anyway, so it
  # takes the old net again, which saves a gate on its path. Every cut is then evaluated once
  # more with the term off and on.
  set cut_nets [lmap entry $made {lindex $entry 0}]
  foreach entry $made {
    lassign $entry net gated
    if {$gated eq $net} {
      continue
    }
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set output [lindex [lmap other [$cell getITerms] {expr {[$other isOutputSignal] ? [$other getNet] : [continue]}}] 0]
      if {$output ne "" && $output ne "NULL" && $output in $cut_nets} {
        $iterm disconnect
        $iterm connect $net
        note "lane $lane: [$cell getName] reads [$net getName] again, since its output [$output getName] is cut"
      }
    }
  }
  foreach entry $made {
    lassign $entry net gated family term positive
    set off [dict create $reserved 0 $unreserved $mask $second_term 0]
    set on [dict create $reserved [expr {$family eq "allocation" ? $mask : 0}] \
                        $unreserved [expr {$family eq "allocation" ? 0 : $mask}] \
                        $second_term [expr {$family eq "second" ? $mask : 0}]]
    foreach case {off on} {
      set values {}
      set forced [set $case]
      set result [value $gated]
      if {$case eq "off"} {
        set wanted [expr {$positive ? $term : (~$term & $mask)}]
      } else {
        set wanted [expr {($family eq "allocation") == $positive ? 0 : $mask}]
      }
      if {$result != $wanted} {
        error "lane $lane: the cut of [$net getName] does not give its new value with the term $case"
      }
    }
    set forced {}
  }
  set values {}
  lappend hooks "lane $lane: [join $taken {, }]"
}

# ID read
# The read of ID at address 0 answers a pending read that owns no handshake. Its bit 8 is now
# clear and bit 9 set; every other read keeps bits 8 and 9 as they were. The old bit 8 carries
# the port reset, so the new bit 9 takes it from there.
# Every input port drives one buffer or inverter, which the port check of sign-off asks for, so
# the port signals are taken behind it, in whichever sense it gives; an inverter is added only
# where that sense does not suit.
proc port_input {name} {
  set loads [lmap iterm [[port_net $name] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "port $name drives [llength $loads] cell pins, not one buffer"
  }
  set cell [[lindex $loads 0] getInst]
  set master [[$cell getMaster] getName]
  if {![regexp {^(BUF|INV)} $master -> kind]} {
    error "port $name drives $master, not a buffer or inverter"
  }
  return [list [pin_net $cell Y] [expr {$kind eq "INV"}]]
}
proc port_sense {name inverted_wanted} {
  lassign [port_input $name] net inverted
  if {$inverted == $inverted_wanted} {
    return $net
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  return [add_cell id_${label}_sense INVx1_ASAP7_75t_R [list A $net]]
}
set data8 [pin_net [register "u_apb.apb_prdata\[8\]"] D]
set data9 [pin_net [register "u_apb.apb_prdata\[9\]"] D]
set address_high {}
foreach group {0 1 2} {
  set inputs {}
  foreach pin {A B C D} index {0 1 2 3} {
    lappend inputs $pin [port_sense "apb_paddr\[[expr {4 * $group + $index}]\]" 0]
  }
  lappend address_high [add_cell id_address_$group OR4x1_ASAP7_75t_R $inputs]
}
set address_any [add_cell id_address OR3x1_ASAP7_75t_R [list A [lindex $address_high 0] B [lindex $address_high 1] C [lindex $address_high 2]]]
set id_selected [add_cell id_selected NOR2x1_ASAP7_75t_R [list A $address_any B [port_sense apb_psel 1]]]
set waiting [add_cell id_setup_or_wait OR2x2_ASAP7_75t_R [list A [port_sense apb_penable 1] B [inverted u_apb.ready]]]
set no_handshake [add_cell id_no_handshake XNOR2x1_ASAP7_75t_R [list A [inverted "u_apb.hs_state\[0\]"] B [inverted "u_apb.hs_state\[1\]"]]]
set id_read [add_cell id_read AND4x1_ASAP7_75t_R [list A $id_selected B $waiting C $no_handshake D [port_sense apb_pwrite 1]]]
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
foreach hook $hooks {
  note "cut points, $hook"
}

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

# Wires over the rows
# The router holds every other net's wire, and an M1 pin under a held M1 or M2 wire has no way out,
# so a site is the dearer the more held wire crosses it. Shapes on M1 and M2, and vias from M1 up,
# are kept by row in buckets of a micron.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
set bucket $dbu
set wiring {}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
      continue
    }
    set box [$shape getBox]
    set first_row [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
    set last_row [expr {([$box yMax] - 1 - $row_base) / $row_height}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set b [expr {[$box xMin] / $bucket}]} {$b <= ([$box xMax] - 1) / $bucket} {incr b} {
        dict lappend wiring $row,$b [list [$box xMin] [$box xMax] $net]
      }
    }
  }
}
proc wires_over {y x0 x1} {
  set row [expr {($y - $::row_base) / $::row_height}]
  set nets {}
  for {set b [expr {$x0 / $::bucket}]} {$b <= ($x1 - 1) / $::bucket} {incr b} {
    if {[dict exists $::wiring $row,$b]} {
      foreach entry [dict get $::wiring $row,$b] {
        lassign $entry a0 a1 net
        if {$a1 > $x0 && $a0 < $x1} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}
# each net over a site costs as much as this distance
set wire_cost [expr {3 * $dbu}]

proc target_of {inst} {
  set xs {}
  set ys {}
  if {[dict exists $::anchor_cells $inst]} {
    foreach cell [dict get $::anchor_cells $inst] {
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  if {[dict exists $::anchors $inst]} {
    foreach net [dict get $::anchors $inst] {
      lassign [[[driver $net] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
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
        # the place nearest the target, and others along the run at half a cell apart
        set nearest [expr {min(max($tx - $width / 2, $run_start), $run_end - $width)}]
        set step [expr {max($site, ($width / 2 / $site) * $site)}]
        set places [list $nearest]
        for {set x $run_start} {$x + $width <= $run_end} {incr x $step} {
          lappend places $x
        }
        foreach x $places {
          set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
          if {$x < $run_start} {
            incr x $site
          }
          if {$x + $width > $run_end} {
            continue
          }
          set distance [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$best ne "" && $distance >= $best_cost} {
            continue
          }
          set cost [expr {$distance + $::wire_cost * [llength [wires_over $y $x [expr {$x + $width}]]]}]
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
  set over [wires_over $y $x [expr {$x + $width}]]
  foreach net $over {
    dict set ::nets_over $net 1
  }
  return [list $x $y [expr {$best_cost / double($::dbu)}] [llength $over]]
}
set nets_over {}

set placed {}
foreach inst $new_cells {
  dict set placed $inst [place_new $inst]
}
global_connect
check_placement
note [format "placement: %d cells in free sites, %d fillers removed under them, %d nets with M1 or M2 wire over them" \
  [llength $new_cells] $removed_fillers [dict size $nets_over]]
note "cells added, with their place (um), the cost of the site against the centre of their pins (um) and the nets over them:"
dict for {inst where} $placed {
  lassign $where x y cost over
  note [format "  %-32s %-22s %8.3f %8.3f %6.1f %2d" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cost $over]
}

# A net whose M1 or M2 wire runs over a new cell is routed again with the changed nets.
foreach net [dict keys $nets_over] {
  touch $net
}

# Routing of the touched nets alone
# Every other net keeps its wires and is held as a special net, which the router takes as fixed
# metal. A held net that the router's markers name, or that passes within a micron of one, is
# freed and routed again, in at most three more rounds. The sites left over beside the new cells
# are filled at the end.
set rerouted {}
set drc_report $eco_dir/route_drc.rpt
proc fillers_in_design {} {
  return [llength [lmap inst [$::block getInsts] {expr {[string match FILLER* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
}
proc route_touched {} {
  global block dbu drc_report
  foreach net [dict keys $::touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $net 1
  }
  set ::touched_nets {}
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
      dict set ::rerouted $net 1
    }
    note "route round $round: markers on [llength $named] held nets, [expr {[llength $freed] - [llength $named]}] more within a micron, all routed again"
  }
  foreach net [dict keys $held] {
    $net clearSpecial
  }

  set before [fillers_in_design]
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement

  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set unrouted [llength [lmap net [dict keys $::rerouted] {expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $net : [continue]}}]]
  set connected [design_is_routed -verbose]
  note [format "routing: %d nets routed again so far, %d router violations, %d left unrouted, design %s; %d fillers put back in the leftover sites" \
    [dict size $::rerouted] $violations $unrouted [expr {$connected ? "routed" : "not routed"}] [expr {[fillers_in_design] - $before}]]
  return [list $violations $unrouted $connected]
}

# Slack through each new cell's output: setup at SS and hold at FF
proc new_cell_slacks {} {
  set result {}
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict set result $inst [list [get_property $pin slack_max] [get_property $pin slack_min]]
      }
    }
  }
  return $result
}
proc worst_of {slacks index} {
  return [tcl::mathfunc::min {*}[lmap {inst pair} $slacks {lindex $pair $index}]]
}
proc extract {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::eco_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/final.spef
  }
}

set result [route_touched]
extract

# Repair of the added logic
# A new cell on a path with less than the aim of setup slack at SS is tried in every drive and
# threshold voltage of its function, on the extracted wires; the master that gives the path
# through the cell the most, with the new cells' worst setup slack not lower, their hold at FF
# above its bar and the whole design's setup not lower, is kept. A cell that grows is placed again in free sites. Old cells are never sized.
set setup_aim 25.0
set hold_bar 5.0
proc variants {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> base]} {
    return {}
  }
  set names {}
  foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${base}x\[0-9\]+f?_ASAP7_75t_(R|L|SL)\$" $name] && ![get_property $lib_cell dont_use]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
set resized {}
for {set round 1} {$round <= 8} {incr round} {
  set slacks [new_cell_slacks]
  if {[worst_of $slacks 0] >= $setup_aim} {
    break
  }
  global_route -start_incremental
  set changes 0
  foreach {inst pair} [lsort -stride 2 -index {1 0} -real $slacks] {
    if {[lindex $pair 0] >= $setup_aim} {
      break
    }
    set old [[$inst getMaster] getName]
    set best $old
    set start [new_cell_slacks]
    set floor [worst_of $start 0]
    set best_own [lindex [dict get $start $inst] 0]
    set best_slack $floor
    set design_setup [sta::worst_slack -max]
    foreach candidate [variants $old] {
      replace_cell [$inst getName] $candidate
      set trial [new_cell_slacks]
      set own [lindex [dict get $trial $inst] 0]
      if {$own > $best_own + 0.1 && [worst_of $trial 0] >= $floor && [worst_of $trial 1] >= $hold_bar &&
          [sta::worst_slack -max] >= min($design_setup, [worst_of $trial 0])} {
        set best $candidate
        set best_own $own
        set best_slack [worst_of $trial 0]
      }
    }
    replace_cell [$inst getName] $best
    if {$best ne $old} {
      incr changes
      dict set resized $inst [list $old $best]
      note [format "repair round %d: %s %s -> %s, new cells' worst setup %.1f ps" $round [$inst getName] $old $best $best_slack]
    }
  }
  if {!$changes} {
    break
  }

  # Cells that grew leave their site for a wider one; every net of a resized cell is routed again.
  foreach inst [dict keys $resized] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
    set box [$inst getBBox]
    set clear 1
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {$other ne $inst && [$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] &&
          [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      $inst setPlacementStatus NONE
      set fillers {}
      foreach filler [$block getInsts] {
        if {[string match FILLER* [[$filler getMaster] getName]]} {
          lassign [$filler getLocation] x y
          dict lappend fillers $y [list $x [expr {$x + [[$filler getMaster] getWidth]}] $filler]
        }
      }
      dict for {y list} $fillers {
        dict set fillers $y [lsort -integer -index 0 $list]
      }
      set where [place_new $inst]
      note [format "  %s placed again at %.3f %.3f" [$inst getName] [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}]]
    }
  }
  foreach net [dict keys $nets_over] {
    touch $net
  }
  set nets_over {}
  global_connect
  set result [route_touched]
  extract
}
lassign $result violations unrouted connected

# Extraction drops the router's patches, so the database is written before the last extraction
# is read back for the figures; the routed wires are the same.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
drt::check_drc -output_file $eco_dir/final_check.rpt
set file [open $eco_dir/final_check.rpt]
set fresh [regexp -all -line {^\s*violation type} [read $file]]
close $file

# Timing of the added logic, and of the whole
set slacks [new_cell_slacks]
set after_setup [sta::worst_slack -max]
set after_hold [sta::worst_slack -min]
note [format "timing (func, extracted): setup %.1f ps at SS (start %.1f), hold %.1f ps (start %.1f); through the new cells setup %.1f, hold %.1f" \
  $after_setup $before_setup $after_hold $before_hold [worst_of $slacks 0] [worst_of $slacks 1]]
note "new cells, worst slack through each output (ps):"
dict for {inst pair} $slacks {
  note [format "  %-32s %-22s setup %7.1f  hold %7.1f" [$inst getName] [[$inst getMaster] getName] {*}$pair]
}

# Cells added by type
set types {}
foreach inst $new_cells {
  dict incr types [[$inst getMaster] getName]
}
note "cells added by type: [join [lmap {type count} $types {format "%s %d" $type $count}] {, }]"
note "nets routed again: [dict size $rerouted]"
note "router violations in a fresh check of the written layout: $fresh"

if {$violations || $fresh || !$connected || $unrouted} {
  error "the ECO route left $violations router violations ($fresh in a fresh check), $unrouted unrouted nets"
}
