# Bank SRAMs of one Laoag-SIDX, placed in the design open in the session

namespace eval laoag_sidx {}

# A mirrored macro's M4 pins fall half a track off the grid, so such a macro moves by that
# half track into the region. middle is the region's vertical centre in database units.
proc laoag_sidx::place_on_track {inst x y orient middle} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set off [expr {($pin_y - $origin) % $step}]
  if {$off} {
    lassign [$inst getLocation] location_x location_y
    set shift [expr {$location_y > $middle ? -$off : $step - $off}]
    $inst setPlacementStatus PLACED
    $inst setLocation $location_x [expr {$location_y + $shift}]
  }
  $inst setPlacementStatus LOCKED
}

# laoag_sidx::place_macros ?-prefix PATH? ?-region {left bottom right top}?
# The prefix is the block's instance path in a larger design, for example "u_slice_3/".
# The region, in um, is the area that the block's core takes; the default is the core area.
proc laoag_sidx::place_macros {args} {
  if {[llength $args] % 2} {
    error "place_macros: options come in pairs, not $args"
  }
  set prefix ""
  set region {}
  foreach {option value} $args {
    switch -- $option {
      -prefix { set prefix $value }
      -region { set region $value }
      default { error "place_macros: unknown option $option" }
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $region]} {
    set core [$block getCoreArea]
    set region [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  }
  if {[llength $region] != 4} {
    error "place_macros: the region needs four numbers, left bottom right top, not $region"
  }
  lassign $region left bottom right top
  set middle [expr {(round($bottom * $dbu) + round($top * $dbu)) / 2}]

  # Macros by master, indexed by the bank number in the instance path below the prefix
  set macros {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string equal -length [string length $prefix] $prefix $name]} {
      continue
    }
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { set kind seg }
      fakeram7_256x32 { set kind adj }
      default { continue }
    }
    if {![regexp {\[([0-9]+)\\?\]} [string range $name [string length $prefix] end] -> bank]} {
      error "macro $name has no bank index in its path"
    }
    if {[info exists macro($kind,$bank)]} {
      error "bank $bank has two $kind macros ([$macro($kind,$bank) getName] and $name); give the block's -prefix"
    }
    set macro($kind,$bank) $inst
    lappend macros $inst
  }
  for {set bank 0} {$bank < 16} {incr bank} {
    foreach kind {seg adj} {
      if {![info exists macro($kind,$bank)]} {
        error "no $kind macro found for bank $bank under \"$prefix\""
      }
    }
  }

  # Row plan, west to east, by bank within the row.
  # Each pair faces a shared channel with its pin edges, and pairs abut back to back. The
  # ADJ macros go in stacks of two (84 um, the SEG height), so a row holds six pairs.
  set seg_width 16.72
  set adj_width 8.36
  set adj_height 42.0
  set row_height 84.0
  set pairs {
    {seg 0 seg 1}
    {adj {0 1} adj {2 3}}
    {seg 2 seg 3}
    {seg 4 seg 5}
    {adj {4 5} adj {6 7}}
    {seg 6 seg 7}
  }
  set macro_width [expr {8 * $seg_width + 4 * $adj_width}]
  set channel [expr {($right - $left - $macro_width) / [llength $pairs]}]
  if {$channel < 4.0} {
    error [format "channels of %.2f um are too narrow for pin access" $channel]
  }

  # The clock, enable and address pins (the top end of the pin edge in R0) face the bank
  # strip in the centre band, so the north row takes MX and R180 and the south row R0 and MY.
  # The clock pin then lies beside the bank's own clock tree. With read data at the strip
  # instead, each clock pin sat 80 um from the nearest row, and its wire alone gave over
  # 60 ps of clock slew and put the SRAMs 100 ps behind their registers at FF.
  #
  # The two ADJ macros of a stack stand five M4 tracks apart. Abutted, a wire into the pin at the
  # edge of one came too close to the other (M4 spacing), which the router cannot mend. The stack
  # grows into the band, so the row stays flush with the region's edge.
  set stack_gap 0.24

  foreach {row first_bank y} [list north 0 [expr {$top - $row_height}] south 8 $bottom] {
    if {$row eq "north"} {
      set facing_east R180
      set facing_west MX
    } else {
      set facing_east MY
      set facing_west R0
    }
    set x $left
    foreach pair $pairs {
      lassign $pair left_kind left_banks right_kind right_banks
      set width [expr {$left_kind eq "seg" ? $seg_width : $adj_width}]
      set channel_left [expr {$x + $width}]
      set channel_right [expr {$channel_left + $channel}]
      foreach side {left right} {
        set kind [set ${side}_kind]
        set banks [set ${side}_banks]
        set column_x [expr {$side eq "left" ? $x : $channel_right}]
        set orient [expr {$side eq "left" ? $facing_east : $facing_west}]
        if {$kind eq "seg"} {
          place_on_track $macro(seg,[expr {$first_bank + $banks}]) $column_x $y $orient $middle
        } else {
          set stack_y [expr {$row eq "north" ? $y - $stack_gap : $y}]
          foreach bank $banks {
            place_on_track $macro(adj,[expr {$first_bank + $bank}]) $column_x $stack_y $orient $middle
            set stack_y [expr {$stack_y + $adj_height + $stack_gap}]
          }
        }
      }

      # The channel carries pin access only, over the full height of the macros beside it.
      set low [expr {round($y * $dbu)}]
      set high [expr {round(($y + $row_height) * $dbu)}]
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box xMax] >= round($x * $dbu) &&
            [$box xMin] <= round(($channel_right + $width) * $dbu) &&
            ([$box yMin] > ($bottom + $top) / 2 * $dbu) == ($row eq "north")} {
          set low [expr {min($low, [$box yMin])}]
          set high [expr {max($high, [$box yMax])}]
        }
      }
      odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] $low [expr {round($channel_right * $dbu)}] $high
      set x [expr {$channel_right + $width}]
    }
  }

  # Halos of 1 um keep the cell rows clear of the macro edges.
  set margin [expr {round(1.0 * $dbu)}]
  foreach inst $macros {
    odb::dbBox_create $inst $margin $margin $margin $margin
  }

  puts [format "macros: channels of %.3f um, rows of %.1f um from x = %.3f" $channel $macro_width $left]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
