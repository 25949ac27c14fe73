# Timing of a final layout in one mode at one corner, on its own extraction, with the added cells of an ECO

set platform $::env(PLATFORM_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set layout $::env(TIMING_LAYOUT)
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# One corner a session, as sign-off times them
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}

# The SRAM macros have one typical view, which serves every corner under the SDC's derates.
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib

read_db $layout/final.odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $corner $layout/final.spef

proc total_negative {side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [total_negative max]
set hold_total [total_negative min]

# Worst slack through the outputs of the cells that the ECO added, if any
set added_setup {}
set added_hold {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco1_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$added_setup eq "" || $slack < [lindex $added_setup 0]} {
        set added_setup [list $slack [$inst getName]]
      }
      set slack [get_property $pin slack_min]
      if {$added_hold eq "" || $slack < [lindex $added_hold 0]} {
        set added_hold [list $slack [$inst getName]]
      }
    }
  }
}

set line [format "%-24s %-5s %-2s setup %9.1f TNS %8.1f hold %7.1f TNS %8.1f" \
  $layout $mode $corner $setup $setup_total $hold $hold_total]
if {$added_setup ne ""} {
  append line [format "  added cells: setup %7.1f (%s), hold %7.1f (%s)" {*}$added_setup {*}$added_hold]
}
puts "timing: $line"
set file [open $::env(TIMING_REPORT) a]
puts $file $line
close $file
