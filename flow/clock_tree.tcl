# Clock tree of the final layout: insertion delay and skew at one corner and mode
# (VIEW_CORNER slow or fast, CHECK_MODE func or shift), from the final SPEF

set mode $::env(CHECK_MODE)
set corner $::env(VIEW_CORNER)
set layout_dir $::env(LAYOUT_DIR)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$layout_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$layout_dir/final.spef"}]
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# Bars of the design specification (Clock and scan structure)
set group_skew_limit 60.0
set sram_late_limit 50.0

source flow/corners.tcl
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef

set failed 0
proc report {item pass text} {
  if {!$pass} {
    incr ::failed
  }
  puts [format "%-4s %-20s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
}

# The branch of a sink: the clock gate or clock mux that its clock passes last, or the port
proc branch_of {net} {
  global branch_of_net
  if {[info exists branch_of_net($net)]} {
    return $branch_of_net($net)
  }
  set branch ""
  foreach bterm [$net getBTerms] {
    set branch "port [$bterm getName]"
  }
  if {$branch eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set branch [branch_of [[$inst findITerm A] getNet]]
        } else {
          set branch [$inst getName]
        }
      }
    }
  }
  if {$branch eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set branch_of_net($net) $branch
  return $branch
}

# Input pins of the tree above a clock net: buffers, inverters, gates and the clock mux
proc tree_inputs {net} {
  global tree_inputs_of_net
  if {[info exists tree_inputs_of_net($net)]} {
    return $tree_inputs_of_net($net)
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      set above [$input getNet]
      if {[$input isInputSignal] && $above ne "NULL" && [$above getSigType] eq "CLOCK"} {
        lappend pins "[$inst getName]/[[$input getMTerm] getName]"
        lappend pins {*}[tree_inputs $above]
      }
    }
  }
  set tree_inputs_of_net($net) [lsort -unique $pins]
  return $tree_inputs_of_net($net)
}

# Sinks of each clock: register and latch clock pins and the SRAM clock pins
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set sinks [all_registers -clock $name -clock_pins]
  if {[llength $sinks] == 0} {
    report "sinks/$name" 0 "no clock pins on $name"
    continue
  }

  set latest -1e9
  set earliest 1e9
  set late_spread_low 1e9
  set branches [dict create]
  set srams [dict create]
  set bank_sum [dict create]
  set bank_count [dict create]
  set counted 0
  set worst_slew -1.0
  set worst_slew_pin ""
  set tree_pins {}
  foreach pin $sinks {
    set pin_name [get_full_name $pin]

    # A pin behind the clock mux lists every clock that the mux can pass, and its arrival is
    # the latest of those that case analysis leaves.
    if {$name ni [lmap other [get_property $pin clocks] {get_property $other name}]} {
      continue
    }
    incr counted
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      report "arrival/$name" 0 "no clock arrival at $pin_name"
      continue
    }
    set latest [expr {max($latest, $late)}]
    set late_spread_low [expr {min($late_spread_low, $late)}]
    set earliest [expr {min($earliest, $early)}]

    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin_pin
    set inst [$block findInst $inst_name]
    set branch [branch_of [[$inst findITerm $pin_pin] getNet]]
    dict lappend branches $branch $late
    lappend tree_pins {*}[tree_inputs [[$inst findITerm $pin_pin] getNet]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin_name
    }

    if {[[$inst getMaster] isBlock]} {
      dict set srams $inst_name $late
    } elseif {[regexp {^(g_bank\[\d+\]\.u_bank)\.} $inst_name -> bank]} {
      dict incr bank_count $bank
      dict set bank_sum $bank [expr {[expr {[dict exists $bank_sum $bank] ? [dict get $bank_sum $bank] : 0.0}] + $late}]
    }
  }

  if {$counted == 0} {
    report "sinks/$name" 0 "no clock pin takes $name"
    continue
  }
  puts [format "clock %s (%s, %s): %d sinks on %d branches" $name $mode $corner $counted [dict size $branches]]
  puts [format "  insertion delay %.1f to %.1f ps, skew over all sinks %.1f ps (late arrivals)" \
    $earliest $latest [expr {$latest - $late_spread_low}]]

  # Clock slew at the sinks and at every input of the tree above them. The SDC sets no clock
  # path limit, so these are figures, and the sign-off holds the slew at the clock pins.
  set worst_tree_slew -1.0
  set worst_tree_pin ""
  foreach name_of_pin [lsort -unique $tree_pins] {
    set tree_pin [get_pins $name_of_pin]
    set slew [expr {max([get_property $tree_pin slew_max_rise], [get_property $tree_pin slew_max_fall])}]
    if {$slew > $worst_tree_slew} {
      set worst_tree_slew $slew
      set worst_tree_pin $name_of_pin
    }
  }
  puts [format "  clock slew %.1f ps at the sinks (%s), %.1f ps at the %d tree cell inputs (%s)" \
    $worst_slew $worst_slew_pin $worst_tree_slew [llength [lsort -unique $tree_pins]] $worst_tree_pin]

  # Skew inside each branch: the tree builder balances the sinks of one gate or of the free tree.
  set worst_branch ""
  set worst_skew -1.0
  dict for {branch arrivals} $branches {
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "  branch %-36s %6d sinks, %6.1f to %6.1f ps, skew %5.1f ps" $branch [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $skew]
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_branch $branch
    }
  }
  report "branch_skew/$name" [expr {$worst_skew <= $group_skew_limit}] \
    [format "worst skew inside one branch %.1f ps (%s), limit %.1f ps" $worst_skew $worst_branch $group_skew_limit]

  # Sibling gates of one lane: the slot gates, the MERGE1 gate and the lane gate's own sinks,
  # each by the mean arrival at its sinks
  set lane_means [dict create]
  dict for {branch arrivals} $branches {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $branch -> lane]} {
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      dict lappend lane_means $lane [list [expr {$sum / [llength $arrivals]}] $branch]
    }
  }
  dict for {lane means} $lane_means {
    set sorted [lsort -real -index 0 $means]
    puts [format "  lane %s: %d sibling gates, mean arrivals %.1f to %.1f ps, spread %.1f ps (%s to %s)" $lane [llength $sorted] \
      [lindex $sorted 0 0] [lindex $sorted end 0] [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] \
      [lindex $sorted 0 1] [lindex $sorted end 1]]
  }

  # SRAM clocks against the mean of their bank's registers: a late SRAM clock adds to the hold
  # that every macro input needs.
  if {[dict size $srams] > 0} {
    set worst_sram ""
    set worst_late -1e9
    dict for {sram late} $srams {
      regexp {^(g_bank\[\d+\]\.u_bank)\.} $sram -> bank
      if {![dict exists $bank_count $bank]} {
        report "sram_late/$name" 0 "no registers of $bank on $name"
        continue
      }
      set mean [expr {[dict get $bank_sum $bank] / [dict get $bank_count $bank]}]
      if {$late - $mean > $worst_late} {
        set worst_late [expr {$late - $mean}]
        set worst_sram $sram
      }
    }
    report "sram_late/$name" [expr {$worst_late <= $sram_late_limit}] \
      [format "latest SRAM clock %.1f ps after its bank's mean register clock (%s), limit %.1f ps" \
        $worst_late $worst_sram $sram_late_limit]
  }
}

puts [format "clock_tree %s %s: %d failed" $mode $corner $failed]
if {$failed} {
  exit 1
}
