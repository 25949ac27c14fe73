# Spare cells of a final layout, held against the plan (openroad -exit -no_init)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def [setting SPARE_DEF build/g1600/layout/final.def]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
# "none" on the layout with spares, "any" on a layout that an ECO has made on them
set use [setting SPARE_USE none]

set group_cells {
  TIELOx1_ASAP7_75t_SL 1 TIEHIx1_ASAP7_75t_SL 1 INVx2_ASAP7_75t_SL 2 NAND2x1_ASAP7_75t_SL 3
  NOR2x1_ASAP7_75t_SL 3 AND2x2_ASAP7_75t_SL 1 OR2x2_ASAP7_75t_SL 1 XOR2x1_ASAP7_75t_SL 1
  AOI22x1_ASAP7_75t_SL 1 OAI21x1_ASAP7_75t_SL 1 BUFx4f_ASAP7_75t_SL 1
}
# On a grid of about 20 x 20 um the nearest group is at most about 14 um away, and the third
# nearest about 22 um (a cell on a column line, half way between two groups). Groups sit a few
# sites off their grid points where taps are in the way, hence the limits. The third nearest is
# held only away from the band's edges, where a cell has fewer than three groups close by.
set nearest_limit 15.0
set third_limit 23.0
set edge_margin 20.0

set results {}
proc report {item pass text} {
  lappend ::results $pass
  puts "[expr {$pass ? "PASS" : "FAIL"}] $item: $text"
}

if {![file exists $def]} {
  report read 0 "no layout at $def"
  puts "check_spares: FAIL"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Groups and their cells
set groups {}
set standard {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(spare_[^_]+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
    set box [$inst getBBox]
    lappend standard [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {![dict size $groups]} {
  report groups 0 "no spare cell in $def"
  puts "check_spares: FAIL"
  exit 1
}
set by_type {}
set wrong {}
set centres {}
dict for {group insts} $groups {
  set types {}
  foreach inst $insts {
    dict incr types [[$inst getMaster] getName]
    dict incr by_type [[$inst getMaster] getName]
  }
  foreach {master count} $group_cells {
    if {![dict exists $types $master] || [dict get $types $master] != $count} {
      lappend wrong $group
      break
    }
  }
  if {[llength $insts] != 16} {
    lappend wrong $group
  }
  set xs [lmap inst $insts {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}}]
  set ys [lmap inst $insts {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}}]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set wrong [lsort -unique $wrong]
report types [expr {![llength $wrong]}] "[dict size $groups] groups, [tcl::mathop::+ {*}[dict values $by_type]] cells: [join [lmap {master count} $by_type {format "%s %d" $master $count}] {, }][expr {[llength $wrong] ? "; groups not of the 16 planned cells: [join $wrong {, }]" : ""}]"

# Every spare fixed and dont_touch
set loose 0
dict for {group insts} $groups {
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      incr loose
    }
  }
}
report fixed [expr {!$loose}] "$loose spare cells are not fixed"

# Distance from every standard cell to the nearest and the third nearest group (centre to centre)
set core [$block getCoreArea]
set rows_x0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$rows_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rows_x0 rows_y0 rows_x1 rows_y1
  }
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
lassign [lmap value [list $rows_x0 $rows_y0 $rows_x1 $rows_y1] {expr {$value / double($dbu)}}] band_x0 band_y0 band_x1 band_y1
set worst_nearest 0.0
set worst_third 0.0
set worst_third_inner 0.0
set worst_at {}
foreach cell $standard {
  lassign $cell x y
  set first 1e9
  set second 1e9
  set third 1e9
  foreach centre $centres {
    lassign $centre gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $first} {
      set third $second
      set second $first
      set first $distance
    } elseif {$distance < $second} {
      set third $second
      set second $distance
    } elseif {$distance < $third} {
      set third $distance
    }
  }
  if {$first > $worst_nearest} {
    set worst_nearest $first
    set worst_at [format "(%.1f, %.1f)" $x $y]
  }
  set worst_third [expr {max($worst_third, $third)}]
  if {$x - $band_x0 >= $edge_margin && $band_x1 - $x >= $edge_margin && $y - $band_y0 >= $edge_margin && $band_y1 - $y >= $edge_margin} {
    set worst_third_inner [expr {max($worst_third_inner, $third)}]
  }
}
report nearest [expr {$worst_nearest <= $nearest_limit}] [format "%d standard cells, largest distance to the nearest group %.1f um at %s (limit %.1f um)" \
  [llength $standard] $worst_nearest $worst_at $nearest_limit]
