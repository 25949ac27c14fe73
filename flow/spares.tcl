# Spare cells of the 1.6 GHz grade, after global placement and before the repairs and the tree
#
# A late functional change in metal only needs unused gates already in the layout. This stage
# places groups of 16 SLVT cells on a regular grid over the standard-cell area: the rows, which
# the floorplan cuts around the macros and their halos. Each band of rows gets its own grid of
# about 20 x 20 um, centred in it. A group holds two inverters, three NAND2, three NOR2, one each
# of AND2, OR2, XOR2, AOI22, OAI21 and a strong buffer, and a TIELO and a TIEHI that hold all the
# group's inputs; outputs stay unconnected. The cells are fixed and dont_touch, so that scan, the
# repairs, the tree and hold repair leave them alone, and the tie nets are dont_touch too.
# Routing blockages on M1, V1 and M2 over every spare input pin keep other nets off them; the
# route stage routes the tie nets alone and last, under lifted blockages (flow/spare_ties.tcl).

# Run alone, the stage reads the global placement; run after it, it goes on in the same session.
if {[[ord::get_db] getChip] eq "NULL"} {
  source flow/libraries.tcl
  read_db $::env(LAYOUT_DIR)/place.odb
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(LAYOUT_DIR)/spares_report.txt
set file [open $report w]
close $file
proc note {text} {
  puts "spares: $text"
  set file [open $::report a]
  puts $file $text
  close $file
}

# A group: two rows of cells, the TIELO and the cells it holds below, the TIEHI and its cells
# above. The inputs of NOR-like cells sit at 0 and those of NAND-like cells at 1.
set pitch_aim 20.0
set low_row {
  tielo TIELOx1_ASAP7_75t_SL
  inv0 INVx2_ASAP7_75t_SL
  inv1 INVx2_ASAP7_75t_SL
  nor0 NOR2x1_ASAP7_75t_SL
  nor1 NOR2x1_ASAP7_75t_SL
  nor2 NOR2x1_ASAP7_75t_SL
  or0 OR2x2_ASAP7_75t_SL
  xor0 XOR2x1_ASAP7_75t_SL
  buf0 BUFx4f_ASAP7_75t_SL
}
set high_row {
  tiehi TIEHIx1_ASAP7_75t_SL
  nand0 NAND2x1_ASAP7_75t_SL
  nand1 NAND2x1_ASAP7_75t_SL
  nand2 NAND2x1_ASAP7_75t_SL
  and0 AND2x2_ASAP7_75t_SL
  aoi0 AOI22x1_ASAP7_75t_SL
  oai0 OAI21x1_ASAP7_75t_SL
}
proc row_width {cells} {
  set width 0
  foreach {name master} $cells {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
      error "spares: no master $master"
    }
    incr width [$lib_master getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $low_row], [row_width $high_row])}]

# Standard-cell area by query: the rows, joined into bands of rows that follow each other
# without a gap. Each row piece is kept with its extent, for the search for free sites below.
set site_width 0
set row_height 0
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set bands {}
set band {}
foreach y [lsort -integer [dict keys $row_pieces]] {
  if {[llength $band] && $y != [lindex $band end] + $row_height} {
    lappend bands $band
    set band {}
  }
  lappend band $y
}
lappend bands $band

# Cells that a spare may not overlap: every fixed cell (taps, macros) and the placement blockages
# (macro halos). Movable cells are only globally placed and make room in detailed placement.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {x0 y0 x1 y1} {
  foreach box $::fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
proc row_piece {y x0 x1} {
  if {![dict exists $::row_pieces $y]} {
    return ""
  }
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece px0 px1 orient
    if {$x0 >= $px0 && $x1 <= $px1} {
      return $orient
    }
  }
  return ""
}

# Place one row of a group from x on row y, cells abutted, fixed (FIRM in the database, FIXED in DEF)
proc place_row {prefix cells x y orient} {
  set made {}
  foreach {name master} $cells {
    set lib_master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $lib_master ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set made $name $inst
    incr x [$lib_master getWidth]
  }
  return $made
}

# Connect every input of the row's cells to its tie cell's output, on a dont_touch net
proc tie_row {prefix cells tie net_name} {
  set net [odb::dbNet_create $::block $net_name]
  [$tie findITerm [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "H" : "L"}]] connect $net
  foreach {name inst} $cells {
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  $net setDoNotTouch 1
  return $net
}

