# Routing of the spare cells' tie nets, for layouts that have spares (flow/spares.tcl)
#
# Routing blockages on M1, V1 and M2 cover every spare input pin, so that other nets stay off
# them; the tie nets that hold those pins must reach them all the same. The route stage therefore
# passes the tie nets over while it routes every other net (the router passes special nets over),
# and then routes the tie nets alone: the blockages are lifted and every other net is held as a
# special net, which the router takes as fixed metal. The blockages then go back, cut around the
# tie wires. A layout without spares has no tie net, and nothing changes.
#
# Tie nets routed first and then held left 17 spacing faults on M2 beside them that the router
# could not clear, since it may not move a held wire; routed last, they find the pins clear.

proc spare_tie_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_.*_(lo|hi)$} [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Blockages that leave room for the tie wires
# The router's check takes a wire inside a blockage for a short, even a wire of the pin's own
# net, so once the tie nets are routed each pin's blockage is cut around its tie wire, with twice
# the layer's spacing on either side, along the pin's long side.
proc spare_input_pins {{groups {}}} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[^_]+)_} [$inst getName] -> group] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    if {[llength $groups] && $group ni $groups} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
proc spare_wire_boxes {net} {
  set boxes {}
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return $boxes
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      # the whole via's box on its cut and both metals, which is wider than each shape
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set cut [string map {M V} [[$via getBottomLayer] getName]]
      lappend boxes [list $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set box [$shape getBox]
      lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
# cut REGIONS WIRES: blockages over the regions ({layer x0 y0 x1 y1}), each cut along its long
# side around every wire on its layer that comes within twice the layer's spacing
proc spare_blockages_cut {regions wires} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set buckets {}
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    for {set bucket [expr {$x0 / $dbu}]} {$bucket <= $x1 / $dbu} {incr bucket} {
      dict lappend buckets $layer,$bucket $wire
    }
  }
  set made 0
  foreach region $regions {
    lassign $region layer rx0 ry0 rx1 ry1
    set gap [expr {2 * [[$tech findLayer $layer] getSpacing]}]
    set axis [expr {$rx1 - $rx0 > $ry1 - $ry0 ? 0 : 1}]
    set box [list $rx0 $ry0 $rx1 $ry1]
    set pieces [list [list [lindex $box $axis] [lindex $box [expr {$axis + 2}]]]]
    set near {}
    for {set bucket [expr {($rx0 - $gap) / $dbu}]} {$bucket <= ($rx1 + $gap) / $dbu} {incr bucket} {
      if {[dict exists $buckets $layer,$bucket]} {
        set near [concat $near [dict get $buckets $layer,$bucket]]
      }
    }
    foreach wire [lsort -unique $near] {
      lassign $wire wire_layer x0 y0 x1 y1
      if {$x1 + $gap <= $rx0 || $x0 - $gap >= $rx1 || $y1 + $gap <= $ry0 || $y0 - $gap >= $ry1} {
        continue
      }
      set c0 [expr {($axis ? $y0 : $x0) - $gap}]
      set c1 [expr {($axis ? $y1 : $x1) + $gap}]
      set next {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$c1 <= $p0 || $c0 >= $p1} {
          lappend next $piece
          continue
        }
        if {$c0 > $p0} {
          lappend next [list $p0 $c0]
        }
        if {$c1 < $p1} {
          lappend next [list $c1 $p1]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$p1 - $p0 < $gap} {
        continue
      }
      set piece_box $box
      lset piece_box $axis $p0
      lset piece_box [expr {$axis + 2}] $p1
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece_box
      incr made
    }
  }
  return $made
}

# Blockages over the given spare input pins, cut around their tie wires and around any other
# wire that passes within reach. The router's check also takes a piece of blockage inside the
# end-of-line keep-out of a wire that ends beside a pin for a fault (Lef58EolKeepOut on M2).
proc spare_blockages_carve {pins} {
  set regions {}
  set wires {}
  foreach iterm $pins {
    set pin [$iterm getBBox]
    foreach layer {M1 V1 M2} {
      lappend regions [list $layer [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }

  # regions by layer and square micron, so that only wires near a pin are cut around
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$dbu / 10}]
  set near {}
  foreach region $regions {
    lassign $region layer x0 y0 x1 y1
    for {set x [expr {($x0 - $reach) / $dbu}]} {$x <= ($x1 + $reach) / $dbu} {incr x} {
      for {set y [expr {($y0 - $reach) / $dbu}]} {$y <= ($y1 + $reach) / $dbu} {incr y} {
        dict set near $layer,$x,$y 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach box [spare_wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni {M1 V1 M2}} {
        continue
      }
      set found 0
      for {set x [expr {$x0 / $dbu}]} {$x <= $x1 / $dbu && !$found} {incr x} {
        for {set y [expr {$y0 / $dbu}]} {$y <= $y1 / $dbu} {incr y} {
          if {[dict exists $near $layer,$x,$y]} {
            set found 1
            break
          }
        }
      }
      if {$found} {
        lappend wires $box
      }
    }
  }
  return [spare_blockages_cut $regions $wires]
}

# Lift every blockage, keeping its layer and box
proc spare_blockages_lift {} {
  set lifted {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    lappend lifted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  return $lifted
}
proc spare_blockages_restore {lifted} {
  set tech [[ord::get_db] getTech]
  foreach entry $lifted {
    lassign $entry layer x0 y0 x1 y1
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}

# Before the main routing: the tie nets are passed over
proc spare_ties_hold {} {
  foreach net [spare_tie_nets] {
    $net setSpecial
  }
}

# After it: the tie nets alone, with every other net held
proc spare_ties_route {drc_report} {
  set ties [spare_tie_nets]
  if {![llength $ties]} {
    return
  }
  set block [ord::get_db_block]
  set held {}
  foreach net $ties {
    $net clearSpecial
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $net setSpecial
    lappend held $net
  }
  set lifted [spare_blockages_lift]
  puts "spare ties: [llength $ties] tie nets routed alone, [llength $lifted] blockages lifted, [llength $held] nets held"
  detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1 {*}$::tool_options(detailed_route)
  foreach net $held {
    $net clearSpecial
  }
  set carved [spare_blockages_carve [spare_input_pins]]
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  set unrouted [lmap net $ties {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {$violations || [llength $unrouted]} {
    error "spare ties: $violations router violations, [llength $unrouted] tie nets unrouted ([lrange $unrouted 0 4])"
  }
  puts "spare ties: every tie net routed, no violation; $carved blockages back, cut around the wires beside them"
}
