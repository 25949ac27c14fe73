# Writes good.def, wrong_edge.def and equal_margins.def for the target check (tclsh make_cases.tcl [FOLDER])

set folder [expr {$argc ? [lindex $argv 0] : [file dirname [info script]]}]

# Two lanes, two adjacency macros facing one channel along the north core edge, and 48
# chains of six scan flops. The flops stay unplaced: the macros leave too few rows for
# them, and no target reads their places.
set lanes 2
set chains 48
set chain_length 6
set dbu 1000
set site 54
set row 270
set margin_y 2160
set macro_width 8360
set macro_height 42000
set channel 6048
set halo 1000
set core_height [expr {$macro_height + 3 * $row}]
set core_width [expr {$site * round($core_height / 1.5 / $site)}]
set die_height [expr {$core_height + 2 * $margin_y}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Ports by edge, west and east in lane order from the north
set west {}
set east {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "lkp_valid\[$lane\]" "lkp_ready\[$lane\]"]
  for {set bit [expr {192 * $lane}]} {$bit < 192 * ($lane + 1)} {incr bit} {
    lappend names "lkp_desc\[$bit\]"
  }
  lappend west {*}$names
  set names [list "hdr_valid\[$lane\]" "hdr_ready\[$lane\]"]
  for {set bit [expr {320 * $lane}]} {$bit < 320 * ($lane + 1)} {incr bit} {
    lappend names "hdr_desc\[$bit\]"
  }
  lappend east {*}$names
}
set north [list clk rst_n pclk presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] \
  {*}[bus apb_prdata 32] apb_pready apb_pslverr scan_en scan_mode {*}[bus scan_in 48] {*}[bus scan_out 48]]
set outputs {^(lkp_ready|hdr_valid|hdr_desc|apb_prdata|apb_pready|apb_pslverr|scan_out)}

proc pin_line {name side index count} {
  global die_width die_height outputs
  set direction [expr {[regexp $::outputs $name] ? "OUTPUT" : "INPUT"}]
  if {$side eq "north"} {
    set x [expr {48 * round(($index + 0.5) * $die_width / $count / 48)}]
    set place "+ LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( $x [expr {$die_height - 50}] ) N"
  } else {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [expr {round($die_height - ($index + 0.5) * $die_height / $count)}]
    set x [expr {$side eq "west" ? 50 : $die_width - 50}]
    set place "+ LAYER $layer ( -50 -12 ) ( 50 12 ) + PLACED ( $x $y ) N"
  }
  return "- $name + NET $name + DIRECTION $direction + USE SIGNAL $place ;"
}

# The die takes the core's ratio with side margins of its own, unless a margin is given.
proc write_case {path moved {margin_x ""}} {
  global lanes chains chain_length dbu site row margin_y macro_width macro_height channel halo
  global core_width core_height die_width die_height west east north
  if {$margin_x eq ""} {
    set margin_x [expr {round(($die_height / 1.5 - $core_width) / 2)}]
  }
  set die_width [expr {$core_width + 2 * $margin_x}]
  set file [open $path w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN laoag_sidx ;\nUNITS DISTANCE MICRONS $dbu ;"
  puts $file "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"

  # rows below the macros, with a tap at each end
  set sites [expr {$core_width / $site}]
  for {set index 0} {$index < 3} {incr index} {
    set orient [expr {$index % 2 ? "FS" : "N"}]
    puts $file "ROW ROW_$index asap7sc7p5t $margin_x [expr {$margin_y + $index * $row}] $orient DO $sites BY 1 STEP $site 0 ;"
  }

  set components {}
  set macro_y [expr {$margin_y + $core_height - $macro_height}]
  set right_x [expr {$margin_x + $macro_width + $channel}]
  lappend components "- u_bank_0 fakeram7_256x32 + FIXED ( $margin_x $macro_y ) FN + HALO $halo $halo $halo $halo ;"
  lappend components "- u_bank_1 fakeram7_256x32 + FIXED ( $right_x $macro_y ) N + HALO $halo $halo $halo $halo ;"
  for {set index 0} {$index < 3} {incr index} {
    set y [expr {$margin_y + $index * $row}]
    set orient [expr {$index % 2 ? "FS" : "N"}]
    lappend components "- tap_${index}_0 TAPCELL_ASAP7_75t_R + PLACED ( $margin_x $y ) $orient ;"
    lappend components "- tap_${index}_1 TAPCELL_ASAP7_75t_R + PLACED ( [expr {$margin_x + $core_width - 108}] $y ) $orient ;"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    for {set stage 0} {$stage < $chain_length} {incr stage} {
      lappend components "- chain_${chain}_$stage SDFHx1_ASAP7_75t_R ;"
    }
  }
  puts $file "COMPONENTS [llength $components] ;\n[join $components \n]\nEND COMPONENTS"

  # pins, with one moved to the north edge where asked
  set pins {}
  foreach side {west east north} {
    set names [set $side]
    set index 0
    foreach name $names {
      if {$name eq $moved} {
        lappend pins [pin_line $name north 0 1]
      } else {
        lappend pins [pin_line $name $side $index [llength $names]]
      }
      incr index
    }
  }
  puts $file "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"

  # the channel, and the strip from the east macro to the core edge
  set channel_left [expr {$margin_x + $macro_width}]
  set macro_top [expr {$macro_y + $macro_height}]
  set strip_left [expr {$right_x + $macro_width}]
  puts $file "BLOCKAGES 2 ;"
  puts $file "- PLACEMENT RECT ( $channel_left $macro_y ) ( $right_x $macro_top ) ;"
  puts $file "- PLACEMENT RECT ( $strip_left $macro_y ) ( [expr {$margin_x + $core_width}] $macro_top ) ;\nEND BLOCKAGES"

  # chains from scan_in[k] to scan_out[k]; every other port on a net of its own
  set nets {}
  foreach name [concat $west $east $north] {
    if {![regexp {^scan_(in|out)\[} $name]} {
      lappend nets "- $name ( PIN $name ) ;"
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from "( PIN scan_in\[$chain\] )"
    set net "scan_in\[$chain\]"
    for {set stage 0} {$stage < $chain_length} {incr stage} {
      lappend nets "- $net $from ( chain_${chain}_$stage SI ) ;"
      set from "( chain_${chain}_$stage QN )"
      set net "chain_${chain}_${stage}_q"
    }
    lappend nets "- scan_out\[$chain\] $from ( PIN scan_out\[$chain\] ) ;"
  }
  puts $file "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
  close $file
}

write_case [file join $folder good.def] ""
write_case [file join $folder wrong_edge.def] "lkp_valid\[1\]"
write_case [file join $folder equal_margins.def] "" $margin_y
