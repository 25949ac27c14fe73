# The routed database against the CI bars, in one mode (CHECK_MODE func or shift)

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set layout_dir $::env(LAYOUT_DIR)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$layout_dir/final.odb"}]
set drc_report $layout_dir/check_routed_$mode.drc.rpt
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

source flow/corners.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set results {}
proc report {item pass text} {
  lappend ::results $pass
  puts [format "%-6s %-14s %s" [lindex {FAIL PASS LISTED} $pass] $item $text]
}

# Open items of signoff/pending, by key
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
# A row keyed by the item alone, or by the build folder and the item (g1600:routed_setup_func)
proc judged {item pass text} {
  set folder [file tail [file dirname $::layout_dir]]
  if {!$pass && ($item in $::pending || "$folder:$item" in $::pending)} {
    report $item 2 "$text (listed in signoff/pending)"
  } else {
    report $item $pass $text
  }
}

# Constraints as sign-off reads them, with every query that finds nothing counted
set ::clock_tree_built 1
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command args [format {
    set found [original_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $command]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
report sdc_matches [expr {![llength $::empty_queries]}] [format "%s: %d queries that match nothing%s" [file tail $sdc] \
  [llength $::empty_queries] [expr {[llength $::empty_queries] ? ": [join [lrange $::empty_queries 0 3] {; }]" : ""}]]

source $platform/setRC.tcl
set extracted [expr {![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]}]
report extraction $extracted [expr {$extracted ? "parasitics extracted" : "extraction refused: $message"}]
if {$extracted} {
  set spef $layout_dir/check_routed_$mode.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# The port budgets are read again on these wires, as sign-off reads them after the SPEF.
read_sdc $sdc
if {$extracted} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Unconstrained endpoints
set listing $layout_dir/check_routed_$mode.setup.txt
check_setup -verbose -unconstrained_endpoints > $listing
set file [open $listing]
set text [read $file]
close $file
set count 0
foreach {all number} [regexp -all -inline {(\d+) unconstrained endpoint} $text] {
  incr count $number
}
if {!$count && [regexp -nocase {unconstrained} $text]} {
  set count 1
}

# Two kinds are not misses. An input that drives nothing (the reserved descriptor bits) has no
# path to constrain. A reset synchronizer's first stage starts only at its reset pin, which carries
# a maximum delay and no hold check. Each is counted on its own line; anything else fails.
set unread 0
set first_stages 0
set listed 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  incr listed
  set port [get_ports -quiet $name]
  if {[llength $port] && [llength [get_nets -quiet -of_objects $port]] == 0} {
    incr unread
  } elseif {[llength $port] && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]] == 0} {
    incr unread
  } elseif {[regexp {^u_\w+_reset\w*_sync\.stage\[0\]\S*/D$} $name]} {
    incr first_stages
  }
}
set others [expr {$count - $unread - $first_stages}]
if {$listed != $count} {
  set others [expr {max($others, 1)}]
}
report unread_inputs 1 "$unread unconstrained inputs in $mode drive nothing"
report reset_first_stages 1 "$first_stages reset synchronizer first stages in $mode start only at their reset pin"
report unconstrained [expr {$others == 0}] "$others other unconstrained endpoints in $mode ([file tail $listing], $listed listed of $count)"

# Macros
set misses {}
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend misses "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend misses "[$inst getName] in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend misses "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} {
  lappend misses "check_placement: $message"
}
report macros [expr {![llength $misses] && [llength $macros]}] [format "%d macros%s" [llength $macros] \
  [expr {[llength $misses] ? ": [join [lrange $misses 0 3] {; }]" : " placed, locked, inside the core and apart; placement legal"}]]

# Supplies
set misses {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend misses "$supply grid: $message"
  }
}
report supplies [expr {![llength $misses]}] [format "%d unconnected supply pins or grid faults%s" [llength $misses] \
  [expr {[llength $misses] ? ": [join [lrange $misses 0 3] {; }]" : ""}]]

# Routes
set misses {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend misses [$net getName]
  }
}
report routes [expr {![llength $misses]}] [format "%d unrouted nets%s" [llength $misses] \
  [expr {[llength $misses] ? ": [join [lrange $misses 0 3] {, }]" : ""}]]

# Router rules, checked afresh on the database
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
judged routed_drc [expr {$violations == 0}] "$violations router violations ([file tail $drc_report])"

# Slack on extracted wires, the worst of both corners
foreach side {max min} {
  set worst [sta::worst_slack -$side]
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  judged routed_${name}_$mode [expr {$worst >= 0}] [format "worst %s slack %.1f ps in %s" $name $worst $mode]
}

set failed [llength [lsearch -all $results 0]]
puts "check_routed: [llength $results] items in $mode, $failed failed"
exit [expr {$failed ? 1 : 0}]
