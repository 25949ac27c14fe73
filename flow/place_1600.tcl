# Place stage of the 1.6 GHz grade: the bank strips and the lanes' output buffers as regions,
# timing-driven global placement, then the spare field (flow/spares.tcl)

source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/scan_swap.odb
source flow/timing.tcl

set_dont_touch [get_nets scan_si_tie]

# Bank strips
# Each bank's logic (arbiter, BADDR, bank mux, BRD and clock gate) is held to a strip along
# the inner edge of its macro row, under its SEG macro and out to the middle of the channel
# its pins face. Left free, the placer pulled BADDR to the lanes' request ports and BRD into
# the band, up to 150 um from the macros, and the macro clocks could not follow both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]
set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_bank\[([0-9]+)\]\.u_bank\.} $name -> bank]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    set seg_macro($bank) $inst
  } elseif {![$master isBlock]} {
    lappend bank_cells($bank) $inst
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set bank_area($bank) [expr {[info exists bank_area($bank)] ? $bank_area($bank) + $area : $area}]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set strip_density 0.45
foreach bank [lsort -integer [array names bank_cells]] {
  set box [$seg_macro($bank) getBBox]
  set pin_side [expr {[$seg_macro($bank) getOrient] in {R0 MX} ? "west" : "east"}]
  # The strip reaches to the middle of the channel that the pins face, so the strips of two SEG
  # macros facing one channel meet there and never overlap.
  set gap {}
  foreach macro $macro_boxes {
    lassign $macro macro_left macro_bottom macro_right macro_top
    if {$macro_top <= [$box yMin] || $macro_bottom >= [$box yMax]} {
      continue
    }
    if {$pin_side eq "west" && $macro_right <= [$box xMin]} {
      set distance [expr {[$box xMin] - $macro_right}]
    } elseif {$pin_side eq "east" && $macro_left >= [$box xMax]} {
      set distance [expr {$macro_left - [$box xMax]}]
    } else {
      continue
    }
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
    }
  }
  if {$gap eq ""} {
    error "place: no macro faces the pins of bank $bank"
  }
  set channel_half [expr {$gap / 2}]
  if {$pin_side eq "west"} {
    set left [expr {[$box xMin] - $channel_half}]
    set right [$box xMax]
  } else {
    set left [$box xMin]
    set right [expr {[$box xMax] + $channel_half}]
  }
  set depth [expr {int(ceil($bank_area($bank) / ($right - $left) / $strip_density / $row_height)) * $row_height}]
  if {[$box yMin] > $core_middle} {
    set top [expr {[$box yMin] - $halo}]
    set bottom [expr {$top - $depth}]
  } else {
    set bottom [expr {[$box yMax] + $halo}]
    set top [expr {$bottom + $depth}]
  }
  set region [odb::dbRegion_create $block "bank_strip_$bank"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region "bank_$bank"]
  foreach inst $bank_cells($bank) {
    $group addInst $inst
  }
  puts [format "place: bank %d, %d cells in %.2f x %.2f um at (%.2f, %.2f), channel %.3f um" $bank [llength $bank_cells($bank)] \
    [expr {double($right - $left) / $dbu}] [expr {double($depth) / $dbu}] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($gap) / $dbu}]]
}

# Output buffers at the east edge
# hdr_ready selects every output-buffer register of its lane. In the 1.4 layout and the first
# spare layouts the placer spread lanes 0 and 3's registers from x = 60 um to the east edge, so
# the select tree ran 130 um from the port, and sign-off failed setup at SS by 2.5 ps on
# hdr_ready[0] into a register at x = 73 um. Each lane's output-buffer registers are held to the
# east 20 um of the band, beside their lane's hdr_ pins, clear of the bank strips. A region
# keeps every other cell out, so it is sized for the registers at about 40%.
set strip_boxes [lmap region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set band_right 0
foreach row [$block getRows] {
  set band_right [expr {max($band_right, [[$row getBBox] xMax])}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set east_left [expr {$band_right - round(20.0 * $dbu / $site_width) * $site_width}]
foreach lane {0 1 2 3} {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^hdr_desc\[([0-9]+)\]$} [$bterm getName] -> bit] && $bit / 320 == $lane} {
      lappend pin_ys [[$bterm getBBox] yMin] [[$bterm getBBox] yMax]
    }
  }
  set bottom [tcl::mathfunc::min {*}$pin_ys]
  set top [tcl::mathfunc::max {*}$pin_ys]
  foreach strip $strip_boxes {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 <= $east_left || $sy1 <= $bottom || $sy0 >= $top} {
      continue
    }
    if {$sy0 - $bottom >= $top - $sy1} {
      set top $sy0
    } else {
      set bottom $sy1
    }
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_lane\\\[$lane\\\]\\.u_push\\.buffer" [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "place: lane $lane has no output-buffer registers"
  }
  set region [odb::dbRegion_create $block "output_buffer_$lane"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $east_left $bottom $band_right $top
  set group [odb::dbGroup_create $region "output_buffer_$lane"]
  set area 0
  foreach inst $members {
    $group addInst $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  puts [format "place: lane %d, %d output-buffer registers in %.2f x %.2f um at (%.2f, %.2f), %.0f%% full" $lane [llength $members] \
    [expr {double($band_right - $east_left) / $dbu}] [expr {double($top - $bottom) / $dbu}] [expr {double($east_left) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {100.0 * $area / (double($band_right - $east_left) * ($top - $bottom))}]]
}

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns


source flow/spares.tcl
