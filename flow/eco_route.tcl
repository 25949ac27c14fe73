# Incremental routing of the cells that an ECO changes on the routed database

# Call eco_begin before the edits and eco_route after them.
proc eco_begin {} {
  remove_fillers
  set ::eco_cells_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells_before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_cells_before $name] &&
    [dict get $::eco_cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Nets that a router report names
# A net that a repair has removed since the report was written is passed over.
proc eco_marker_nets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      puts "eco: $path names net $name, which the design no longer holds"
    } else {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# Router markers as {x0 y0 x1 y1} in database units
proc eco_marker_boxes {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  return $boxes
}

# Held nets with a wire shape within reach of a marker
proc eco_held_near {held boxes reach} {
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set near {}
  foreach net [dict keys $held] {
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      set box [$shape getBox]
      set hit 0
      foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
            [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend near $net
        break
      }
    }
  }
  return $near
}

# Legalizes the changed cells, and those given, with the rest locked, routes their nets and the
# nets given again with every other net held, fills the rows and connects the supplies. Returns
# the changed cells, the nets routed, the violations left, the nets left unrouted and whether
# every net is routed.
proc eco_route {drc_report {movable {}} {extra_nets {}}} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $movable {
    dict set free $inst 1
  }

  # Legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Changed cells: new, of another master, moved, or given
  set changed {}
  foreach inst [$block getInsts] {
    if {[dict exists $free $inst] || ![eco_unchanged $inst]} {
      lappend changed $inst
    }
  }

  # Nets whose pins changed or moved
  set nets {}
  foreach net $extra_nets {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Every net that keeps its wire is held as a special net, which the router takes as fixed metal.
  # Otherwise the router, once the changed nets are clean, checks and routes the whole die again,
  # and rewires thousands of untouched nets (2,800 for one net routed again).
  set routed {}
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net setSpecial
      dict set held $net 1
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed $net
    }
  }
  puts "eco: [llength $changed] cells changed, [llength $routed] nets to route, [dict size $held] held"

  # A held net that the router's markers name, such as one whose M1 wire a moved cell now
  # touches, is freed and routed again, in at most three more rounds. Where a marker lies
  # between two nets that the router already routes, the held wires around it leave no way
  # out, so every held net within a micron of a marker is freed too. Vias onto M1 pins stay
  # inside the pin, as in the route stage.
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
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
      lappend routed $net
    }
    puts "eco: round $round left markers on [llength $named] held nets, and [expr {[llength $freed] - [llength $named]}] more held nets pass within a micron; all are routed again"
  }
  foreach net [dict keys $held] {
    $net clearSpecial
  }

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  # Result
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set unrouted [llength [lmap net $routed {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
  set connected [design_is_routed -verbose]
  puts "eco: $violations router violations, $unrouted nets left unrouted, design [expr {$connected ? "routed" : "not routed"}]"
  return [dict create cells $changed nets $routed violations $violations unrouted $unrouted connected $connected]
}
