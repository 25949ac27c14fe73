# Timing-driven global placement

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

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(LAYOUT_DIR)/place.odb
write_def $::env(LAYOUT_DIR)/place.def