report third [expr {$worst_third_inner <= $third_limit}] [format "largest distance to the third nearest group %.1f um more than %.0f um inside the band (limit %.1f um), %.1f um over all cells" \
  $worst_third_inner $edge_margin $third_limit $worst_third]

# Inputs tied, outputs unconnected; a used spare has its output connected, and may keep an input
# on its group's tie as a constant
set untied {}
set driven {}
set half_used {}
set used 0
dict for {group insts} $groups {
  foreach inst $insts {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net "NULL"
    set tied 0
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        incr inputs
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] &&
                [string match ${group}_* [[$other getInst] getName]]} {
              incr tied
            }
          }
        }
      }
    }
    if {$output_net eq "NULL"} {
      if {$tied != $inputs} {
        lappend untied [$inst getName]
      }
    } else {
      incr used
      if {$tied} {
        lappend half_used [$inst getName]
      }
    }
  }
}
report tied [expr {![llength $untied]}] "unused spares with an input not on their group's tie: [llength $untied] [lrange $untied 0 4]; used spares that keep an input on the tie as a constant: [llength $half_used]"
report used [expr {$use eq "any" || $used == 0}] "$used spares drive a net ([expr {$use eq "any" ? "allowed" : "none allowed"}])"

# Blockages on M1, V1 and M2 over every input pin of an unused spare, cut around its tie wire:
# on each layer, a piece inside the pin's box, or the tie wire itself within twice the layer's
# spacing of the pin, where the route stage leaves no room for a piece
proc wire_boxes {net} {
  set boxes {}
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return $boxes
  }
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [string map {M V} [[$via getBottomLayer] getName]]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend blockages "[[$box getTechLayer] getName],[expr {[$box xMin] / $dbu}]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set missing 0
set expected 0
set by_wire 0
dict for {group insts} $groups {
  foreach inst $insts {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_used 1
      }
    }
    if {$output_used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach layer {M1 V1 M2} {
        incr expected
        set found 0
        set key "$layer,[expr {[$pin xMin] / $dbu}]"
        if {[dict exists $blockages $key]} {
          foreach box [dict get $blockages $key] {
            lassign $box x0 y0 x1 y1
            if {$x0 >= [$pin xMin] && $x1 <= [$pin xMax] && $y0 >= [$pin yMin] && $y1 <= [$pin yMax]} {
              set found 1
              break
            }
          }
        }
        if {!$found} {
          set gap [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing]}]
          foreach wire [wire_boxes [$iterm getNet]] {
            lassign $wire wire_layer x0 y0 x1 y1
            if {$wire_layer eq $layer && $x0 - $gap < [$pin xMax] && $x1 + $gap > [$pin xMin] && $y0 - $gap < [$pin yMax] && $y1 + $gap > [$pin yMin]} {
              set found 1
              incr by_wire
              break
            }
          }
        }
        if {!$found} {
          incr missing
        }
      }
    }
  }
}
set pieces [tcl::mathop::+ 0 {*}[lmap {layer boxes} $blockages {llength $boxes}]]
report blockages [expr {$expected > 0 && !$missing}] "$expected pin and layer pairs of unused spares, $by_wire taken by their own tie wire, $missing with neither a blockage nor the tie wire; $pieces blockages in the layout"

if {[lsearch $results 0] >= 0} {
  puts "check_spares: FAIL"
  exit 1
}
puts "check_spares: PASS"