set groups 0
set cells 0
set band_index 0
foreach band $bands {
  set y_low [lindex $band 0]
  set y_high [expr {[lindex $band end] + $row_height}]
  set x_low {}
  set x_high {}
  foreach y $band {
    foreach piece [dict get $row_pieces $y] {
      lassign $piece px0 px1
      set x_low [expr {$x_low eq "" ? $px0 : min($x_low, $px0)}]
      set x_high [expr {$x_high eq "" ? $px1 : max($x_high, $px1)}]
    }
  }
  set width_um [expr {double($x_high - $x_low) / $dbu}]
  set height_um [expr {double($y_high - $y_low) / $dbu}]
  set columns [expr {max(1, round($width_um / $pitch_aim))}]
  set rows [expr {max(1, round($height_um / $pitch_aim))}]
  set pitch_x [expr {double($x_high - $x_low) / $columns}]
  set pitch_y [expr {double($y_high - $y_low) / $rows}]
  note [format "band %d: %.2f x %.2f um at (%.3f, %.3f), %d x %d groups, pitch %.2f x %.2f um" $band_index $width_um $height_um \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$x_low + ($column + 0.5) * $pitch_x}]
      set centre_y [expr {$y_low + ($row + 0.5) * $pitch_y}]
      # The nearest legal spot: two rows, sites aligned, clear of fixed cells and blockages,
      # searched outward from the grid point one site and one row at a time.
      set base_row [expr {int(round(($centre_y - $y_low) / double($row_height) - 1.0))}]
      set base_x [expr {$x_low + int(round(($centre_x - $group_width / 2.0 - $x_low) / double($site_width))) * $site_width}]
      set spot {}
      for {set reach 0} {$reach < 40 && $spot eq ""} {incr reach} {
        foreach row_step [list 0 -1 1 -2 2] {
          foreach site_step [list $reach [expr {-$reach}]] {
            set y [expr {$y_low + ($base_row + $row_step) * $row_height}]
            set x [expr {$base_x + $site_step * $site_width}]
            set x1 [expr {$x + $group_width}]
            set y1 [expr {$y + 2 * $row_height}]
            if {$y < $y_low || $y1 > $y_high} {
              continue
            }
            set low_orient [row_piece $y $x $x1]
            set high_orient [row_piece [expr {$y + $row_height}] $x $x1]
            if {$low_orient eq "" || $high_orient eq "" || [overlaps $x $y $x1 $y1]} {
              continue
            }
            set spot [list $x $y $low_orient $high_orient]
            break
          }
          if {$spot ne ""} {
            break
          }
        }
      }
      if {$spot eq ""} {
        error "spares: no free spot near grid point ($centre_x, $centre_y) of band $band_index"
      }
      lassign $spot x y low_orient high_orient
      set prefix [format "spare_b%dc%02dr%02d" $band_index $column $row]
      set low [place_row $prefix $low_row $x $y $low_orient]
      set high [place_row $prefix $high_row $x [expr {$y + $row_height}] $high_orient]
      tie_row $prefix $low [dict get $low tielo] ${prefix}_lo
      tie_row $prefix $high [dict get $high tiehi] ${prefix}_hi
      # dont_touch only once connected, since the database refuses to connect a dont_touch cell
      foreach inst [concat [dict values $low] [dict values $high]] {
        $inst setDoNotTouch 1
      }
      incr groups
      incr cells [expr {[dict size $low] + [dict size $high]}]
      lappend fixed_boxes [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
    }
  }
  incr band_index
}

# Blockages on M1, V1 and M2 over every input pin of a spare
set tech [$db getTech]
set blockage_layers [lmap name {M1 V1 M2} {$tech findLayer $name}]
set blockages 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    foreach layer $blockage_layers {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr blockages
    }
  }
}

# Spares by type
set by_type {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict incr by_type [[$inst getMaster] getName]
  }
}
note "$groups groups, $cells cells, $blockages blockages (M1, V1 and M2 over each input pin)"
dict for {master count} $by_type {
  note "  $master $count"
}

# The stage's own database, and the placement that scan stitching reads
write_db $::env(LAYOUT_DIR)/spares.odb
write_def $::env(LAYOUT_DIR)/spares.def
write_db $::env(LAYOUT_DIR)/place.odb
write_def $::env(LAYOUT_DIR)/place.def
